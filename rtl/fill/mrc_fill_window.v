// 3x3 window of the fill lanes, built from three column registers and the read register.
module mrc_fill_window #(
    parameter LANES = 4
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire [99:0]           read_data,     // one word, four slots of {valid, R, G, B}
    input  wire                  shift,
    input  wire                  half,
    input  wire                  bypass,
    input  wire [1:0]            position,
    input  wire                  first,
    input  wire                  last,
    output reg  [LANES*225-1:0]  neighbourhood  // nine pixels a lane, row by row from the top left
);

    localparam POSITIONS = 8 / LANES;

    reg [199:0] left_column;
    reg [199:0] centre_column;
    reg [199:0] right_column;

    // RIGHT COLUMN WITH BYPASS
    // The word in the read register is used in the same cycle, before it reaches the
    // right column register, to keep the loop at its length.
    reg [199:0] right_window;

    integer line;

    always @(*) begin
        for (line = 0; line < 8; line = line + 1) begin
            if (bypass && ((line / 4) == (half ? 1 : 0)))
                right_window[line*25 +: 25] = read_data[(line % 4)*25 +: 25];
            else
                right_window[line*25 +: 25] = right_column[line*25 +: 25];
        end
    end

    // TILE EDGES
    // In the last column the centre comes from the right window, which holds fresh
    // reads of column 31, and the neighbours outside the tile are holes.
    reg [199:0] west;
    reg [199:0] middle;
    reg [199:0] east;

    integer edge_line;

    always @(*) begin
        west = left_column;
        middle = last ? right_window : centre_column;
        east = right_window;
        for (edge_line = 0; edge_line < 8; edge_line = edge_line + 1) begin
            if (first)
                west[edge_line*25 + 24] = 1'b0;
            if (last)
                east[edge_line*25 + 24] = 1'b0;
        end
    end

    // LINE SELECT
    integer lane;
    integer row;
    integer step;
    integer source_line;

    always @(*) begin
        neighbourhood = {LANES*225{1'b0}};
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            for (row = 0; row < 3; row = row + 1) begin
                for (step = 0; step < POSITIONS; step = step + 1) begin
                    source_line = LANES * step + lane + row - 1;
                    if (position == step[1:0] && source_line >= 0 && source_line < 8) begin
                        neighbourhood[lane*225 + row*75 +: 25] = west[source_line*25 +: 25];
                        neighbourhood[lane*225 + row*75 + 25 +: 25] = middle[source_line*25 +: 25];
                        neighbourhood[lane*225 + row*75 + 50 +: 25] = east[source_line*25 +: 25];
                    end
                end
            end
        end
    end

    // COLUMN REGISTERS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            left_column <= 200'd0;
            centre_column <= 200'd0;
            right_column <= 200'd0;
        end else begin
            if (half)
                right_column[199:100] <= read_data;
            else
                right_column[99:0] <= read_data;
            if (shift) begin
                left_column <= centre_column;
                centre_column <= right_window;
            end
        end
    end

endmodule
