// Fill lanes with their window and step pipeline, on a clock gated by the pass.
module mrc_fill_lanes #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        active,
    input  wire [99:0] read_data,           // read register of the source bank
    input  wire        step_write,
    input  wire [5:0]  step_write_addr,
    input  wire [3:0]  step_write_mask,
    input  wire        step_shift,
    input  wire        step_half,
    input  wire        step_bypass,
    input  wire [1:0]  step_position,
    input  wire        step_first,
    input  wire        step_last,
    output wire        fill_write,
    output wire [5:0]  fill_write_addr,
    output wire [3:0]  fill_write_mask,
    output wire [99:0] fill_write_data
);

    // CLOCK GATE
    wire lane_clk;

    mrc_clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (active),
        .scan_en   (scan_en),
        .gated_clk (lane_clk)
    );

    // STEP PIPELINE
    // A step is issued with its read and reaches the window when the word is in the
    // read register: pin registers, macro, read register.
    localparam TAG_BITS = 18;

    wire [TAG_BITS-1:0] tag_issue = {step_write, step_write_addr, step_write_mask, step_shift, step_half,
                                     step_bypass, step_position, step_first, step_last};
    reg  [TAG_BITS-1:0] tag_pins;
    reg  [TAG_BITS-1:0] tag_macro;
    reg  [TAG_BITS-1:0] tag_window;
    reg  [10:0]         tag_sum;            // write, address and mask beside the lane stages
    reg  [10:0]         tag_mean;

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_pins <= {TAG_BITS{1'b0}};
            tag_macro <= {TAG_BITS{1'b0}};
            tag_window <= {TAG_BITS{1'b0}};
            tag_sum <= 11'd0;
            tag_mean <= 11'd0;
        end else begin
            tag_pins <= tag_issue;
            tag_macro <= tag_pins;
            tag_window <= tag_macro;
            tag_sum <= tag_window[17:7];
            tag_mean <= tag_sum;
        end
    end

    // WINDOW
    wire [LANES*225-1:0] neighbourhood;

    mrc_fill_window #(
        .LANES (LANES)
    ) u_window (
        .clk           (lane_clk),
        .rst_n         (rst_n),
        .read_data     (read_data),
        .shift         (tag_window[6]),
        .half          (tag_window[5]),
        .bypass        (tag_window[4]),
        .position      (tag_window[3:2]),
        .first         (tag_window[1]),
        .last          (tag_window[0]),
        .neighbourhood (neighbourhood)
    );

    // LANES
    wire [LANES*25-1:0] result;

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            mrc_fill_lane u_lane (
                .clk           (lane_clk),
                .rst_n         (rst_n),
                .neighbourhood (neighbourhood[lane*225 +: 225]),
                .result        (result[lane*25 +: 25])
            );
        end
    endgenerate

    // WRITE REQUEST
    // With two lanes, lane k serves slot k and slot k + 2 and the mask picks the half.
    assign fill_write = tag_mean[10];
    assign fill_write_addr = tag_mean[9:4];
    assign fill_write_mask = tag_mean[3:0];
    generate
        if (LANES == 4) begin : g_four
            assign fill_write_data = result;
        end else begin : g_two
            assign fill_write_data = {result, result};
        end
    endgenerate

endmodule
