// SPI target and register file, joined by toggle requests through synchronizers.
module mrc_control (
    // SPI
    input  wire        spi_clk,
    input  wire        spi_rst_n,
    input  wire        spi_frame_rst_n,
    input  wire        spi_mosi,
    output wire        spi_miso,

    // REGISTERS
    input  wire        core_clk,
    input  wire        reg_rst_n,
    output wire        cfg_core_reset,
    output wire        cfg_io_reset,
    output wire [7:0]  cfg_range_smooth,
    output wire [7:0]  cfg_range_text,
    output wire [7:0]  cfg_edge_delta,
    output wire [6:0]  cfg_edge_count,
    output wire [5:0]  cfg_pass_count,

    // EVENTS AND STATUS
    input  wire        ev_tile_taken,
    input  wire        ev_tile_done,
    input  wire        frame_error_toggle,
    input  wire [15:0] stat_fill_cycles,
    input  wire        stat_fill_done,
    output wire        irq
);

    localparam FILL_LANES = 4;

    wire        write_toggle;
    wire [6:0]  write_addr;
    wire [7:0]  write_data;
    wire        read_toggle;
    wire [6:0]  read_addr;
    wire        read_ack_toggle;
    wire [15:0] read_data;

    mrc_spi_target u_spi (
        .spi_clk         (spi_clk),
        .spi_rst_n       (spi_rst_n),
        .spi_frame_rst_n (spi_frame_rst_n),
        .spi_mosi        (spi_mosi),
        .spi_miso        (spi_miso),
        .write_toggle    (write_toggle),
        .write_addr      (write_addr),
        .write_data      (write_data),
        .read_toggle     (read_toggle),
        .read_addr       (read_addr),
        .read_ack_toggle (read_ack_toggle),
        .read_data       (read_data)
    );

    mrc_regfile #(
        .FILL_LANES (FILL_LANES)
    ) u_regfile (
        .core_clk           (core_clk),
        .reg_rst_n          (reg_rst_n),
        .write_toggle       (write_toggle),
        .write_addr         (write_addr),
        .write_data         (write_data),
        .read_toggle        (read_toggle),
        .read_addr          (read_addr),
        .read_ack_toggle    (read_ack_toggle),
        .read_data          (read_data),
        .cfg_core_reset     (cfg_core_reset),
        .cfg_io_reset       (cfg_io_reset),
        .cfg_range_smooth   (cfg_range_smooth),
        .cfg_range_text     (cfg_range_text),
        .cfg_edge_delta     (cfg_edge_delta),
        .cfg_edge_count     (cfg_edge_count),
        .cfg_pass_count     (cfg_pass_count),
        .ev_tile_taken      (ev_tile_taken),
        .ev_tile_done       (ev_tile_done),
        .frame_error_toggle (frame_error_toggle),
        .stat_fill_cycles   (stat_fill_cycles),
        .stat_fill_done     (stat_fill_done),
        .irq                (irq)
    );

endmodule
