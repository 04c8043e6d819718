// Bank rotation, pass sequencing and status of the fill partition.
module mrc_fill_control #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [5:0]  tile_passes,         // passes of the tile being loaded
    input  wire        load_request,
    output wire        load_grant,
    input  wire        load_done,
    output reg         unload_start,
    input  wire        unload_finished,
    output reg  [1:0]  unload_bank,
    output wire [2:0]  role_load,
    output wire [2:0]  role_source,
    output wire [2:0]  role_destination,
    output wire [2:0]  role_unload,
    output reg  [1:0]  source_bank,
    output reg         fill_active,
    output wire        fill_read,
    output wire [5:0]  fill_read_addr,
    output wire        step_write,          // step produces a result word
    output wire [5:0]  step_write_addr,
    output wire [3:0]  step_write_mask,
    output wire        step_shift,          // last step of a window column
    output wire        step_half,           // half of the column carried by the read
    output wire        step_bypass,         // read register completes the right column
    output wire [1:0]  step_position,       // line pair or quad within the column
    output wire        step_first,          // column 0, left neighbours outside
    output wire        step_last,           // column 31, right neighbours outside
    output reg         stat_done,
    output reg  [15:0] stat_fill_cycles
);

    // PASS SHAPE
    // Four lanes read words 0 to 63 and then read 62 and 63 again, so that the last
    // column is computed from fresh reads. Two lanes read every word of the column
    // to the right twice, once for each half word they write.
    localparam [7:0] PASS_STEPS = (LANES == 4) ? 8'd72 : 8'd135;
    localparam [7:0] READ_STEPS = (LANES == 4) ? 8'd66 : 8'd130;
    localparam [7:0] LEAD_STEPS = (LANES == 4) ? 8'd3 : 8'd2;
    localparam [7:0] OUTPUT_STEPS = (LANES == 4) ? 8'd64 : 8'd128;

    localparam [2:0] FREE = 3'd0;
    localparam [2:0] LOAD = 3'd1;
    localparam [2:0] FULL = 3'd2;
    localparam [2:0] SOURCE = 3'd3;
    localparam [2:0] DESTINATION = 3'd4;
    localparam [2:0] DONE = 3'd5;
    localparam [2:0] UNLOAD = 3'd6;

    reg [2:0] state0;
    reg [2:0] state1;
    reg [2:0] state2;
    reg [2:0] later;                        // full bank loaded behind another full one
    reg [1:0] destination_bank;
    reg [5:0] passes_left;
    reg [7:0] step;
    reg [15:0] cycle_count;

    // BANK SUMMARY
    wire [2:0] is_free = {state2 == FREE, state1 == FREE, state0 == FREE};
    wire [2:0] is_full = {state2 == FULL, state1 == FULL, state0 == FULL};
    wire [2:0] is_done = {state2 == DONE, state1 == DONE, state0 == DONE};
    wire [2:0] is_head = is_full & ~later;

    assign role_load = {state2 == LOAD, state1 == LOAD, state0 == LOAD};
    assign role_source = {state2 == SOURCE, state1 == SOURCE, state0 == SOURCE};
    assign role_destination = {state2 == DESTINATION, state1 == DESTINATION, state0 == DESTINATION};
    assign role_unload = {state2 == UNLOAD, state1 == UNLOAD, state0 == UNLOAD};

    wire free_any = |is_free;
    wire [1:0] free_first = is_free[0] ? 2'd0 : (is_free[1] ? 2'd1 : 2'd2);
    wire [1:0] free_last = is_free[2] ? 2'd2 : (is_free[1] ? 2'd1 : 2'd0);
    wire head_any = |is_head;
    wire [1:0] head = is_head[0] ? 2'd0 : (is_head[1] ? 2'd1 : 2'd2);
    wire done_any = |is_done;
    wire [1:0] done_bank = is_done[0] ? 2'd0 : (is_done[1] ? 2'd1 : 2'd2);

    // PASSES OF EACH BANK
    reg [5:0] bank_passes0;
    reg [5:0] bank_passes1;
    reg [5:0] bank_passes2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_passes0 <= 6'd0;
            bank_passes1 <= 6'd0;
            bank_passes2 <= 6'd0;
        end else if (load_done) begin
            if (role_load[0])
                bank_passes0 <= tile_passes;
            if (role_load[1])
                bank_passes1 <= tile_passes;
            if (role_load[2])
                bank_passes2 <= tile_passes;
        end
    end

    wire [5:0] pass_count = is_head[0] ? bank_passes0 : (is_head[1] ? bank_passes1 : bank_passes2);

    // EVENTS
    // A loaded tile waiting for its passes takes the free bank before the load side does.
    // The load side waits out the cycle of load_done, since the tile just loaded
    // only shows as full in the next one.
    wire start = ~fill_active & head_any & free_any;
    wire zero_passes = (pass_count == 6'd0);
    wire claim_destination = start & ~zero_passes;
    assign load_grant = load_request & ~load_done & free_any & ~(claim_destination & (free_last == free_first));
    wire pass_end = fill_active & (step == PASS_STEPS - 8'd1);
    wire finish = pass_end & (passes_left == 6'd1);
    wire swap = pass_end & ~finish;
    wire unload_go = ~(|role_unload) & done_any;

    // BANK STATES
    function [2:0] next_state;
        input [2:0] state;
        input [1:0] bank;
        begin
            next_state = state;
            case (state)
                FREE: begin
                    if (claim_destination && free_first == bank)
                        next_state = DESTINATION;
                    else if (load_grant && free_last == bank)
                        next_state = LOAD;
                end
                LOAD: begin
                    if (load_done)
                        next_state = FULL;
                end
                FULL: begin
                    if (start && head == bank)
                        next_state = zero_passes ? DONE : SOURCE;
                end
                SOURCE: begin
                    if (finish)
                        next_state = FREE;
                    else if (swap)
                        next_state = DESTINATION;
                end
                DESTINATION: begin
                    if (finish)
                        next_state = DONE;
                    else if (swap)
                        next_state = SOURCE;
                end
                DONE: begin
                    if (unload_go)
                        next_state = UNLOAD;
                end
                UNLOAD: begin
                    if (unload_finished)
                        next_state = FREE;
                end
                default: next_state = FREE;
            endcase
        end
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state0 <= FREE;
            state1 <= FREE;
            state2 <= FREE;
            later <= 3'b000;
        end else begin
            state0 <= next_state(state0, 2'd0);
            state1 <= next_state(state1, 2'd1);
            state2 <= next_state(state2, 2'd2);
            if (start)
                later <= 3'b000;
            else if (load_done)
                later <= later | (role_load & {3{|is_full}});
        end
    end

    // PASSES
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_active <= 1'b0;
            source_bank <= 2'd0;
            destination_bank <= 2'd0;
            passes_left <= 6'd0;
            step <= 8'd0;
            cycle_count <= 16'd0;
        end else begin
            if (claim_destination) begin
                fill_active <= 1'b1;
                source_bank <= head;
                destination_bank <= free_first;
                passes_left <= pass_count;
                step <= 8'd0;
                cycle_count <= 16'd0;
            end else if (fill_active) begin
                cycle_count <= cycle_count + 16'd1;
                if (finish) begin
                    fill_active <= 1'b0;
                end else if (swap) begin
                    source_bank <= destination_bank;
                    destination_bank <= source_bank;
                    passes_left <= passes_left - 6'd1;
                    step <= 8'd0;
                end else begin
                    step <= step + 8'd1;
                end
            end
        end
    end

    // STATUS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stat_done <= 1'b0;
            stat_fill_cycles <= 16'd0;
        end else begin
            stat_done <= finish | (start & zero_passes);
            if (finish)
                stat_fill_cycles <= cycle_count + 16'd1;
            else if (start & zero_passes)
                stat_fill_cycles <= 16'd0;
        end
    end

    // UNLOAD HAND-OVER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            unload_start <= 1'b0;
            unload_bank <= 2'd0;
        end else begin
            unload_start <= unload_go;
            if (unload_go)
                unload_bank <= done_bank;
        end
    end

    // STEP DECODE
    wire [4:0] column;
    wire [1:0] phase;

    assign fill_read = fill_active & (step < READ_STEPS);
    assign step_write = fill_active & (step >= LEAD_STEPS) & (step < LEAD_STEPS + OUTPUT_STEPS);
    assign step_position = phase;
    assign step_first = step_write & (column == 5'd0);
    assign step_last = step_write & (column == 5'd31);

    generate
        if (LANES == 4) begin : g_four
            wire [5:0] index = step[5:0] - 6'd3;

            assign column = index[5:1];
            assign phase = {1'b0, index[0]};
            assign fill_read_addr = step[6] ? step[5:0] - 6'd2 : step[5:0];
            assign step_write_addr = index[5:0];
            assign step_write_mask = 4'b1111;
            assign step_shift = index[0];
            assign step_half = ~index[0];
            assign step_bypass = ~index[0];
        end else begin : g_two
            wire [6:0] index = step[6:0] - 7'd2;
            wire [5:0] read_column = step[7:2] + {5'd0, step[1]};

            assign column = index[6:2];
            assign phase = index[1:0];
            assign fill_read_addr = {(read_column[5] ? 5'd31 : read_column[4:0]), step[0]};
            assign step_write_addr = {column, phase[1]};
            assign step_write_mask = phase[0] ? 4'b1100 : 4'b0011;
            assign step_shift = (phase == 2'd3);
            assign step_half = phase[0];
            assign step_bypass = 1'b1;
        end
    endgenerate

endmodule
