// Ping-pong input banks: two banks of two 512x32 SRAMs with read registers.
module mrc_input_banks (
    input  wire        io_clk,
    input  wire        core_clk,
    input  wire        core_rst_n,

    // WRITE SIDE (io_clk)
    input  wire [3:0]  write_enable,   // {bank 1 odd, bank 1 even, bank 0 odd, bank 0 even}
    input  wire [8:0]  write_addr,
    input  wire [23:0] write_data,

    // READ SIDE (core_clk)
    input  wire        rd_enable,
    input  wire        rd_bank,
    input  wire [8:0]  rd_addr,
    output wire [47:0] rd_pixels       // {odd pixel, even pixel}
);

    // SRAMS
    // Both banks are read on every access, so the macro enables come straight
    // from the reader's flop. The bank is chosen after the read registers.
    wire [31:0] write_word = {8'd0, write_data};
    wire [31:0] bank0_even_data;
    wire [31:0] bank0_odd_data;
    wire [31:0] bank1_even_data;
    wire [31:0] bank1_odd_data;

    mrc_sram_2p512x32 u_bank0_even (
        .write_clk    (io_clk),
        .write_enable (write_enable[0]),
        .write_addr   (write_addr),
        .write_data   (write_word),
        .read_clk     (core_clk),
        .read_enable  (rd_enable),
        .read_addr    (rd_addr),
        .read_data    (bank0_even_data)
    );

    mrc_sram_2p512x32 u_bank0_odd (
        .write_clk    (io_clk),
        .write_enable (write_enable[1]),
        .write_addr   (write_addr),
        .write_data   (write_word),
        .read_clk     (core_clk),
        .read_enable  (rd_enable),
        .read_addr    (rd_addr),
        .read_data    (bank0_odd_data)
    );

    mrc_sram_2p512x32 u_bank1_even (
        .write_clk    (io_clk),
        .write_enable (write_enable[2]),
        .write_addr   (write_addr),
        .write_data   (write_word),
        .read_clk     (core_clk),
        .read_enable  (rd_enable),
        .read_addr    (rd_addr),
        .read_data    (bank1_even_data)
    );

    mrc_sram_2p512x32 u_bank1_odd (
        .write_clk    (io_clk),
        .write_enable (write_enable[3]),
        .write_addr   (write_addr),
        .write_data   (write_word),
        .read_clk     (core_clk),
        .read_enable  (rd_enable),
        .read_addr    (rd_addr),
        .read_data    (bank1_odd_data)
    );

    // READ REGISTERS
    reg [23:0] bank0_even_q;
    reg [23:0] bank0_odd_q;
    reg [23:0] bank1_even_q;
    reg [23:0] bank1_odd_q;
    reg        bank_issued;            // rd_bank one cycle after the request
    reg        bank_returned;          // rd_bank aligned with the read registers

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            bank0_even_q <= 24'd0;
            bank0_odd_q <= 24'd0;
            bank1_even_q <= 24'd0;
            bank1_odd_q <= 24'd0;
            bank_issued <= 1'b0;
            bank_returned <= 1'b0;
        end else begin
            bank0_even_q <= bank0_even_data[23:0];
            bank0_odd_q <= bank0_odd_data[23:0];
            bank1_even_q <= bank1_even_data[23:0];
            bank1_odd_q <= bank1_odd_data[23:0];
            bank_issued <= rd_bank;
            bank_returned <= bank_issued;
        end
    end

    // BANK SELECT
    assign rd_pixels = bank_returned ? {bank1_odd_q, bank1_even_q} : {bank0_odd_q, bank0_even_q};

endmodule
