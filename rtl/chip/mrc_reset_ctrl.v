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

    // SOFT RESET
    // Both control bits are merged in a flop, so the clear that reaches the
    // asynchronous resets below cannot glitch when one bit is exchanged for
    // the other in a single write.
    reg soft_reset;

    always @(posedge core_clk or negedge reg_rst_n) begin
        if (!reg_rst_n)
            soft_reset <= 1'b0;
        else
            soft_reset <= cfg_core_reset | cfg_io_reset;
    end

    // DATAPATH DOMAINS
    // A soft reset clears both chains at once, so the two ends of every
    // crossing enter reset together. The io side is released first, and the
    // core side only after its own chain has seen io_rst_n high.
    mrc_reset_sync u_io_sync (
        .clk       (io_clk),
        .rst_n     (rst_n),
        .clear     (soft_reset),
        .test_mode (test_mode),
        .run       (1'b1),
        .rst_out_n (io_rst_n)
    );

    mrc_reset_sync u_core_sync (
        .clk       (core_clk),
        .rst_n     (rst_n),
        .clear     (soft_reset),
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
