// Reset generation for the register, datapath and SPI domains.
module mrc_reset_ctrl (
    input  wire core_clk,
    input  wire io_clk,
    input  wire rst_n,               // reset pad
    input  wire test_mode,
    input  wire spi_cs_n,            // select pad
    input  wire cfg_core_reset,
    input  wire cfg_io_reset,

    output wire reg_rst_n,           // core_clk, register file and control
    output wire io_reg_rst_n,        // io_clk, state that outlives a soft reset
    output wire core_rst_n,          // core_clk datapath
    output wire io_rst_n,            // io_clk datapath
    output wire io_close,            // io_clk, soft reset requested
    output reg  io_ports_closed,     // io_clk, host ports closed
    output wire spi_rst_n,
    output wire spi_frame_rst_n
);

    // REGISTER DOMAINS
    mrc_reset_sync u_reg_sync (
        .clk       (core_clk),
        .rst_n     (rst_n),
        .clear     (1'b0),
        .test_mode (test_mode),
        .run       (1'b1),
        .rst_out_n (reg_rst_n)
    );

    mrc_reset_sync u_io_reg_sync (
        .clk       (io_clk),
        .rst_n     (rst_n),
        .clear     (1'b0),
        .test_mode (test_mode),
        .run       (1'b1),
        .rst_out_n (io_reg_rst_n)
    );

    // SOFT RESET REQUEST
    // The request rises only while the acknowledge is low, so a soft reset
    // written again before the last acknowledge has fallen waits for it and
    // closes the ports again before the datapaths are reset.
    wire soft_reset = cfg_core_reset | cfg_io_reset;
    wire closed_seen;
    reg  close_request;

    always @(posedge core_clk or negedge reg_rst_n) begin
        if (!reg_rst_n)
            close_request <= 1'b0;
        else
            close_request <= soft_reset & (close_request | ~closed_seen);
    end

    // PORT CLOSE
    // The ports close at the edge after the synchronized request, where
    // host_in_ready falls and the host_out send enable is cut. The
    // acknowledge follows one edge later, once the valid line's flop for the
    // low phase of the last word is back at 0 too.
    reg closed_ack;

    mrc_sync u_close_sync (
        .clk   (io_clk),
        .rst_n (io_reg_rst_n),
        .d     (close_request),
        .q     (io_close)
    );

    always @(posedge io_clk or negedge io_reg_rst_n) begin
        if (!io_reg_rst_n) begin
            io_ports_closed <= 1'b0;
            closed_ack <= 1'b0;
        end else begin
            io_ports_closed <= io_close;
            closed_ack <= io_ports_closed;
        end
    end

    mrc_sync u_closed_sync (
        .clk   (core_clk),
        .rst_n (reg_rst_n),
        .d     (closed_ack),
        .q     (closed_seen)
    );

    // DATAPATH CLEAR
    // The clear comes from a flop, so the asynchronous resets below cannot
    // glitch when one CTRL bit is exchanged for the other in a single write.
    reg datapath_clear;

    always @(posedge core_clk or negedge reg_rst_n) begin
        if (!reg_rst_n)
            datapath_clear <= 1'b0;
        else
            datapath_clear <= close_request & closed_seen;
    end

    // DATAPATH DOMAINS
    // The clear resets both chains at once, so the two ends of every
    // crossing enter reset together. The io side is released first, and the
    // core side only after its own chain has seen io_rst_n high.
    mrc_reset_sync u_io_sync (
        .clk       (io_clk),
        .rst_n     (rst_n),
        .clear     (datapath_clear),
        .test_mode (test_mode),
        .run       (1'b1),
        .rst_out_n (io_rst_n)
    );

    mrc_reset_sync u_core_sync (
        .clk       (core_clk),
        .rst_n     (rst_n),
        .clear     (datapath_clear),
        .test_mode (test_mode),
        .run       (io_rst_n),
        .rst_out_n (core_rst_n)
    );

    // SPI
    // SCK only runs inside a frame, so the SPI resets come straight from the
    // pads. They must be released while SCK is idle.
    assign spi_rst_n = rst_n;
    assign spi_frame_rst_n = test_mode ? rst_n : rst_n & ~spi_cs_n;

endmodule
