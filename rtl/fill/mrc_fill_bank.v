// One fill bank: two 64x64 SRAMs as a 128-bit word, with its pin registers.
module mrc_fill_bank (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        role_load,
    input  wire        role_source,
    input  wire        role_destination,
    input  wire        role_unload,
    input  wire        load_write,
    input  wire [5:0]  load_addr,
    input  wire [3:0]  load_mask,           // one bit per slot
    input  wire [24:0] load_pixel,
    input  wire        fill_read,
    input  wire [5:0]  fill_read_addr,
    input  wire        fill_write,
    input  wire [5:0]  fill_write_addr,
    input  wire [3:0]  fill_write_mask,
    input  wire [99:0] fill_write_data,
    input  wire        unload_read,
    input  wire [5:0]  unload_addr,
    output reg  [99:0] read_data
);

    // ACCESS SELECT
    wire write_next = (role_load & load_write) | (role_destination & fill_write);
    wire read_next = (role_source & fill_read) | (role_unload & unload_read);

    reg [5:0] addr_next;

    always @(*) begin
        if (role_load)
            addr_next = load_addr;
        else if (role_destination)
            addr_next = fill_write_addr;
        else if (role_source)
            addr_next = fill_read_addr;
        else
            addr_next = unload_addr;
    end

    wire [99:0] wdata_next = role_destination ? fill_write_data : {4{load_pixel}};
    wire [3:0] mask_next = role_destination ? fill_write_mask : load_mask;

    // PIN REGISTERS
    reg        enable_q;
    reg        write_q;
    reg        read_q;
    reg [5:0]  addr_q;
    reg [99:0] wdata_q;
    reg [3:0]  mask_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q <= 1'b0;
            write_q <= 1'b0;
            read_q <= 1'b0;
            addr_q <= 6'd0;
            wdata_q <= 100'd0;
            mask_q <= 4'd0;
        end else begin
            enable_q <= write_next | read_next;
            write_q <= write_next;
            read_q <= read_next;
            addr_q <= addr_next;
            wdata_q <= wdata_next;
            mask_q <= mask_next;
        end
    end

    // MACROS
    wire [63:0] wdata_lo = {7'd0, wdata_q[49:25], 7'd0, wdata_q[24:0]};
    wire [63:0] wdata_hi = {7'd0, wdata_q[99:75], 7'd0, wdata_q[74:50]};
    wire [63:0] wmask_lo = {{32{mask_q[1]}}, {32{mask_q[0]}}};
    wire [63:0] wmask_hi = {{32{mask_q[3]}}, {32{mask_q[2]}}};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] rdata_lo;                   // spare bits of the slots are not read
    wire [63:0] rdata_hi;
    /* verilator lint_on UNUSEDSIGNAL */

    mrc_sram_1p64x64 u_lo (
        .clk    (clk),
        .enable (enable_q),
        .write  (write_q),
        .read   (read_q),
        .addr   (addr_q),
        .wdata  (wdata_lo),
        .wmask  (wmask_lo),
        .rdata  (rdata_lo)
    );

    mrc_sram_1p64x64 u_hi (
        .clk    (clk),
        .enable (enable_q),
        .write  (write_q),
        .read   (read_q),
        .addr   (addr_q),
        .wdata  (wdata_hi),
        .wmask  (wmask_hi),
        .rdata  (rdata_hi)
    );

    // READ REGISTER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_data <= 100'd0;
        else
            read_data <= {rdata_hi[56:32], rdata_hi[24:0], rdata_lo[56:32], rdata_lo[24:0]};
    end

endmodule
