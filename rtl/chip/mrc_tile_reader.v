// Reads each input bank tile in two passes and buffers the returned pixel pairs.
module mrc_tile_reader (
    input  wire        clk,
    input  wire        rst_n,

    // INPUT BANKS
    input  wire [1:0]  bank_full,
    output reg         bank_release,
    output reg         tile_taken,
    output reg         rd_enable,
    output reg         rd_bank,
    output reg  [8:0]  rd_addr,
    input  wire [47:0] rd_pixels,

    // PIPELINE
    input  wire        advance,
    output wire        item_valid,
    output wire [47:0] item_pixels,
    output reg  [9:0]  item_index    // {pass, block, line, pair} of the buffer head
);

    // ISSUE
    reg       reading;
    reg       finishing;
    reg [9:0] issue_index;
    reg [2:0] outstanding;           // reads issued and not yet popped

    wire pop = advance && item_valid;
    wire issue = reading && (outstanding != 3'd4 || pop);
    wire issue_last = issue && issue_index == 10'd1023;
    wire start = !reading && !finishing && !bank_release && bank_full[rd_bank];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
            finishing <= 1'b0;
            issue_index <= 10'd0;
            tile_taken <= 1'b0;
            bank_release <= 1'b0;
            rd_bank <= 1'b0;
            rd_enable <= 1'b0;
            rd_addr <= 9'd0;
        end else begin
            tile_taken <= start;
            if (start)
                reading <= 1'b1;
            else if (issue_last)
                reading <= 1'b0;

            // The bank is released one cycle after its last read, so the
            // macro has sampled that address before the I/O side can write.
            finishing <= issue_last;
            bank_release <= finishing;
            if (bank_release)
                rd_bank <= !rd_bank;

            // Pixel (r, c) sits at address 32 r + c / 2, so the address is
            // {block row, line, block column, pair}.
            rd_enable <= issue;
            if (issue) begin
                rd_addr <= {issue_index[8], issue_index[4:2], issue_index[7:5], issue_index[1:0]};
                issue_index <= issue_index + 10'd1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            outstanding <= 3'd0;
        else if (issue && !pop)
            outstanding <= outstanding + 3'd1;
        else if (pop && !issue)
            outstanding <= outstanding - 3'd1;
    end

    // RETURN BUFFER
    // Four entries cover the two cycles of read latency plus the cycle in
    // the buffer, so reads continue at full rate while nothing stalls. The
    // entries shift towards entry 0, which feeds the luma stage with no
    // multiplexer in front of it.
    reg        arrive_1;
    reg        arrive_2;
    reg [47:0] entry_0;
    reg [47:0] entry_1;
    reg [47:0] entry_2;
    reg [47:0] entry_3;
    reg [2:0]  held;

    wire [2:0] slot = pop ? held - 3'd1 : held;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrive_1 <= 1'b0;
            arrive_2 <= 1'b0;
        end else begin
            arrive_1 <= rd_enable;
            arrive_2 <= arrive_1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_0 <= 48'd0;
            entry_1 <= 48'd0;
            entry_2 <= 48'd0;
            entry_3 <= 48'd0;
        end else begin
            if (arrive_2 && slot == 3'd0)
                entry_0 <= rd_pixels;
            else if (pop)
                entry_0 <= entry_1;

            if (arrive_2 && slot == 3'd1)
                entry_1 <= rd_pixels;
            else if (pop)
                entry_1 <= entry_2;

            if (arrive_2 && slot == 3'd2)
                entry_2 <= rd_pixels;
            else if (pop)
                entry_2 <= entry_3;

            if (arrive_2 && slot == 3'd3)
                entry_3 <= rd_pixels;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held <= 3'd0;
            item_index <= 10'd0;
        end else begin
            if (pop)
                item_index <= item_index + 10'd1;
            if (arrive_2 && !pop)
                held <= held + 3'd1;
            else if (pop && !arrive_2)
                held <= held - 3'd1;
        end
    end

    assign item_valid = held != 3'd0;
    assign item_pixels = entry_0;

endmodule
