// Clock gate and latch cells, which the Liberty reader leaves out or models too loosely.
`timescale 1ns / 1ps

// CLOCK GATE
// The enable is held by a latch that is open while CLK is low.
module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable_latched;

    always @(CLK or GATE or SCE)
        if (!CLK)
            enable_latched <= GATE | SCE;

    assign GCLK = CLK & enable_latched;

endmodule

// LATCH
// Transparent while GATE_N is low, cleared while RESET_B is low.
module sg13g2_dllrq_1 (
    input  wire D,
    input  wire GATE_N,
    input  wire RESET_B,
    output reg  Q
);

    always @(D or GATE_N or RESET_B)
        if (!RESET_B)
            Q <= 1'b0;
        else if (!GATE_N)
            Q <= D;

endmodule
