// Layer former of the second pass: mask, foreground colour and 2:1 background.
module mrc_former (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        advance,
    output wire        stall,

    // LUMA STAGE
    input  wire        in_valid,
    input  wire [9:0]  in_index,
    input  wire [47:0] in_pixels,
    input  wire [7:0]  in_luma_0,
    input  wire [7:0]  in_luma_1,

    // BLOCK TABLE
    output wire [3:0]  lookup_block,
    input  wire [7:0]  lookup_threshold,
    input  wire        lookup_text,

    // MASK AND FOREGROUND WORDS
    output wire        mask_valid,
    output wire [15:0] mask_word,
    input  wire        mask_take,
    output wire        colour_valid,
    output wire [15:0] colour_word,
    input  wire        colour_take,

    // FILL LOAD
    output reg         load_valid,
    output reg  [24:0] load_pixel,
    input  wire        load_ready
);

    // STAGE REGISTERS
    reg        mask_stage_valid;
    reg        mask_first;
    reg        mask_last;
    reg        mask_text;
    reg        mask_odd_line;
    reg [1:0]  mask_pair;
    reg        mask_bit_0;
    reg        mask_bit_1;
    reg [47:0] mask_pixels;

    reg        sum_valid;
    reg        sum_last;
    reg        sum_text;
    reg        sum_odd_line;
    reg [13:0] colour_sum_red;
    reg [13:0] colour_sum_green;
    reg [13:0] colour_sum_blue;
    reg [6:0]  colour_count;
    reg [13:0] mask_bits;            // lines of the current mask word, less the last pair
    reg [28:0] partial_0;            // unmasked sums of the last four pairs
    reg [28:0] partial_1;
    reg [28:0] partial_2;
    reg [28:0] partial_3;
    reg [9:0]  background_red;
    reg [9:0]  background_green;
    reg [9:0]  background_blue;
    reg [2:0]  background_count;

    reg        mean_valid;
    reg [9:0]  rounded_red;
    reg [9:0]  rounded_green;
    reg [9:0]  rounded_blue;
    reg [2:0]  mean_count;

    // CLOCK GATES
    wire form = in_valid && in_index[9];
    wire mask_enable = advance && form;
    wire sum_enable = advance && mask_stage_valid;
    wire mean_enable = advance && sum_valid && sum_odd_line;
    wire load_enable = advance && mean_valid;
    wire mask_clk;
    wire sum_clk;
    wire mean_clk;
    wire load_clk;

    mrc_clock_gate u_mask_gate (
        .clk       (clk),
        .enable    (mask_enable),
        .scan_en   (scan_en),
        .gated_clk (mask_clk)
    );

    mrc_clock_gate u_sum_gate (
        .clk       (clk),
        .enable    (sum_enable),
        .scan_en   (scan_en),
        .gated_clk (sum_clk)
    );

    mrc_clock_gate u_mean_gate (
        .clk       (clk),
        .enable    (mean_enable),
        .scan_en   (scan_en),
        .gated_clk (mean_clk)
    );

    mrc_clock_gate u_load_gate (
        .clk       (clk),
        .enable    (load_enable),
        .scan_en   (scan_en),
        .gated_clk (load_clk)
    );

    // MASK
    assign lookup_block = in_index[8:5];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            mask_stage_valid <= 1'b0;
        else if (advance)
            mask_stage_valid <= form;
    end

    always @(posedge mask_clk or negedge rst_n) begin
        if (!rst_n) begin
            mask_first <= 1'b0;
            mask_last <= 1'b0;
            mask_text <= 1'b0;
            mask_odd_line <= 1'b0;
            mask_pair <= 2'd0;
            mask_bit_0 <= 1'b0;
            mask_bit_1 <= 1'b0;
            mask_pixels <= 48'd0;
        end else begin
            mask_first <= in_index[4:0] == 5'd0;
            mask_last <= in_index[4:0] == 5'd31;
            mask_text <= lookup_text;
            mask_odd_line <= in_index[2];
            mask_pair <= in_index[1:0];
            mask_bit_0 <= lookup_text && in_luma_0 < lookup_threshold;
            mask_bit_1 <= lookup_text && in_luma_1 < lookup_threshold;
            mask_pixels <= in_pixels;
        end
    end

    // MASK WORDS
    reg        mask_pending;
    reg [15:0] mask_held;

    wire mask_complete = mask_stage_valid && mask_text && mask_odd_line && mask_pair == 2'd3;
    wire mask_stall = mask_complete && mask_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mask_pending <= 1'b0;
            mask_held <= 16'd0;
        end else if (advance && mask_complete) begin
            mask_pending <= 1'b1;
            mask_held <= {mask_bit_1, mask_bit_0, mask_bits};
        end else if (mask_take) begin
            mask_pending <= 1'b0;
        end
    end

    assign mask_valid = mask_pending;
    assign mask_word = mask_held;

    // SUMS
    wire [7:0] red_0 = mask_pixels[23:16];
    wire [7:0] green_0 = mask_pixels[15:8];
    wire [7:0] blue_0 = mask_pixels[7:0];
    wire [7:0] red_1 = mask_pixels[47:40];
    wire [7:0] green_1 = mask_pixels[39:32];
    wire [7:0] blue_1 = mask_pixels[31:24];

    wire [8:0] masked_red = (mask_bit_0 ? {1'b0, red_0} : 9'd0) + (mask_bit_1 ? {1'b0, red_1} : 9'd0);
    wire [8:0] masked_green = (mask_bit_0 ? {1'b0, green_0} : 9'd0) + (mask_bit_1 ? {1'b0, green_1} : 9'd0);
    wire [8:0] masked_blue = (mask_bit_0 ? {1'b0, blue_0} : 9'd0) + (mask_bit_1 ? {1'b0, blue_1} : 9'd0);
    wire [1:0] masked_count = {1'b0, mask_bit_0} + {1'b0, mask_bit_1};

    wire [8:0] unmasked_red = (mask_bit_0 ? 9'd0 : {1'b0, red_0}) + (mask_bit_1 ? 9'd0 : {1'b0, red_1});
    wire [8:0] unmasked_green = (mask_bit_0 ? 9'd0 : {1'b0, green_0}) + (mask_bit_1 ? 9'd0 : {1'b0, green_1});
    wire [8:0] unmasked_blue = (mask_bit_0 ? 9'd0 : {1'b0, blue_0}) + (mask_bit_1 ? 9'd0 : {1'b0, blue_1});
    wire [1:0] unmasked_count = {1'b0, !mask_bit_0} + {1'b0, !mask_bit_1};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sum_valid <= 1'b0;
        else if (advance)
            sum_valid <= mask_stage_valid;
    end

    always @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_last <= 1'b0;
            sum_text <= 1'b0;
            sum_odd_line <= 1'b0;
            colour_sum_red <= 14'd0;
            colour_sum_green <= 14'd0;
            colour_sum_blue <= 14'd0;
            colour_count <= 7'd0;
            mask_bits <= 14'd0;
            partial_0 <= 29'd0;
            partial_1 <= 29'd0;
            partial_2 <= 29'd0;
            partial_3 <= 29'd0;
            background_red <= 10'd0;
            background_green <= 10'd0;
            background_blue <= 10'd0;
            background_count <= 3'd0;
        end else begin
            sum_last <= mask_last;
            sum_text <= mask_text;
            sum_odd_line <= mask_odd_line;

            if (mask_first) begin
                colour_sum_red <= {5'd0, masked_red};
                colour_sum_green <= {5'd0, masked_green};
                colour_sum_blue <= {5'd0, masked_blue};
                colour_count <= {5'd0, masked_count};
            end else begin
                colour_sum_red <= colour_sum_red + {5'd0, masked_red};
                colour_sum_green <= colour_sum_green + {5'd0, masked_green};
                colour_sum_blue <= colour_sum_blue + {5'd0, masked_blue};
                colour_count <= colour_count + {5'd0, masked_count};
            end

            if (!(mask_odd_line && mask_pair == 2'd3)) begin
                mask_bits[{mask_odd_line, mask_pair, 1'b0}] <= mask_bit_0;
                mask_bits[{mask_odd_line, mask_pair, 1'b1}] <= mask_bit_1;
            end

            // The pair four reads back is the upper half of this 2x2.
            partial_0 <= {unmasked_count, unmasked_red, unmasked_green, unmasked_blue};
            partial_1 <= partial_0;
            partial_2 <= partial_1;
            partial_3 <= partial_2;
            background_red <= {1'b0, unmasked_red} + {1'b0, partial_3[26:18]};
            background_green <= {1'b0, unmasked_green} + {1'b0, partial_3[17:9]};
            background_blue <= {1'b0, unmasked_blue} + {1'b0, partial_3[8:0]};
            background_count <= {1'b0, unmasked_count} + {1'b0, partial_3[28:27]};
        end
    end

    // FOREGROUND COLOUR
    // Each text block starts the dividers as its last pair leaves this stage;
    // a block that finds them still busy waits here.
    reg  [1:0] colour_pending;       // one bit per word
    wire       colour_busy;
    wire [7:0] colour_red;
    wire [7:0] colour_green;
    wire [7:0] colour_blue;

    wire colour_end = sum_valid && sum_last && sum_text;
    wire colour_stall = colour_end && colour_pending != 2'b00;
    wire colour_start = advance && colour_end;

    mrc_round_divider u_divider (
        .clk            (clk),
        .rst_n          (rst_n),
        .start          (colour_start),
        .sum_red        (colour_sum_red),
        .sum_green      (colour_sum_green),
        .sum_blue       (colour_sum_blue),
        .count          (colour_count),
        .busy           (colour_busy),
        .quotient_red   (colour_red),
        .quotient_green (colour_green),
        .quotient_blue  (colour_blue)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            colour_pending <= 2'b00;
        else if (colour_start)
            colour_pending <= 2'b11;
        else if (colour_take)
            colour_pending <= colour_pending[0] ? {colour_pending[1], 1'b0} : 2'b00;
    end

    assign colour_valid = colour_pending != 2'b00 && !colour_busy;
    assign colour_word = colour_pending[0] ? {colour_red, colour_green} : {colour_blue, 8'h00};

    // BACKGROUND MEAN
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            mean_valid <= 1'b0;
        else if (advance)
            mean_valid <= sum_valid && sum_odd_line;
    end

    always @(posedge mean_clk or negedge rst_n) begin
        if (!rst_n) begin
            rounded_red <= 10'd0;
            rounded_green <= 10'd0;
            rounded_blue <= 10'd0;
            mean_count <= 3'd0;
        end else begin
            rounded_red <= background_red + {8'd0, background_count[2:1]};
            rounded_green <= background_green + {8'd0, background_count[2:1]};
            rounded_blue <= background_blue + {8'd0, background_count[2:1]};
            mean_count <= background_count;
        end
    end

    // Division by three is a multiply by 683 / 2048, exact for the rounded
    // sums of three pixels (at most 766).
    function [7:0] small_mean;
        input [9:0] rounded;
        input [2:0] count;
        // verilator lint_off UNUSEDSIGNAL
        reg   [18:0] third;
        // verilator lint_on UNUSEDSIGNAL
        begin
            third = {9'd0, rounded} * 19'd683;
            case (count)
                3'd1: small_mean = rounded[7:0];
                3'd2: small_mean = rounded[8:1];
                3'd3: small_mean = third[18:11];
                default: small_mean = rounded[9:2];
            endcase
        end
    endfunction

    wire hole = mean_count == 3'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            load_valid <= 1'b0;
        else if (advance)
            load_valid <= mean_valid;
        else if (load_ready)
            load_valid <= 1'b0;
    end

    always @(posedge load_clk or negedge rst_n) begin
        if (!rst_n)
            load_pixel <= 25'd0;
        else if (hole)
            load_pixel <= 25'd0;
        else
            load_pixel <= {1'b1, small_mean(rounded_red, mean_count),
                           small_mean(rounded_green, mean_count),
                           small_mean(rounded_blue, mean_count)};
    end

    // STALL
    wire load_stall = load_valid && !load_ready;

    assign stall = load_stall || mask_stall || colour_stall;

endmodule
