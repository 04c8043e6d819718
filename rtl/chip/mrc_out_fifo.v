// Asynchronous output FIFO, 16 words of 18 bits, with Gray pointers.
module mrc_out_fifo (
    // WRITE SIDE
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        fifo_write,
    input  wire [17:0] fifo_data,
    output wire        fifo_full,

    // READ SIDE
    input  wire        io_clk,
    input  wire        io_rst_n,
    input  wire        io_reg_rst_n,
    output reg         read_valid,
    output reg  [17:0] read_data,
    input  wire        read_take
);

    // POINTERS
    reg  [4:0] write_bin;
    reg  [4:0] write_gray;
    reg  [4:0] read_bin;
    reg  [4:0] read_gray;
    wire [4:0] write_gray_seen;           // io_clk
    wire [4:0] read_gray_seen;            // core_clk
    wire       read_running;              // core_clk

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : pointer_sync
            mrc_sync u_write_sync (
                .clk   (io_clk),
                .rst_n (io_rst_n),
                .d     (write_gray[bit_index]),
                .q     (write_gray_seen[bit_index])
            );

            mrc_sync u_read_sync (
                .clk   (core_clk),
                .rst_n (core_rst_n),
                .d     (read_gray[bit_index]),
                .q     (read_gray_seen[bit_index])
            );
        end
    endgenerate

    // The packer must stall while the read side is in reset, because the
    // read pointer it would see is not valid then.
    mrc_sync u_read_running_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (io_rst_n),
        .q     (read_running)
    );

    // WRITE SIDE
    reg [17:0] storage [0:15];
    reg        full_flag;

    wire       write_take = fifo_write & ~fifo_full;
    wire [4:0] write_bin_next = write_bin + {4'd0, write_take};
    wire [4:0] write_gray_next = write_bin_next ^ {1'b0, write_bin_next[4:1]};

    assign fifo_full = full_flag | ~read_running;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            write_bin <= 5'd0;
            write_gray <= 5'd0;
            full_flag <= 1'b0;
        end else begin
            write_bin <= write_bin_next;
            write_gray <= write_gray_next;
            full_flag <= write_gray_next == {~read_gray_seen[4:3], read_gray_seen[2:0]};
        end
    end

    integer word;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            for (word = 0; word < 16; word = word + 1)
                storage[word] <= 18'd0;
        end else if (write_take) begin
            storage[write_bin[3:0]] <= fifo_data;
        end
    end

    // READ SIDE
    // The head word is held in read_data, so the storage multiplexer has a
    // full io_clk cycle and the launch flops see a register. read_data is
    // reset by rst_n alone because a soft reset must not change a word that
    // is already half on the pins.
    wire       fifo_empty = read_gray == write_gray_seen;
    wire       load = ~fifo_empty & (~read_valid | read_take);
    wire [4:0] read_bin_next = read_bin + {4'd0, load};
    wire [4:0] read_gray_next = read_bin_next ^ {1'b0, read_bin_next[4:1]};

    always @(posedge io_clk or negedge io_rst_n) begin
        if (!io_rst_n) begin
            read_bin <= 5'd0;
            read_gray <= 5'd0;
            read_valid <= 1'b0;
        end else begin
            read_bin <= read_bin_next;
            read_gray <= read_gray_next;
            read_valid <= load | (read_valid & ~read_take);
        end
    end

    always @(posedge io_clk or negedge io_reg_rst_n) begin
        if (!io_reg_rst_n)
            read_data <= 18'd0;
        else if (load)
            read_data <= storage[read_bin[3:0]];
    end

endmodule
