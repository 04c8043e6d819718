// Luma of a pixel pair in two pipeline stages.
module mrc_luma (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        advance,

    input  wire        in_valid,
    input  wire [9:0]  in_index,
    input  wire [47:0] in_pixels,

    output reg         out_valid,
    output reg  [9:0]  out_index,
    output reg  [47:0] out_pixels,
    output reg  [7:0]  out_luma_0,
    output reg  [7:0]  out_luma_1
);

    // STAGE REGISTERS
    reg         stage_valid;
    reg  [9:0]  stage_index;
    reg  [47:0] stage_pixels;
    reg  [14:0] red_term_0;
    reg  [15:0] green_blue_term_0;
    reg  [14:0] red_term_1;
    reg  [15:0] green_blue_term_1;

    // CLOCK GATES
    wire first_enable = advance && in_valid;
    wire second_enable = advance && stage_valid;
    wire first_clk;
    wire second_clk;

    mrc_clock_gate u_first_gate (
        .clk       (clk),
        .enable    (first_enable),
        .scan_en   (scan_en),
        .gated_clk (first_clk)
    );

    mrc_clock_gate u_second_gate (
        .clk       (clk),
        .enable    (second_enable),
        .scan_en   (scan_en),
        .gated_clk (second_clk)
    );

    // PRODUCTS
    // 77 R + 128 and 150 G + 29 B, added and shifted in the second stage.

    wire [14:0] red_product_0 = 15'd77 * in_pixels[23:16] + 15'd128;
    wire [15:0] green_blue_product_0 = 16'd150 * in_pixels[15:8] + 16'd29 * in_pixels[7:0];
    wire [14:0] red_product_1 = 15'd77 * in_pixels[47:40] + 15'd128;
    wire [15:0] green_blue_product_1 = 16'd150 * in_pixels[39:32] + 16'd29 * in_pixels[31:24];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stage_valid <= 1'b0;
        else if (advance)
            stage_valid <= in_valid;
    end

    always @(posedge first_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_index <= 10'd0;
            stage_pixels <= 48'd0;
            red_term_0 <= 15'd0;
            green_blue_term_0 <= 16'd0;
            red_term_1 <= 15'd0;
            green_blue_term_1 <= 16'd0;
        end else begin
            stage_index <= in_index;
            stage_pixels <= in_pixels;
            red_term_0 <= red_product_0;
            green_blue_term_0 <= green_blue_product_0;
            red_term_1 <= red_product_1;
            green_blue_term_1 <= green_blue_product_1;
        end
    end

    // SUM
    // verilator lint_off UNUSEDSIGNAL
    wire [15:0] sum_0 = {1'b0, red_term_0} + green_blue_term_0;
    wire [15:0] sum_1 = {1'b0, red_term_1} + green_blue_term_1;
    // verilator lint_on UNUSEDSIGNAL

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else if (advance)
            out_valid <= stage_valid;
    end

    always @(posedge second_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_index <= 10'd0;
            out_pixels <= 48'd0;
            out_luma_0 <= 8'd0;
            out_luma_1 <= 8'd0;
        end else begin
            out_index <= stage_index;
            out_pixels <= stage_pixels;
            out_luma_0 <= sum_0[15:8];
            out_luma_1 <= sum_1[15:8];
        end
    end

endmodule
