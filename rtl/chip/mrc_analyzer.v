// Block analysis of the first pass: luma range, edge count, threshold and class.
module mrc_analyzer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         advance,
    output wire         stall,

    // THRESHOLDS, HELD FOR THE TILE
    input  wire [7:0]   cfg_range_smooth,
    input  wire [7:0]   cfg_range_text,
    input  wire [7:0]   cfg_edge_delta,
    input  wire [6:0]   cfg_edge_count,

    // LUMA STAGE
    input  wire         in_valid,
    input  wire [9:0]   in_index,
    input  wire [7:0]   in_luma_0,
    input  wire [7:0]   in_luma_1,

    // BLOCK TABLE
    input  wire [3:0]   lookup_block,
    output wire [7:0]   lookup_threshold,
    output wire         lookup_text,

    // CLASS MAP
    output wire         map_valid,
    output wire [15:0]  map_word,
    input  wire         map_take
);

    // STAGE REGISTERS
    reg        edge_valid;
    reg        edge_first;
    reg        edge_last;
    reg [3:0]  edge_block;
    reg [7:0]  pair_min;
    reg [7:0]  pair_max;
    reg [2:0]  pair_edges;
    reg [15:0] above_0;              // luma pairs of the last four reads
    reg [15:0] above_1;
    reg [15:0] above_2;
    reg [15:0] above_3;

    reg        sum_valid;
    reg        sum_last;
    reg [3:0]  sum_block;
    reg [7:0]  block_min;
    reg [7:0]  block_max;
    reg [6:0]  block_edges;

    // CLOCK GATES
    wire analyze = in_valid && !in_index[9];
    wire edge_enable = advance && analyze;
    wire sum_enable = advance && edge_valid;
    wire edge_clk;
    wire sum_clk;

    mrc_clock_gate u_edge_gate (
        .clk       (clk),
        .enable    (edge_enable),
        .scan_en   (scan_en),
        .gated_clk (edge_clk)
    );

    mrc_clock_gate u_sum_gate (
        .clk       (clk),
        .enable    (sum_enable),
        .scan_en   (scan_en),
        .gated_clk (sum_clk)
    );

    // EDGES AND PAIR RANGE
    // A pair differs when either luma exceeds the other by more than the delta.
    function apart;
        input [7:0] first;
        input [7:0] second;
        input [7:0] delta;
        begin
            apart = {1'b0, first} > {1'b0, second} + {1'b0, delta} ||
                    {1'b0, second} > {1'b0, first} + {1'b0, delta};
        end
    endfunction

    wire       in_first = in_index[4:0] == 5'd0;
    wire       in_left = in_index[1:0] != 2'd0;
    wire       in_below = in_index[4:2] != 3'd0;

    wire inside_edge = apart(in_luma_0, in_luma_1, cfg_edge_delta);
    wire left_edge = in_left && apart(in_luma_0, above_0[15:8], cfg_edge_delta);
    wire upper_edge_0 = in_below && apart(in_luma_0, above_3[7:0], cfg_edge_delta);
    wire upper_edge_1 = in_below && apart(in_luma_1, above_3[15:8], cfg_edge_delta);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            edge_valid <= 1'b0;
        else if (advance)
            edge_valid <= analyze;
    end

    always @(posedge edge_clk or negedge rst_n) begin
        if (!rst_n) begin
            edge_first <= 1'b0;
            edge_last <= 1'b0;
            edge_block <= 4'd0;
            pair_min <= 8'd0;
            pair_max <= 8'd0;
            pair_edges <= 3'd0;
            above_0 <= 16'd0;
            above_1 <= 16'd0;
            above_2 <= 16'd0;
            above_3 <= 16'd0;
        end else begin
            edge_first <= in_first;
            edge_last <= in_index[4:0] == 5'd31;
            edge_block <= in_index[8:5];
            pair_min <= in_luma_0 < in_luma_1 ? in_luma_0 : in_luma_1;
            pair_max <= in_luma_0 < in_luma_1 ? in_luma_1 : in_luma_0;
            pair_edges <= {2'b00, inside_edge} + {2'b00, left_edge} +
                          {2'b00, upper_edge_0} + {2'b00, upper_edge_1};
            above_0 <= {in_luma_1, in_luma_0};
            above_1 <= above_0;
            above_2 <= above_1;
            above_3 <= above_2;
        end
    end

    // BLOCK ACCUMULATION
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sum_valid <= 1'b0;
        else if (advance)
            sum_valid <= edge_valid;
    end

    always @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_last <= 1'b0;
            sum_block <= 4'd0;
            block_min <= 8'd0;
            block_max <= 8'd0;
            block_edges <= 7'd0;
        end else begin
            sum_last <= edge_last;
            sum_block <= edge_block;
            if (edge_first) begin
                block_min <= pair_min;
                block_max <= pair_max;
                block_edges <= {4'd0, pair_edges};
            end else begin
                block_min <= pair_min < block_min ? pair_min : block_min;
                block_max <= pair_max > block_max ? pair_max : block_max;
                block_edges <= block_edges + {4'd0, pair_edges};
            end
        end
    end

    // CLASS AND THRESHOLD
    wire [7:0] block_range = block_max - block_min;
    // (min + max + 1) >> 1, added from the halves to stay within eight bits
    wire [7:0] threshold = {1'b0, block_min[7:1]} + {1'b0, block_max[7:1]} +
                           {7'd0, block_min[0] | block_max[0]};
    wire       smooth = block_range < cfg_range_smooth;
    wire       text = !smooth && block_range >= cfg_range_text && block_edges >= cfg_edge_count;
    wire [1:0] block_class = smooth ? 2'd0 : text ? 2'd1 : 2'd2;
    wire       block_done = advance && sum_valid && sum_last;

    // The next tile's first pass rewrites an entry only about 480 reads after
    // this tile's second pass has used it, since both passes run in order
    // through one pipeline.
    reg [31:0]  class_table;
    reg [127:0] threshold_table;
    integer     entry;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            class_table <= 32'd0;
            threshold_table <= 128'd0;
        end else if (block_done) begin
            for (entry = 0; entry < 16; entry = entry + 1) begin
                if (sum_block == entry) begin
                    class_table[2 * entry +: 2] <= block_class;
                    threshold_table[8 * entry +: 8] <= threshold;
                end
            end
        end
    end

    assign lookup_threshold = threshold_table[8 * lookup_block +: 8];
    assign lookup_text = class_table[2 * lookup_block] && !class_table[2 * lookup_block + 1];

    // CLASS MAP WORDS
    // The map is copied out of the table, which the next tile starts to
    // rewrite while the map may still wait for the layer port. A new map
    // waits in the last block of its pass while the previous one is queued.
    reg [1:0]  map_pending;          // one bit per word
    reg [31:0] map_words;

    wire map_ready = block_done && sum_block == 4'd15;

    assign stall = sum_valid && sum_last && sum_block == 4'd15 && map_pending != 2'b00;
    assign map_valid = map_pending != 2'b00;
    assign map_word = map_pending[0] ? map_words[15:0] : map_words[31:16];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            map_pending <= 2'b00;
            map_words <= 32'd0;
        end else if (map_ready) begin
            map_pending <= 2'b11;
            map_words <= {block_class, class_table[29:0]};
        end else if (map_take) begin
            map_pending <= map_pending[0] ? {map_pending[1], 1'b0} : 2'b00;
        end
    end

endmodule
