// Rounded mean (S + n/2) / n of the three colour channels, one quotient bit a cycle.
module mrc_round_divider (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [13:0] sum_red,      // at most 64 x 255
    input  wire [13:0] sum_green,
    input  wire [13:0] sum_blue,
    input  wire [6:0]  count,        // 1 to 64
    output reg         busy,
    output reg  [7:0]  quotient_red,
    output reg  [7:0]  quotient_green,
    output reg  [7:0]  quotient_blue
);

    // The dividend stays below 256 n, so eight restoring steps give the
    // whole quotient.
    reg [14:0] remainder_red;
    reg [14:0] remainder_green;
    reg [14:0] remainder_blue;
    reg [13:0] divisor;              // count shifted to the bit in work
    reg [2:0]  step;

    wire [14:0] rounding = {9'd0, count[6:1]};
    wire fits_red = remainder_red >= {1'b0, divisor};
    wire fits_green = remainder_green >= {1'b0, divisor};
    wire fits_blue = remainder_blue >= {1'b0, divisor};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            divisor <= 14'd0;
            step <= 3'd0;
        end else if (start) begin
            busy <= 1'b1;
            divisor <= {count, 7'd0};
            step <= 3'd0;
        end else if (busy) begin
            divisor <= {1'b0, divisor[13:1]};
            step <= step + 3'd1;
            if (step == 3'd7)
                busy <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remainder_red <= 15'd0;
            remainder_green <= 15'd0;
            remainder_blue <= 15'd0;
            quotient_red <= 8'd0;
            quotient_green <= 8'd0;
            quotient_blue <= 8'd0;
        end else if (start) begin
            remainder_red <= {1'b0, sum_red} + rounding;
            remainder_green <= {1'b0, sum_green} + rounding;
            remainder_blue <= {1'b0, sum_blue} + rounding;
            quotient_red <= 8'd0;
            quotient_green <= 8'd0;
            quotient_blue <= 8'd0;
        end else if (busy) begin
            if (fits_red)
                remainder_red <= remainder_red - {1'b0, divisor};
            if (fits_green)
                remainder_green <= remainder_green - {1'b0, divisor};
            if (fits_blue)
                remainder_blue <= remainder_blue - {1'b0, divisor};
            quotient_red <= {quotient_red[6:0], fits_red};
            quotient_green <= {quotient_green[6:0], fits_green};
            quotient_blue <= {quotient_blue[6:0], fits_blue};
        end
    end

endmodule
