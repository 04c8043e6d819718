// Output packer: merges layer words and filled background pixels into the FIFO.
module mrc_packer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // LAYER WORDS
    input  wire        layer_valid,
    input  wire [1:0]  layer_tag,
    input  wire [15:0] layer_word,
    output wire        layer_ready,

    // FILL UNLOAD
    input  wire        unload_valid,
    input  wire [23:0] unload_pixel,
    output wire        unload_ready,

    // OUTPUT FIFO
    output wire        fifo_write,
    output wire [17:0] fifo_data,
    input  wire        fifo_full,

    output reg         tile_done
);

    // STATE
    reg        running;              // low in reset, so no port takes a transfer
    reg        layer_held;
    reg [17:0] layer_hold;
    reg [2:0]  byte_count;           // background bytes queued, 0 to 6
    reg [47:0] byte_queue;           // oldest byte in bits 47:40
    reg [8:0]  word_count;           // background words of the tile sent

    // HANDSHAKES
    // Layer words take the FIFO first. The holding register takes a word
    // only while empty, so the background still gets every other write.
    assign layer_ready = running && !layer_held;
    assign unload_ready = running && byte_count <= 3'd3;

    wire layer_accept = layer_valid && layer_ready;
    wire unload_accept = unload_valid && unload_ready;
    wire background_word = byte_count >= 3'd2;

    assign fifo_write = layer_held || background_word;
    assign fifo_data = layer_held ? layer_hold : {2'd3, byte_queue[47:32]};

    wire written = fifo_write && !fifo_full;
    wire layer_sent = written && layer_held;
    wire background_sent = written && !layer_held;

    // CLOCK GATES
    wire hold_clk;
    wire queue_clk;

    mrc_clock_gate u_hold_gate (
        .clk       (clk),
        .enable    (layer_accept),
        .scan_en   (scan_en),
        .gated_clk (hold_clk)
    );

    mrc_clock_gate u_queue_gate (
        .clk       (clk),
        .enable    (unload_accept || background_sent),
        .scan_en   (scan_en),
        .gated_clk (queue_clk)
    );

    // LAYER HOLD
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            layer_held <= 1'b0;
        end else begin
            running <= 1'b1;
            if (layer_accept)
                layer_held <= 1'b1;
            else if (layer_sent)
                layer_held <= 1'b0;
        end
    end

    always @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n)
            layer_hold <= 18'd0;
        else
            layer_hold <= {layer_tag, layer_word};
    end

    // BACKGROUND BYTES
    // Pixels {R0, G0, B0} and {R1, G1, B1} leave as {R0, G0}, {B0, R1} and
    // {G1, B1}, so the queue is a byte stream taken two bytes at a time.
    wire [2:0]  remaining = background_sent ? byte_count - 3'd2 : byte_count;
    wire [47:0] shifted = background_sent ? {byte_queue[31:0], 16'd0} : byte_queue;
    reg  [47:0] queue_next;

    always @(*) begin
        queue_next = shifted;
        if (unload_accept) begin
            case (remaining[1:0])
                2'd0: queue_next = {unload_pixel, 24'd0};
                2'd1: queue_next = {shifted[47:40], unload_pixel, 16'd0};
                2'd2: queue_next = {shifted[47:32], unload_pixel, 8'd0};
                default: queue_next = {shifted[47:24], unload_pixel};
            endcase
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            byte_count <= 3'd0;
        else
            byte_count <= remaining + (unload_accept ? 3'd3 : 3'd0);
    end

    always @(posedge queue_clk or negedge rst_n) begin
        if (!rst_n)
            byte_queue <= 48'd0;
        else
            byte_queue <= queue_next;
    end

    // TILE END
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_count <= 9'd0;
            tile_done <= 1'b0;
        end else begin
            tile_done <= background_sent && word_count == 9'd383;
            if (background_sent)
                word_count <= word_count == 9'd383 ? 9'd0 : word_count + 9'd1;
        end
    end

endmodule
