// Host output port: word launch on both edges and the forwarded clock.
module mrc_host_out #(
    parameter DELAY_CELLS = 6
) (
    input  wire        io_clk,
    input  wire        io_rst_n,
    input  wire        io_reg_rst_n,
    input  wire        ports_closed,       // soft reset requested, send no new word

    // OUTPUT FIFO
    input  wire        read_valid,
    input  wire [17:0] read_data,          // {tag, word}
    output wire        read_take,

    // PINS
    input  wire        host_out_ready,
    output wire        host_out_clk,
    output wire [7:0]  host_out_data,
    output wire        host_out_valid,
    output wire [1:0]  host_out_tag
);

    // READY
    // Ready seen at edge k - 1 lets a word go out in cycle k. Both bytes are
    // loaded at edge k, as the word leaves the FIFO.
    reg ready_q;

    always @(posedge io_clk or negedge io_rst_n) begin
        if (!io_rst_n)
            ready_q <= 1'b0;
        else
            ready_q <= host_out_ready;
    end

    wire send = read_valid & ready_q & ~ports_closed;

    assign read_take = send;

    // FORWARDED CLOCK
    mrc_ddr_out #(
        .DELAY_CELLS (0),
        .CLOCK_LINE  (1)
    ) u_clock_line (
        .io_clk   (io_clk),
        .rst_n    (io_reg_rst_n),
        .rise_bit (1'b1),
        .fall_bit (1'b0),
        .line     (host_out_clk)
    );

    // DATA LINES
    genvar line_index;
    generate
        for (line_index = 0; line_index < 8; line_index = line_index + 1) begin : data_line
            mrc_ddr_out #(
                .DELAY_CELLS (DELAY_CELLS)
            ) u_line (
                .io_clk   (io_clk),
                .rst_n    (io_reg_rst_n),
                .rise_bit (read_data[line_index]),
                .fall_bit (read_data[line_index + 8]),
                .line     (host_out_data[line_index])
            );
        end
    endgenerate

    // VALID AND TAG
    // These hold for the whole cycle, so both halves carry the same bit. The
    // valid line is the only one reset with the datapath, and it is already
    // low by then because the ports close first. The others are reset by
    // rst_n alone, so the forwarded clock keeps running through a soft reset.
    mrc_ddr_out #(
        .DELAY_CELLS (DELAY_CELLS)
    ) u_valid_line (
        .io_clk   (io_clk),
        .rst_n    (io_rst_n),
        .rise_bit (send),
        .fall_bit (send),
        .line     (host_out_valid)
    );

    generate
        for (line_index = 0; line_index < 2; line_index = line_index + 1) begin : tag_line
            mrc_ddr_out #(
                .DELAY_CELLS (DELAY_CELLS)
            ) u_line (
                .io_clk   (io_clk),
                .rst_n    (io_reg_rst_n),
                .rise_bit (read_data[line_index + 16]),
                .fall_bit (read_data[line_index + 16]),
                .line     (host_out_tag[line_index])
            );
        end
    endgenerate

endmodule
