// Hardened fill partition: three fill banks and the hole-fill lanes.
module mrc_fill #(
    parameter LANES = 4
) (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        load_valid,
    output wire        load_ready,
    input  wire [24:0] load_pixel,
    output wire        unload_valid,
    input  wire        unload_ready,
    output wire [23:0] unload_pixel,
    input  wire [5:0]  cfg_pass_count,
    output wire        stat_busy,
    output wire        stat_done,
    output wire [15:0] stat_fill_cycles,
    input  wire        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        test_mode,
    input  wire [2:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [2:0]  scan_out
);

    // SCAN
    // Chains 0 and 1 and the short segment 2 are stitched in the flow. The chip joins segment 2
    // to one of its own chains. Until then the scan outputs are tied low.
    assign scan_out = 3'b000;

    // PASS COUNT
    // Each tile keeps the pass count that was set when its first pixel was
    // taken, so a write during a page changes no tile already in the partition.
    wire      load_first;
    reg [5:0] tile_passes;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n)
            tile_passes <= 6'd0;
        else if (load_first)
            tile_passes <= cfg_pass_count;
    end

    // CONTROL
    wire [2:0]  role_load;
    wire [2:0]  role_source;
    wire [2:0]  role_destination;
    wire [2:0]  role_unload;
    wire [1:0]  source_bank;
    wire [1:0]  unload_bank;
    wire        fill_active;
    wire        fill_read;
    wire [5:0]  fill_read_addr;
    wire        step_write;
    wire [5:0]  step_write_addr;
    wire [3:0]  step_write_mask;
    wire        step_shift;
    wire        step_half;
    wire        step_bypass;
    wire [1:0]  step_position;
    wire        step_first;
    wire        step_last;
    wire        load_request;
    wire        load_grant;
    wire        load_done;
    wire        unload_start;
    wire        unload_finished;

    mrc_fill_control #(
        .LANES (LANES)
    ) u_control (
        .clk              (core_clk),
        .rst_n            (rst_n),
        .tile_passes      (tile_passes),
        .load_request     (load_request),
        .load_grant       (load_grant),
        .load_done        (load_done),
        .unload_start     (unload_start),
        .unload_finished  (unload_finished),
        .unload_bank      (unload_bank),
        .role_load        (role_load),
        .role_source      (role_source),
        .role_destination (role_destination),
        .role_unload      (role_unload),
        .source_bank      (source_bank),
        .fill_active      (fill_active),
        .fill_read        (fill_read),
        .fill_read_addr   (fill_read_addr),
        .step_write       (step_write),
        .step_write_addr  (step_write_addr),
        .step_write_mask  (step_write_mask),
        .step_shift       (step_shift),
        .step_half        (step_half),
        .step_bypass      (step_bypass),
        .step_position    (step_position),
        .step_first       (step_first),
        .step_last        (step_last),
        .stat_done        (stat_done),
        .stat_fill_cycles (stat_fill_cycles)
    );

    assign stat_busy = fill_active;

    // LOAD
    wire        load_write;
    wire [5:0]  load_addr;
    wire [3:0]  load_mask;
    wire [24:0] load_data;

    mrc_fill_load u_load (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .load_valid (load_valid),
        .load_ready (load_ready),
        .load_pixel (load_pixel),
        .first      (load_first),
        .request    (load_request),
        .grant      (load_grant),
        .write      (load_write),
        .addr       (load_addr),
        .mask       (load_mask),
        .pixel      (load_data),
        .done       (load_done)
    );

    // BANKS
    wire        fill_write;
    wire [5:0]  fill_write_addr;
    wire [3:0]  fill_write_mask;
    wire [99:0] fill_write_data;
    wire        unload_read;
    wire [5:0]  unload_addr;
    wire [99:0] read_data0;
    wire [99:0] read_data1;
    wire [99:0] read_data2;

    mrc_fill_bank u_bank0 (
        .clk              (core_clk),
        .rst_n            (rst_n),
        .role_load        (role_load[0]),
        .role_source      (role_source[0]),
        .role_destination (role_destination[0]),
        .role_unload      (role_unload[0]),
        .load_write       (load_write),
        .load_addr        (load_addr),
        .load_mask        (load_mask),
        .load_pixel       (load_data),
        .fill_read        (fill_read),
        .fill_read_addr   (fill_read_addr),
        .fill_write       (fill_write),
        .fill_write_addr  (fill_write_addr),
        .fill_write_mask  (fill_write_mask),
        .fill_write_data  (fill_write_data),
        .unload_read      (unload_read),
        .unload_addr      (unload_addr),
        .read_data        (read_data0)
    );

    mrc_fill_bank u_bank1 (
        .clk              (core_clk),
        .rst_n            (rst_n),
        .role_load        (role_load[1]),
        .role_source      (role_source[1]),
        .role_destination (role_destination[1]),
        .role_unload      (role_unload[1]),
        .load_write       (load_write),
        .load_addr        (load_addr),
        .load_mask        (load_mask),
        .load_pixel       (load_data),
        .fill_read        (fill_read),
        .fill_read_addr   (fill_read_addr),
        .fill_write       (fill_write),
        .fill_write_addr  (fill_write_addr),
        .fill_write_mask  (fill_write_mask),
        .fill_write_data  (fill_write_data),
        .unload_read      (unload_read),
        .unload_addr      (unload_addr),
        .read_data        (read_data1)
    );

    mrc_fill_bank u_bank2 (
        .clk              (core_clk),
        .rst_n            (rst_n),
        .role_load        (role_load[2]),
        .role_source      (role_source[2]),
        .role_destination (role_destination[2]),
        .role_unload      (role_unload[2]),
        .load_write       (load_write),
        .load_addr        (load_addr),
        .load_mask        (load_mask),
        .load_pixel       (load_data),
        .fill_read        (fill_read),
        .fill_read_addr   (fill_read_addr),
        .fill_write       (fill_write),
        .fill_write_addr  (fill_write_addr),
        .fill_write_mask  (fill_write_mask),
        .fill_write_data  (fill_write_data),
        .unload_read      (unload_read),
        .unload_addr      (unload_addr),
        .read_data        (read_data2)
    );

    // READ SELECT
    wire [99:0] source_data = (source_bank == 2'd0) ? read_data0 : ((source_bank == 2'd1) ? read_data1 : read_data2);
    wire [99:0] unload_data = (unload_bank == 2'd0) ? read_data0 : ((unload_bank == 2'd1) ? read_data1 : read_data2);

    // LANES
    mrc_fill_lanes #(
        .LANES (LANES)
    ) u_lanes (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .active          (fill_active),
        .read_data       (source_data),
        .step_write      (step_write),
        .step_write_addr (step_write_addr),
        .step_write_mask (step_write_mask),
        .step_shift      (step_shift),
        .step_half       (step_half),
        .step_bypass     (step_bypass),
        .step_position   (step_position),
        .step_first      (step_first),
        .step_last       (step_last),
        .fill_write      (fill_write),
        .fill_write_addr (fill_write_addr),
        .fill_write_mask (fill_write_mask),
        .fill_write_data (fill_write_data)
    );

    // UNLOAD
    mrc_fill_unload u_unload (
        .clk          (core_clk),
        .rst_n        (rst_n),
        .start        (unload_start),
        .finished     (unload_finished),
        .read         (unload_read),
        .addr         (unload_addr),
        .read_data    (unload_data),
        .unload_valid (unload_valid),
        .unload_ready (unload_ready),
        .unload_pixel (unload_pixel)
    );

endmodule
