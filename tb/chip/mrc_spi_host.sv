module mrc_spi_host (
  output logic spi_sck,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);
  import mrc_bench_pkg::*;

  localparam real HALF_PERIOD_NS = 25.0;       // 20 MHz
  localparam real CS_DELAY_NS = 50.0;          // last rising edge to spi_cs_n high, unless a run asks for less
  localparam real CS_HIGH_NS = 50.0;           // one SCK period between frames

  int frames = 0;
  event last_edge;               // last rising edge of a frame, edge 23 of a write

  initial begin
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  end

  // FRAME
  // Sends bits[31:0] MSB first, one per rising edge, for the given number of edges, and raises spi_cs_n
  // cs_delay_ns after the last rising edge. Edges 32 to 95 take MOSI from extra_bits, MSB first.
  // MISO is sampled just before edges 16 to 31.
  task automatic frame(input logic [31:0] bits, input int edges, input real cs_delay_ns,
                       output logic [15:0] read_data, input logic [63:0] extra_bits = '0);
    real mosi_delay;

    read_data = '0;
    spi_cs_n = 1'b0;
    spi_mosi = bits[31];
    #(HALF_PERIOD_NS);
    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      if (edge_index >= 16 && edge_index < 32)
        read_data = {read_data[14:0], spi_miso};
      spi_sck = 1'b1;
      mosi_delay = 2.0 + real'($urandom_range(1800)) / 100.0;

      if (edge_index == edges - 1) begin
        -> last_edge;
        if (cs_delay_ns <= HALF_PERIOD_NS) begin
          #(cs_delay_ns);
          spi_sck = 1'b0;
          spi_cs_n = 1'b1;
          #(HALF_PERIOD_NS - cs_delay_ns);
        end else begin
          #(HALF_PERIOD_NS);
          spi_sck = 1'b0;
          #(cs_delay_ns - HALF_PERIOD_NS);
          spi_cs_n = 1'b1;
        end
      end else begin
        #(mosi_delay);
        if (edge_index < 31)
          spi_mosi = bits[30 - edge_index];
        else if (edge_index < 95)
          spi_mosi = extra_bits[94 - edge_index];
        else
          spi_mosi = 1'($urandom);
        #(HALF_PERIOD_NS - mosi_delay);
        spi_sck = 1'b0;
        #(HALF_PERIOD_NS);
      end
    end
    spi_mosi = 1'b0;
    frames++;
    #(CS_HIGH_NS);
  endtask

  // REGISTER ACCESS
  task automatic write_register(logic [6:0] address, logic [15:0] value, real cs_delay_ns = CS_DELAY_NS);
    logic [15:0] unused;
    frame({1'b0, address, value, 8'($urandom)}, 24, cs_delay_ns, unused);
  endtask

  task automatic read_register(logic [6:0] address, output logic [15:0] value);
    frame({1'b1, address, 8'h00, 16'h0000}, 32, CS_DELAY_NS, value);
  endtask

  task automatic check_register(logic [6:0] address, logic [15:0] expected, string context_text);
    logic [15:0] value;
    read_register(address, value);
    if (value !== expected)
      fail($sformatf("%s: %s reads 0x%04h, expected 0x%04h", context_text, register_name(address), value, expected));
  endtask

  // Writes, then reads the value back in the next frame.
  task automatic write_checked(logic [6:0] address, logic [15:0] value, string context_text);
    write_register(address, value);
    check_register(address, stored_value(address, value), context_text);
  endtask

endmodule
