// Input bank ownership between the io and core domains, by toggles.
module mrc_bank_handshake (
    // IO SIDE
    input  wire       io_clk,
    input  wire       io_rst_n,
    input  wire       io_tile_written,   // pulse, bank io_bank holds a complete tile
    input  wire       io_bank,
    output wire [1:0] io_bank_free,

    // CORE SIDE
    input  wire       core_clk,
    input  wire       core_rst_n,
    output wire [1:0] core_bank_full,
    input  wire       core_release,      // pulse, bank core_bank has been read
    input  wire       core_bank
);

    // TOGGLES
    reg  [1:0] written;                  // io_clk
    reg  [1:0] released;                 // core_clk
    wire [1:0] written_seen;             // core_clk
    wire [1:0] released_seen;            // io_clk

    always @(posedge io_clk or negedge io_rst_n) begin
        if (!io_rst_n)
            written <= 2'b00;
        else if (io_tile_written)
            written[io_bank] <= ~written[io_bank];
    end

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n)
            released <= 2'b00;
        else if (core_release)
            released[core_bank] <= ~released[core_bank];
    end

    // SYNCHRONIZERS
    genvar bank;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : crossing
            mrc_sync u_written_sync (
                .clk   (core_clk),
                .rst_n (core_rst_n),
                .d     (written[bank]),
                .q     (written_seen[bank])
            );

            mrc_sync u_released_sync (
                .clk   (io_clk),
                .rst_n (io_rst_n),
                .d     (released[bank]),
                .q     (released_seen[bank])
            );
        end
    endgenerate

    // BANK STATE
    assign core_bank_full = written_seen ^ released;
    assign io_bank_free = ~(written ^ released_seen);

endmodule
