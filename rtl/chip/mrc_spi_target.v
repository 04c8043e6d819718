// SPI target: frame decoding in the SCK domain, with held write and read requests.
module mrc_spi_target (
    input  wire        spi_clk,
    input  wire        spi_rst_n,
    input  wire        spi_frame_rst_n,
    input  wire        spi_mosi,
    output wire        spi_miso,

    // REQUESTS
    output reg         write_toggle,
    output reg  [6:0]  write_addr,
    output reg  [7:0]  write_data,   // no register has bits above 7
    output reg         read_toggle,
    output reg  [6:0]  read_addr,
    input  wire        read_ack_toggle,
    input  wire [15:0] read_data
);

    // FRAME
    // MOSI is sampled and MISO launched on the same rising edge, edge 0 being
    // the first after spi_cs_n falls. Counting stops after edge 31.
    reg  [5:0]  edge_number;
    reg  [6:0]  shift_in;
    reg         command_read;
    reg  [6:0]  command_addr;
    reg  [15:0] shift_out;

    wire [7:0]  received = {shift_in, spi_mosi};
    wire        read_ack_sync;

    mrc_sync u_ack_sync (
        .clk   (spi_clk),
        .rst_n (spi_rst_n),
        .d     (read_ack_toggle),
        .q     (read_ack_sync)
    );

    always @(posedge spi_clk or negedge spi_frame_rst_n) begin
        if (!spi_frame_rst_n) begin
            edge_number <= 6'd0;
            shift_in <= 7'd0;
            command_read <= 1'b0;
            command_addr <= 7'd0;
            shift_out <= 16'd0;
        end else begin
            if (edge_number != 6'd32)
                edge_number <= edge_number + 6'd1;
            shift_in <= received[6:0];
            if (edge_number == 6'd7) begin
                command_read <= received[7];
                command_addr <= received[6:0];
            end
            if (edge_number == 6'd15 && command_read)
                shift_out <= read_ack_sync == read_toggle ? read_data : 16'd0;
            else
                shift_out <= {shift_out[14:0], 1'b0};
        end
    end

    assign spi_miso = shift_out[15];

    // HELD REQUESTS
    // These registers clear only on spi_rst_n, because spi_cs_n may rise
    // straight after edge 23, before the core clock has taken the write.
    always @(posedge spi_clk or negedge spi_rst_n) begin
        if (!spi_rst_n) begin
            write_toggle <= 1'b0;
            write_addr <= 7'd0;
            write_data <= 8'd0;
            read_toggle <= 1'b0;
            read_addr <= 7'd0;
        end else begin
            if (edge_number == 6'd7 && received[7]) begin
                read_toggle <= !read_toggle;
                read_addr <= received[6:0];
            end
            if (edge_number == 6'd23 && !command_read) begin
                write_toggle <= !write_toggle;
                write_addr <= command_addr;
                write_data <= received;
            end
        end
    end

endmodule
