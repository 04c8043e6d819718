// Duty-cycle correction of an input clock by delaying its rising edges.
module mrc_clock_duty (
    input  wire clk_in,
    output wire clk_out
);

    // The input pad falls later than it rises (about 0.6 ns at the slow
    // corner and 0.25 ns at the fast one), which shortens the low phase. The
    // AND of the clock and its delayed copy rises only after the delay and
    // falls at once, which restores the phases. Delay cells track the pad
    // across corners better than any fixed margin would.
    wire delayed;
    wire trimmed;

    sg13g2_dlygate4sd3_1 u_delay (
        .A (clk_in),
        .X (delayed)
    );

    sg13g2_dlygate4sd1_1 u_trim (
        .A (delayed),
        .X (trimmed)
    );

    sg13g2_and2_2 u_and (
        .A (clk_in),
        .B (trimmed),
        .X (clk_out)
    );

endmodule
