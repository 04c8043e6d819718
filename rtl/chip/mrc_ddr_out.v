// One DDR output line from kit cells, shared in form by data and clock lines.
module mrc_ddr_out #(
    parameter DELAY_CELLS = 6
) (
    input  wire io_clk,
    input  wire rst_n,
    input  wire rise_bit,              // shown while io_clk is high
    input  wire fall_bit,              // shown while io_clk is low
    output wire line
);

    // LAUNCH FLOPS
    // Each flop changes only while the multiplexer shows the other one, so
    // the line does not glitch between the halves.
    wire inverted_clk;
    wire rise_q;
    wire fall_q;

    sg13g2_inv_2 u_clock_inverter (
        .A (io_clk),
        .Y (inverted_clk)
    );

    sg13g2_dfrbpq_1 u_rise_flop (
        .CLK     (inverted_clk),
        .D       (rise_bit),
        .RESET_B (rst_n),
        .Q       (rise_q)
    );

    sg13g2_dfrbpq_1 u_fall_flop (
        .CLK     (io_clk),
        .D       (fall_bit),
        .RESET_B (rst_n),
        .Q       (fall_q)
    );

    // DDR MULTIPLEXER
    wire [DELAY_CELLS:0] chain;

    sg13g2_mux2_2 u_mux (
        .A0 (fall_q),
        .A1 (rise_q),
        .S  (io_clk),
        .X  (chain[0])
    );

    // DELAY CHAIN
    // The data lines are delayed against the forwarded clock line, which has
    // no cells here, to place data changes inside the receiver's window.
    genvar stage;
    generate
        for (stage = 0; stage < DELAY_CELLS; stage = stage + 1) begin : delay
            sg13g2_dlygate4sd3_1 u_cell (
                .A (chain[stage]),
                .X (chain[stage + 1])
            );
        end
    endgenerate

    // FALL STRETCH
    // The output pad rises slower than it falls, so every line, the clock
    // line included, holds back its falling edges. The OR of the line and a
    // delayed copy passes a rise at once and a fall after the delay cell. A
    // line changes at most once in 10 ns, far longer than the delay, so no
    // change is lost.
    wire delayed;

    sg13g2_dlygate4sd2_1 u_fall_delay (
        .A (chain[DELAY_CELLS]),
        .X (delayed)
    );

    sg13g2_or2_2 u_fall_or (
        .A (chain[DELAY_CELLS]),
        .B (delayed),
        .X (line)
    );

endmodule
