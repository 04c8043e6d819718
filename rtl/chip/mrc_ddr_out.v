// One DDR output line from kit cells, for a data line or the forwarded clock.
module mrc_ddr_out #(
    parameter DELAY_CELLS = 6,
    parameter CLOCK_LINE  = 0          // 1: the line follows the select of a multiplexer
) (
    input  wire io_clk,
    input  wire rst_n,
    input  wire rise_bit,              // shown while io_clk is high
    input  wire fall_bit,              // shown while io_clk is low
    output wire line
);

    // LAUNCH FLOPS
    wire inverted_clk;
    wire rise_next;
    wire fall_next;
    wire rise_q;
    wire fall_q;
    /* verilator lint_off UNUSEDSIGNAL */
    wire rise_q_n;                     // open on the clock line
    wire fall_q_n;
    /* verilator lint_on UNUSEDSIGNAL */

    sg13g2_inv_2 u_clock_inverter (
        .A (io_clk),
        .Y (inverted_clk)
    );

    sg13g2_dfrbp_1 u_rise_flop (
        .CLK     (io_clk),
        .D       (rise_next),
        .RESET_B (rst_n),
        .Q       (rise_q),
        .Q_N     (rise_q_n)
    );

    sg13g2_dfrbp_1 u_fall_flop (
        .CLK     (inverted_clk),
        .D       (fall_next),
        .RESET_B (rst_n),
        .Q       (fall_q),
        .Q_N     (fall_q_n)
    );

    wire [DELAY_CELLS:0] chain;

    generate
        if (CLOCK_LINE) begin : select
            // The line follows io_clk through the multiplexer select, and the
            // flops only hold it low in reset. Each flop changes only while
            // the multiplexer shows the other one, so the rising-edge flop
            // holds the bit of the low phase.
            assign rise_next = fall_bit;
            assign fall_next = rise_bit;

            sg13g2_mux2_2 u_mux (
                .A0 (rise_q),
                .A1 (fall_q),
                .S  (io_clk),
                .X  (chain[0])
            );
        end else begin : launch
            // The line is the XOR of the two flops, and each edge changes one
            // of them, so the pin changes at a flop output and the timer
            // credits the clock path that it shares with the forwarded clock.
            // The rising-edge flop takes the bit for the high phase at the
            // rising edge, and the falling-edge flop takes the bit for the low
            // phase, held from the same rising edge. Q_N drives the XOR alone,
            // so that the scan chain on Q does not load the launch.
            wire fall_held;

            sg13g2_dfrbpq_1 u_hold_flop (
                .CLK     (io_clk),
                .D       (fall_bit),
                .RESET_B (rst_n),
                .Q       (fall_held)
            );

            sg13g2_xor2_1 u_rise_next (
                .A (rise_bit),
                .B (fall_q),
                .X (rise_next)
            );

            sg13g2_xor2_1 u_fall_next (
                .A (fall_held),
                .B (rise_q),
                .X (fall_next)
            );

            sg13g2_xor2_1 u_xor (
                .A (rise_q_n),
                .B (fall_q_n),
                .X (chain[0])
            );
        end
    endgenerate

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
