// One fill lane: masked sum of the eight neighbours and rounded mean by reciprocal multiply.
module mrc_fill_lane (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [224:0] neighbourhood,      // nine pixels of {valid, R, G, B}, centre at 4
    output wire [24:0]  result
);

    // NEIGHBOURS
    wire [199:0] ring = {neighbourhood[224:125], neighbourhood[99:0]};
    wire [24:0]  centre = neighbourhood[124:100];
    wire [7:0]   valid;

    genvar neighbour;

    generate
        for (neighbour = 0; neighbour < 8; neighbour = neighbour + 1) begin : g_valid
            assign valid[neighbour] = ring[neighbour*25 + 24];
        end
    endgenerate

    wire [3:0] count = {3'd0, valid[0]} + {3'd0, valid[1]} + {3'd0, valid[2]} + {3'd0, valid[3]}
                     + {3'd0, valid[4]} + {3'd0, valid[5]} + {3'd0, valid[6]} + {3'd0, valid[7]};

    // RECIPROCAL
    // M = ceil(2^14 / n) gives the exact quotient for every rounded sum up to
    // 8 x 255 + 4. The multiply is radix 4, so 3M is kept beside M.
    reg [3:0]  count_a;
    reg [14:0] reciprocal;
    reg [15:0] reciprocal3;

    always @(*) begin
        case (count_a)
            4'd1: begin
                reciprocal = 15'd16384;
                reciprocal3 = 16'd49152;
            end
            4'd2: begin
                reciprocal = 15'd8192;
                reciprocal3 = 16'd24576;
            end
            4'd3: begin
                reciprocal = 15'd5462;
                reciprocal3 = 16'd16386;
            end
            4'd4: begin
                reciprocal = 15'd4096;
                reciprocal3 = 16'd12288;
            end
            4'd5: begin
                reciprocal = 15'd3277;
                reciprocal3 = 16'd9831;
            end
            4'd6: begin
                reciprocal = 15'd2731;
                reciprocal3 = 16'd8193;
            end
            4'd7: begin
                reciprocal = 15'd2341;
                reciprocal3 = 16'd7023;
            end
            4'd8: begin
                reciprocal = 15'd2048;
                reciprocal3 = 16'd6144;
            end
            default: begin
                reciprocal = 15'd0;
                reciprocal3 = 16'd0;
            end
        endcase
    end

    // SHARED STAGE REGISTERS
    reg [24:0] centre_a;
    reg [24:0] centre_b;
    reg [14:0] reciprocal_b;
    reg [15:0] reciprocal3_b;
    reg        filled_b;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_a <= 4'd0;
            centre_a <= 25'd0;
            centre_b <= 25'd0;
            reciprocal_b <= 15'd0;
            reciprocal3_b <= 16'd0;
            filled_b <= 1'b0;
        end else begin
            count_a <= count;
            centre_a <= centre;
            centre_b <= centre_a;
            reciprocal_b <= reciprocal;
            reciprocal3_b <= reciprocal3;
            filled_b <= (count_a != 4'd0);
        end
    end

    // CHANNELS
    wire [23:0] mean;

    genvar channel;

    generate
        for (channel = 0; channel < 3; channel = channel + 1) begin : g_channel
            wire [63:0] masked;

            for (neighbour = 0; neighbour < 8; neighbour = neighbour + 1) begin : g_mask
                assign masked[neighbour*8 +: 8] = valid[neighbour] ? ring[neighbour*25 + channel*8 +: 8] : 8'd0;
            end

            // First adder level, then the rest of the tree with the rounding term.
            reg [8:0]  pair0;
            reg [8:0]  pair1;
            reg [8:0]  pair2;
            reg [8:0]  pair3;
            reg [10:0] sum;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    pair0 <= 9'd0;
                    pair1 <= 9'd0;
                    pair2 <= 9'd0;
                    pair3 <= 9'd0;
                    sum <= 11'd0;
                end else begin
                    pair0 <= {1'b0, masked[7:0]} + {1'b0, masked[15:8]};
                    pair1 <= {1'b0, masked[23:16]} + {1'b0, masked[31:24]};
                    pair2 <= {1'b0, masked[39:32]} + {1'b0, masked[47:40]};
                    pair3 <= {1'b0, masked[55:48]} + {1'b0, masked[63:56]};
                    sum <= ({2'd0, pair0} + {2'd0, pair1}) + ({2'd0, pair2} + {2'd0, pair3}) + {8'd0, count_a[3:1]};
                end
            end

            // Radix-4 reciprocal multiply: six rows picked from 0, M, 2M and 3M.
            wire [11:0] digits = {1'b0, sum};
            wire [16:0] row [0:5];

            genvar digit;

            for (digit = 0; digit < 6; digit = digit + 1) begin : g_row
                assign row[digit] = (digits[2*digit +: 2] == 2'd0) ? 17'd0
                                  : (digits[2*digit +: 2] == 2'd1) ? {2'd0, reciprocal_b}
                                  : (digits[2*digit +: 2] == 2'd2) ? {1'b0, reciprocal_b, 1'b0}
                                  : {1'b0, reciprocal3_b};
            end

            /* verilator lint_off UNUSEDSIGNAL */
            wire [21:0] product = {5'd0, row[0]} + {3'd0, row[1], 2'd0} + {1'b0, row[2], 4'd0}
                                + {row[3][15:0], 6'd0} + {row[4][13:0], 8'd0} + {row[5][11:0], 10'd0};  // bits 13:0 are the fraction
            /* verilator lint_on UNUSEDSIGNAL */

            assign mean[channel*8 +: 8] = product[21:14];
        end
    endgenerate

    assign result = centre_b[24] ? centre_b : {filled_b, mean};

endmodule
