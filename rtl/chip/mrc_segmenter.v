// Tile reader, analyzer and former, with the layer word queue.
module mrc_segmenter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // SETTINGS
    input  wire [7:0]  cfg_range_smooth,
    input  wire [7:0]  cfg_range_text,
    input  wire [7:0]  cfg_edge_delta,
    input  wire [6:0]  cfg_edge_count,
    input  wire [5:0]  cfg_pass_count,

    // INPUT BANKS
    input  wire [1:0]  bank_full,
    output wire        bank_release,
    output wire        rd_enable,
    output wire        rd_bank,
    output wire [8:0]  rd_addr,
    input  wire [47:0] rd_pixels,

    // LAYER WORDS
    output reg         layer_valid,
    output reg  [1:0]  layer_tag,
    output reg  [15:0] layer_word,
    input  wire        layer_ready,

    // FILL LOAD
    output wire        load_valid,
    output wire [24:0] load_pixel,
    input  wire        load_ready,
    output reg  [5:0]  tile_pass_count,

    output wire        tile_taken
);

    // PIPELINE STEP
    // Every stage moves together, and holds while an output is blocked.
    wire analyzer_stall;
    wire former_stall;
    wire advance = !analyzer_stall && !former_stall;

    // READER
    wire        item_valid;
    wire [47:0] item_pixels;
    wire [9:0]  item_index;

    mrc_tile_reader u_reader (
        .clk          (clk),
        .rst_n        (rst_n),
        .bank_full    (bank_full),
        .bank_release (bank_release),
        .tile_taken   (tile_taken),
        .rd_enable    (rd_enable),
        .rd_bank      (rd_bank),
        .rd_addr      (rd_addr),
        .rd_pixels    (rd_pixels),
        .advance      (advance),
        .item_valid   (item_valid),
        .item_pixels  (item_pixels),
        .item_index   (item_index)
    );

    // TILE SETTINGS
    // The settings are copied at the edge where the reader takes a tile and
    // TILES_IN counts it. One copy also serves the partition's load port,
    // because a tile's first background pixel stalls the pipeline until the
    // partition takes it, and the reader cannot take the next tile before all
    // reads of this one have been issued.
    reg [7:0] tile_range_smooth;
    reg [7:0] tile_range_text;
    reg [7:0] tile_edge_delta;
    reg [6:0] tile_edge_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tile_range_smooth <= 8'd0;
            tile_range_text <= 8'd0;
            tile_edge_delta <= 8'd0;
            tile_edge_count <= 7'd0;
            tile_pass_count <= 6'd0;
        end else if (tile_taken) begin
            tile_range_smooth <= cfg_range_smooth;
            tile_range_text <= cfg_range_text;
            tile_edge_delta <= cfg_edge_delta;
            tile_edge_count <= cfg_edge_count;
            tile_pass_count <= cfg_pass_count;
        end
    end

    // LUMA
    wire        luma_valid;
    wire [9:0]  luma_index;
    wire [47:0] luma_pixels;
    wire [7:0]  luma_0;
    wire [7:0]  luma_1;

    mrc_luma u_luma (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .advance    (advance),
        .in_valid   (item_valid),
        .in_index   (item_index),
        .in_pixels  (item_pixels),
        .out_valid  (luma_valid),
        .out_index  (luma_index),
        .out_pixels (luma_pixels),
        .out_luma_0 (luma_0),
        .out_luma_1 (luma_1)
    );

    // ANALYZER
    wire [3:0]  lookup_block;
    wire [7:0]  lookup_threshold;
    wire        lookup_text;
    wire        map_valid;
    wire [15:0] map_word;
    wire        map_take;

    mrc_analyzer u_analyzer (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .advance          (advance),
        .stall            (analyzer_stall),
        .cfg_range_smooth (tile_range_smooth),
        .cfg_range_text   (tile_range_text),
        .cfg_edge_delta   (tile_edge_delta),
        .cfg_edge_count   (tile_edge_count),
        .in_valid         (luma_valid),
        .in_index         (luma_index),
        .in_luma_0        (luma_0),
        .in_luma_1        (luma_1),
        .lookup_block     (lookup_block),
        .lookup_threshold (lookup_threshold),
        .lookup_text      (lookup_text),
        .map_valid        (map_valid),
        .map_word         (map_word),
        .map_take         (map_take)
    );

    // FORMER
    wire        mask_valid;
    wire [15:0] mask_word;
    wire        mask_take;
    wire        colour_valid;
    wire [15:0] colour_word;
    wire        colour_take;

    mrc_former u_former (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .advance          (advance),
        .stall            (former_stall),
        .in_valid         (luma_valid),
        .in_index         (luma_index),
        .in_pixels        (luma_pixels),
        .in_luma_0        (luma_0),
        .in_luma_1        (luma_1),
        .lookup_block     (lookup_block),
        .lookup_threshold (lookup_threshold),
        .lookup_text      (lookup_text),
        .mask_valid       (mask_valid),
        .mask_word        (mask_word),
        .mask_take        (mask_take),
        .colour_valid     (colour_valid),
        .colour_word      (colour_word),
        .colour_take      (colour_take),
        .load_valid       (load_valid),
        .load_pixel       (load_pixel),
        .load_ready       (load_ready)
    );

    // LAYER OUTPUT
    // The class map goes first, so a tile's map always leads its mask and
    // foreground words.
    wire layer_free = !layer_valid || layer_ready;

    assign map_take = layer_free && map_valid;
    assign colour_take = layer_free && !map_valid && colour_valid;
    assign mask_take = layer_free && !map_valid && !colour_valid && mask_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            layer_valid <= 1'b0;
            layer_tag <= 2'd0;
            layer_word <= 16'd0;
        end else if (layer_free) begin
            layer_valid <= map_valid || colour_valid || mask_valid;
            if (map_valid) begin
                layer_tag <= 2'd0;
                layer_word <= map_word;
            end else if (colour_valid) begin
                layer_tag <= 2'd2;
                layer_word <= colour_word;
            end else if (mask_valid) begin
                layer_tag <= 2'd1;
                layer_word <= mask_word;
            end
        end
    end

endmodule
