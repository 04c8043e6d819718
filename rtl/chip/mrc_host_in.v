// Host input port: DDR capture, tile framing and input bank writes.
module mrc_host_in (
    input  wire        io_clk,
    input  wire        io_rst_n,
    input  wire        io_reg_rst_n,
    input  wire        core_rst_n,        // read as data, through a synchronizer
    input  wire        close,             // soft reset requested

    // PINS
    input  wire [11:0] host_in_data,
    input  wire        host_in_valid,
    input  wire        host_in_tile_start,
    output reg         host_in_ready,

    // BANK HANDSHAKE
    input  wire [1:0]  bank_free,
    output reg         tile_written,      // pulse, bank tile_bank holds a complete tile
    output reg         tile_bank,

    // INPUT BANK WRITES
    output reg  [3:0]  write_enable,      // {bank 1 odd, bank 1 even, bank 0 odd, bank 0 even}
    output reg  [8:0]  write_addr,
    output reg  [23:0] write_data,

    output reg         frame_error_toggle
);

    // CORE STATE
    wire core_running;

    mrc_sync u_core_running_sync (
        .clk   (io_clk),
        .rst_n (io_rst_n),
        .d     (core_rst_n),
        .q     (core_running)
    );

    // FALLING EDGE CAPTURE
    // Bits 11:0, valid and tile start are launched with the rising edge and
    // are stable only around the falling edge, so they are taken there. A
    // pixel offered in a cycle for which ready was low is ignored.
    reg        ready_seen;                // the ready the host saw for this cycle
    reg [11:0] low_half;
    reg        offered;
    reg        offered_start;

    always @(negedge io_clk or negedge io_rst_n) begin
        if (!io_rst_n) begin
            low_half <= 12'd0;
            offered <= 1'b0;
            offered_start <= 1'b0;
        end else begin
            low_half <= host_in_data;
            offered <= host_in_valid & ready_seen;
            offered_start <= host_in_tile_start;
        end
    end

    // FRAMING
    reg       tile_open;
    reg [9:0] pixel_count;                // pixels of the open tile
    reg       write_bank;

    wire [9:0] position = offered_start ? 10'd0 : pixel_count;
    wire       accept = offered & (offered_start | tile_open);
    wire       last = accept & (position == 10'd1023);
    wire       framing_error = offered & (offered_start == tile_open);

    always @(posedge io_clk or negedge io_rst_n) begin
        if (!io_rst_n) begin
            tile_open <= 1'b0;
            pixel_count <= 10'd0;
            write_bank <= 1'b0;
            tile_written <= 1'b0;
            tile_bank <= 1'b0;
        end else begin
            if (accept) begin
                tile_open <= ~last;
                pixel_count <= position + 10'd1;
            end
            if (last)
                write_bank <= ~write_bank;
            tile_written <= last;
            tile_bank <= write_bank;
        end
    end

    // The toggle is kept through a soft reset because the register file,
    // which holds its last seen value, is not reset with the datapath.
    always @(posedge io_clk or negedge io_reg_rst_n) begin
        if (!io_reg_rst_n)
            frame_error_toggle <= 1'b0;
        else if (framing_error)
            frame_error_toggle <= ~frame_error_toggle;
    end

    // BANK WRITE
    // Pixel (r, c) sits at position 64r + c, so the address 32r + c/2 is the
    // position without its low bit, and the low bit picks the SRAM.
    always @(posedge io_clk or negedge io_rst_n) begin
        if (!io_rst_n) begin
            write_enable <= 4'd0;
            write_addr <= 9'd0;
            write_data <= 24'd0;
        end else begin
            write_enable <= {4{accept}} & (4'd1 << {write_bank, position[0]});
            write_addr <= position[9:1];
            write_data <= {host_in_data, low_half};
        end
    end

    // READY
    // Ready for the next cycle is decided before the pixel of this cycle is
    // known, so room is kept for the pixel seen at the falling edge and for
    // one more if ready is high now.
    wire [1:0]  pending = {1'b0, offered} + {1'b0, host_in_ready};
    wire [10:0] open_room = 11'd1024 - {1'b0, pixel_count};
    wire        next_free = bank_free[~write_bank];
    wire        room = tile_open ? next_free | (open_room > {9'd0, pending}) : bank_free[write_bank];

    always @(posedge io_clk or negedge io_rst_n) begin
        if (!io_rst_n) begin
            host_in_ready <= 1'b0;
            ready_seen <= 1'b0;
        end else begin
            host_in_ready <= core_running & room & ~close;
            ready_seen <= host_in_ready;
        end
    end

endmodule
