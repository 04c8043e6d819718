// Reset synchronizer with a soft clear and a test-mode bypass.
module mrc_reset_sync (
    input  wire clk,
    input  wire rst_n,               // reset pad
    input  wire clear,               // soft reset, from a flop
    input  wire test_mode,
    input  wire run,                 // the domain may leave reset
    output wire rst_out_n
);

    // CLEAR
    // The soft clear is blocked in test mode, so a scan pattern that loads a
    // one into its source flop cannot clear the chain in mid-shift.
    wire clear_n = rst_n & ~(clear & ~test_mode);

    // RELEASE
    wire synced_n;

    mrc_sync #(
        .RESET_VALUE (1'b0)
    ) u_sync (
        .clk   (clk),
        .rst_n (clear_n),
        .d     (run),
        .q     (synced_n)
    );

    // TEST BYPASS
    assign rst_out_n = test_mode ? rst_n : synced_n;

endmodule
