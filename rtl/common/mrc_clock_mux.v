// Clock select between a functional clock and the scan clock.
module mrc_clock_mux (
    input  wire func_clk,
    input  wire scan_clk,
    input  wire test_mode,
    output wire clk
);

    sg13g2_mux2_2 u_cell (
        .A0 (func_clk),
        .A1 (scan_clk),
        .S  (test_mode),
        .X  (clk)
    );

endmodule
