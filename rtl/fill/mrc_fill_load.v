// Load port: takes background pixels in block order and writes them into the load bank.
module mrc_fill_load (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        load_valid,
    output reg         load_ready,
    input  wire [24:0] load_pixel,
    output wire        first,               // first pixel of a tile is taken
    output wire        request,             // no bank open for the next pixel
    input  wire        grant,
    output reg         write,
    output reg  [5:0]  addr,
    output reg  [3:0]  mask,
    output reg  [24:0] pixel,
    output wire        done                 // last write of the tile is issued
);

    reg [7:0] count;
    reg       last;

    wire take = load_valid & load_ready;

    assign first = take & (count == 8'd0);
    assign request = ~load_ready;
    assign done = write & last;

    // PORT
    // load_ready is also the open flag of the load bank.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_ready <= 1'b0;
            count <= 8'd0;
        end else begin
            if (take) begin
                count <= count + 8'd1;
                if (count == 8'd255)
                    load_ready <= 1'b0;
            end else if (grant) begin
                load_ready <= 1'b1;
            end
        end
    end

    // WRITE REGISTER
    // Pixel i of block b goes to line 4(b / 8) + y and column 4(b mod 8) + x, so the
    // word is {b[2:0], x, b[3]} and the slot is y.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write <= 1'b0;
            addr <= 6'd0;
            mask <= 4'd0;
            pixel <= 25'd0;
            last <= 1'b0;
        end else begin
            write <= take;
            addr <= {count[6:4], count[1:0], count[7]};
            mask <= 4'b0001 << count[3:2];
            pixel <= load_pixel;
            last <= (count == 8'd255);
        end
    end

endmodule
