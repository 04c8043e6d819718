// Core logic of the chip, everything inside the pad ring.
module mrc_core (
    // CLOCKS, RESET AND TEST
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out,

    // HOST INPUT
    input  wire        host_in_clk,
    input  wire [11:0] host_in_data,
    input  wire        host_in_valid,
    input  wire        host_in_tile_start,
    output wire        host_in_ready,

    // HOST OUTPUT
    output wire        host_out_clk,
    output wire [7:0]  host_out_data,
    output wire        host_out_valid,
    output wire [1:0]  host_out_tag,
    input  wire        host_out_ready,

    // SPI AND INTERRUPT
    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        irq
);

    // CLOCKS
    // In test mode the scan clock on the core_clk pad drives every domain.
    wire io_clk;
    wire spi_clk;
    wire host_in_clk_corrected;

    mrc_clock_duty u_io_duty (
        .clk_in  (host_in_clk),
        .clk_out (host_in_clk_corrected)
    );

    mrc_clock_mux u_io_clock_mux (
        .func_clk  (host_in_clk_corrected),
        .scan_clk  (core_clk),
        .test_mode (test_mode),
        .clk       (io_clk)
    );

    mrc_clock_mux u_spi_clock_mux (
        .func_clk  (spi_sck),
        .scan_clk  (core_clk),
        .test_mode (test_mode),
        .clk       (spi_clk)
    );

    // RESETS
    wire reg_rst_n;
    wire io_reg_rst_n;
    wire core_rst_n;
    wire io_rst_n;
    wire io_close;
    wire io_ports_closed;
    wire spi_rst_n;
    wire spi_frame_rst_n;
    wire cfg_core_reset;
    wire cfg_io_reset;

    mrc_reset_ctrl u_reset (
        .core_clk        (core_clk),
        .io_clk          (io_clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .spi_cs_n        (spi_cs_n),
        .cfg_core_reset  (cfg_core_reset),
        .cfg_io_reset    (cfg_io_reset),
        .reg_rst_n       (reg_rst_n),
        .io_reg_rst_n    (io_reg_rst_n),
        .core_rst_n      (core_rst_n),
        .io_rst_n        (io_rst_n),
        .io_close        (io_close),
        .io_ports_closed (io_ports_closed),
        .spi_rst_n       (spi_rst_n),
        .spi_frame_rst_n (spi_frame_rst_n)
    );

    // HOST INPUT
    wire [1:0]  io_bank_free;
    wire        tile_written;
    wire        tile_bank;
    wire [3:0]  write_enable;
    wire [8:0]  write_addr;
    wire [23:0] write_data;
    wire        frame_error_toggle;

    mrc_host_in u_host_in (
        .io_clk             (io_clk),
        .io_rst_n           (io_rst_n),
        .io_reg_rst_n       (io_reg_rst_n),
        .core_rst_n         (core_rst_n),
        .close              (io_close),
        .host_in_data       (host_in_data),
        .host_in_valid      (host_in_valid),
        .host_in_tile_start (host_in_tile_start),
        .host_in_ready      (host_in_ready),
        .bank_free          (io_bank_free),
        .tile_written       (tile_written),
        .tile_bank          (tile_bank),
        .write_enable       (write_enable),
        .write_addr         (write_addr),
        .write_data         (write_data),
        .frame_error_toggle (frame_error_toggle)
    );

    // INPUT BANKS
    wire [1:0]  bank_full;
    wire        bank_release;
    wire        rd_enable;
    wire        rd_bank;
    wire [8:0]  rd_addr;
    wire [47:0] rd_pixels;

    mrc_input_banks u_input_banks (
        .io_clk       (io_clk),
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .write_enable (write_enable),
        .write_addr   (write_addr),
        .write_data   (write_data),
        .rd_enable    (rd_enable),
        .rd_bank      (rd_bank),
        .rd_addr      (rd_addr),
        .rd_pixels    (rd_pixels)
    );

    mrc_bank_handshake u_handshake (
        .io_clk          (io_clk),
        .io_rst_n        (io_rst_n),
        .io_tile_written (tile_written),
        .io_bank         (tile_bank),
        .io_bank_free    (io_bank_free),
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .core_bank_full  (bank_full),
        .core_release    (bank_release),
        .core_bank       (rd_bank)
    );

    // SEGMENTER
    wire [7:0]  cfg_range_smooth;
    wire [7:0]  cfg_range_text;
    wire [7:0]  cfg_edge_delta;
    wire [6:0]  cfg_edge_count;
    wire [5:0]  cfg_pass_count;
    wire        layer_valid;
    wire [1:0]  layer_tag;
    wire [15:0] layer_word;
    wire        layer_ready;
    wire        load_valid;
    wire [24:0] load_pixel;
    wire        load_ready;
    wire [5:0]  tile_pass_count;
    wire        tile_taken;

    mrc_segmenter u_segmenter (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .cfg_range_smooth (cfg_range_smooth),
        .cfg_range_text   (cfg_range_text),
        .cfg_edge_delta   (cfg_edge_delta),
        .cfg_edge_count   (cfg_edge_count),
        .cfg_pass_count   (cfg_pass_count),
        .bank_full        (bank_full),
        .bank_release     (bank_release),
        .rd_enable        (rd_enable),
        .rd_bank          (rd_bank),
        .rd_addr          (rd_addr),
        .rd_pixels        (rd_pixels),
        .layer_valid      (layer_valid),
        .layer_tag        (layer_tag),
        .layer_word       (layer_word),
        .layer_ready      (layer_ready),
        .load_valid       (load_valid),
        .load_pixel       (load_pixel),
        .load_ready       (load_ready),
        .tile_pass_count  (tile_pass_count),
        .tile_taken       (tile_taken)
    );

    // FILL PARTITION
    wire        unload_valid;
    wire [23:0] unload_pixel;
    wire        unload_ready;
    wire        stat_done;
    wire [15:0] stat_fill_cycles;

    // Segment 2 of the partition's scan ports, joined to chain 2 in the flow (see below).
    /* verilator lint_off UNUSEDSIGNAL */
    wire        fill_segment_out;
    /* verilator lint_on UNUSEDSIGNAL */

    mrc_fill u_fill (
        .core_clk         (core_clk),
        .rst_n            (core_rst_n),
        .load_valid       (load_valid),
        .load_ready       (load_ready),
        .load_pixel       (load_pixel),
        .unload_valid     (unload_valid),
        .unload_ready     (unload_ready),
        .unload_pixel     (unload_pixel),
        .cfg_pass_count   (tile_pass_count),
        .stat_busy        (),
        .stat_done        (stat_done),
        .stat_fill_cycles (stat_fill_cycles),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          ({1'b0, scan_in[1:0]}),
        .scan_out         ({fill_segment_out, scan_out[1:0]})
    );

    // Chains 2 and 3 are stitched in the flow, and chain 2 runs through the partition's
    // segment 2 on its way: the flow connects the segment's scan_in[2] in place of the low tie
    // and takes its scan_out[2] to the chain's pad.
    assign scan_out[3:2] = 2'b00;

    // PACKER AND OUTPUT FIFO
    wire        fifo_write;
    wire [17:0] fifo_data;
    wire        fifo_full;
    wire        tile_done;
    wire        read_valid;
    wire [17:0] read_data;
    wire        read_take;

    mrc_packer u_packer (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .layer_valid  (layer_valid),
        .layer_tag    (layer_tag),
        .layer_word   (layer_word),
        .layer_ready  (layer_ready),
        .unload_valid (unload_valid),
        .unload_pixel (unload_pixel),
        .unload_ready (unload_ready),
        .fifo_write   (fifo_write),
        .fifo_data    (fifo_data),
        .fifo_full    (fifo_full),
        .tile_done    (tile_done)
    );

    mrc_out_fifo u_out_fifo (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .fifo_write   (fifo_write),
        .fifo_data    (fifo_data),
        .fifo_full    (fifo_full),
        .io_clk       (io_clk),
        .io_rst_n     (io_rst_n),
        .io_reg_rst_n (io_reg_rst_n),
        .read_valid   (read_valid),
        .read_data    (read_data),
        .read_take    (read_take)
    );

    // HOST OUTPUT
    mrc_host_out u_host_out (
        .io_clk         (io_clk),
        .io_rst_n       (io_rst_n),
        .io_reg_rst_n   (io_reg_rst_n),
        .ports_closed   (io_ports_closed),
        .read_valid     (read_valid),
        .read_data      (read_data),
        .read_take      (read_take),
        .host_out_ready (host_out_ready),
        .host_out_clk   (host_out_clk),
        .host_out_data  (host_out_data),
        .host_out_valid (host_out_valid),
        .host_out_tag   (host_out_tag)
    );

    // CONTROL
    mrc_control u_control (
        .spi_clk            (spi_clk),
        .spi_rst_n          (spi_rst_n),
        .spi_frame_rst_n    (spi_frame_rst_n),
        .spi_mosi           (spi_mosi),
        .spi_miso           (spi_miso),
        .core_clk           (core_clk),
        .reg_rst_n          (reg_rst_n),
        .cfg_core_reset     (cfg_core_reset),
        .cfg_io_reset       (cfg_io_reset),
        .cfg_range_smooth   (cfg_range_smooth),
        .cfg_range_text     (cfg_range_text),
        .cfg_edge_delta     (cfg_edge_delta),
        .cfg_edge_count     (cfg_edge_count),
        .cfg_pass_count     (cfg_pass_count),
        .ev_tile_taken      (tile_taken),
        .ev_tile_done       (tile_done),
        .frame_error_toggle (frame_error_toggle),
        .stat_fill_cycles   (stat_fill_cycles),
        .stat_fill_done     (stat_done),
        .irq                (irq)
    );

endmodule
