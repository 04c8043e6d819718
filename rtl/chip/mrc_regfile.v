// Register file in the core clock domain, written and read through the SPI target.
module mrc_regfile #(
    parameter FILL_LANES = 4
) (
    input  wire        core_clk,
    input  wire        reg_rst_n,

    // SPI REQUESTS
    input  wire        write_toggle,
    input  wire [6:0]  write_addr,
    input  wire [7:0]  write_data,
    input  wire        read_toggle,
    input  wire [6:0]  read_addr,
    output reg         read_ack_toggle,
    output reg  [15:0] read_data,

    // CONFIGURATION
    output wire        cfg_core_reset,
    output wire        cfg_io_reset,
    output reg  [7:0]  cfg_range_smooth,
    output reg  [7:0]  cfg_range_text,
    output reg  [7:0]  cfg_edge_delta,
    output reg  [6:0]  cfg_edge_count,
    output reg  [5:0]  cfg_pass_count,

    // EVENTS AND STATUS
    input  wire        ev_tile_taken,
    input  wire        ev_tile_done,
    input  wire        frame_error_toggle,
    input  wire [15:0] stat_fill_cycles,
    input  wire        stat_fill_done,
    output reg         irq
);

    localparam [5:0] PASS_COUNT_RESET = FILL_LANES == 2 ? 6'd16 : 6'd30;
    localparam [2:0] LANES_FIELD = FILL_LANES;

    // REQUEST CAPTURE
    // Address and data are copied into this domain one cycle after the
    // synchronized toggle changes, and used from the copies only.
    wire write_toggle_sync;
    wire read_toggle_sync;
    reg  write_seen;
    reg  read_seen;
    reg  write_strobe;
    reg  read_strobe;
    reg  [6:0]  write_addr_held;
    reg  [7:0]  write_data_held;
    reg  [6:0]  read_addr_held;

    mrc_sync u_write_sync (
        .clk   (core_clk),
        .rst_n (reg_rst_n),
        .d     (write_toggle),
        .q     (write_toggle_sync)
    );

    mrc_sync u_read_sync (
        .clk   (core_clk),
        .rst_n (reg_rst_n),
        .d     (read_toggle),
        .q     (read_toggle_sync)
    );

    always @(posedge core_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            write_seen <= 1'b0;
            read_seen <= 1'b0;
            write_strobe <= 1'b0;
            read_strobe <= 1'b0;
            write_addr_held <= 7'd0;
            write_data_held <= 8'd0;
            read_addr_held <= 7'd0;
        end else begin
            write_seen <= write_toggle_sync;
            read_seen <= read_toggle_sync;
            write_strobe <= write_toggle_sync != write_seen;
            read_strobe <= read_toggle_sync != read_seen;
            if (write_toggle_sync != write_seen) begin
                write_addr_held <= write_addr;
                write_data_held <= write_data;
            end
            if (read_toggle_sync != read_seen)
                read_addr_held <= read_addr;
        end
    end

    // WRITES
    reg [1:0] control;
    reg [1:0] irq_enable;
    reg [1:0] irq_status;
    reg [15:0] tiles_in;
    reg [15:0] tiles_out;
    reg [15:0] fill_cycles;

    wire write_status = write_strobe && write_addr_held == 7'h09;

    always @(posedge core_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            control <= 2'b00;
            cfg_range_smooth <= 8'h18;
            cfg_range_text <= 8'h60;
            cfg_edge_delta <= 8'h30;
            cfg_edge_count <= 7'h08;
            cfg_pass_count <= PASS_COUNT_RESET;
            irq_enable <= 2'b00;
        end else if (write_strobe) begin
            case (write_addr_held)
                7'h01: control <= write_data_held[1:0];
                7'h02: cfg_range_smooth <= write_data_held[7:0];
                7'h03: cfg_range_text <= write_data_held[7:0] == 8'd0 ? 8'd1 : write_data_held[7:0];
                7'h04: cfg_edge_delta <= write_data_held[7:0];
                7'h05: cfg_edge_count <= write_data_held[6:0];
                7'h06: cfg_pass_count <= write_data_held[5:0];
                7'h08: irq_enable <= write_data_held[1:0];
                default: ;
            endcase
        end
    end

    assign cfg_core_reset = control[0];
    assign cfg_io_reset = control[1];

    // EVENTS
    // The frame error toggle comes from a datapath flop, which a soft reset
    // may clear. Changes seen while a reset bit is set are taken without an
    // event, to avoid a false frame error.
    wire frame_error_sync;
    reg  frame_error_seen;

    mrc_sync u_frame_error_sync (
        .clk   (core_clk),
        .rst_n (reg_rst_n),
        .d     (frame_error_toggle),
        .q     (frame_error_sync)
    );

    wire frame_error = frame_error_sync != frame_error_seen && control == 2'b00;
    wire [1:0] events = {frame_error, ev_tile_done};
    wire [1:0] cleared = write_status ? write_data_held[1:0] : 2'b00;

    always @(posedge core_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            frame_error_seen <= 1'b0;
            irq_status <= 2'b00;
            irq <= 1'b0;
            tiles_in <= 16'd0;
            tiles_out <= 16'd0;
            fill_cycles <= 16'd0;
        end else begin
            frame_error_seen <= frame_error_sync;
            irq_status <= (irq_status & ~cleared) | events;
            irq <= (irq_status & irq_enable) != 2'b00;
            if (ev_tile_taken)
                tiles_in <= tiles_in + 16'd1;
            if (ev_tile_done)
                tiles_out <= tiles_out + 16'd1;
            if (stat_fill_done)
                fill_cycles <= stat_fill_cycles;
        end
    end

    // READS
    reg [15:0] read_value;

    always @(*) begin
        case (read_addr_held)
            7'h00: read_value = 16'h4D52;
            7'h01: read_value = {14'd0, control};
            7'h02: read_value = {8'd0, cfg_range_smooth};
            7'h03: read_value = {8'd0, cfg_range_text};
            7'h04: read_value = {8'd0, cfg_edge_delta};
            7'h05: read_value = {9'd0, cfg_edge_count};
            7'h06: read_value = {10'd0, cfg_pass_count};
            7'h07: read_value = {13'd0, LANES_FIELD};
            7'h08: read_value = {14'd0, irq_enable};
            7'h09: read_value = {14'd0, irq_status};
            7'h0A: read_value = tiles_in;
            7'h0B: read_value = tiles_out;
            7'h0C: read_value = fill_cycles;
            default: read_value = 16'd0;
        endcase
    end

    always @(posedge core_clk or negedge reg_rst_n) begin
        if (!reg_rst_n) begin
            read_data <= 16'd0;
            read_ack_toggle <= 1'b0;
        end else if (read_strobe) begin
            read_data <= read_value;
            read_ack_toggle <= read_seen;
        end
    end

endmodule
