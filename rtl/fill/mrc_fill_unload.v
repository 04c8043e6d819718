// Unload port: reads the result bank in raster order and sends the pixels with holes as white.
module mrc_fill_unload (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    output wire        finished,
    output wire        read,
    output wire [5:0]  addr,
    input  wire [99:0] read_data,           // read register of the unload bank
    output reg         unload_valid,
    input  wire        unload_ready,
    output reg  [23:0] unload_pixel
);

    localparam DEPTH = 8;

    reg        active;
    reg [8:0]  count;
    reg [2:0]  in_flight;                   // reads at the pins, in the macro, in the read register
    reg [1:0]  slot_pins;
    reg [1:0]  slot_macro;
    reg [1:0]  slot_register;
    reg [DEPTH*24-1:0] queue;
    integer entry;
    reg [3:0]  write_pointer;
    reg [3:0]  read_pointer;

    // READ ISSUE
    // A read is issued only when the queue has room for it and for every read in flight.
    wire [3:0] queued = write_pointer - read_pointer;
    wire [3:0] reserved = queued + {3'd0, in_flight[0]} + {3'd0, in_flight[1]} + {3'd0, in_flight[2]};

    assign read = active & ~count[8] & (reserved < DEPTH);
    assign finished = active & count[8] & ~(|in_flight);

    // Pixel p is line p[7:5] and column p[4:0], held in word {column, line[2]} and slot line[1:0].
    assign addr = {count[4:0], count[7]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            count <= 9'd0;
            in_flight <= 3'd0;
            slot_pins <= 2'd0;
            slot_macro <= 2'd0;
            slot_register <= 2'd0;
        end else begin
            if (start) begin
                active <= 1'b1;
                count <= 9'd0;
            end else if (finished) begin
                active <= 1'b0;
            end else if (read) begin
                count <= count + 9'd1;
            end
            in_flight <= {in_flight[1:0], read};
            slot_pins <= count[6:5];
            slot_macro <= slot_pins;
            slot_register <= slot_macro;
        end
    end

    // QUEUE
    reg [24:0] slot_pixel;

    always @(*) begin
        case (slot_register)
            2'd0: slot_pixel = read_data[24:0];
            2'd1: slot_pixel = read_data[49:25];
            2'd2: slot_pixel = read_data[74:50];
            default: slot_pixel = read_data[99:75];
        endcase
    end

    wire [23:0] send_pixel = slot_pixel[24] ? slot_pixel[23:0] : 24'hFFFFFF;
    wire queue_empty = (write_pointer == read_pointer);
    wire advance = ~unload_valid | unload_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue <= {DEPTH*24{1'b0}};
            write_pointer <= 4'd0;
        end else if (in_flight[2]) begin
            for (entry = 0; entry < DEPTH; entry = entry + 1) begin
                if (write_pointer[2:0] == entry) begin
                    queue[entry*24 +: 24] <= send_pixel;
                end
            end
            write_pointer <= write_pointer + 4'd1;
        end
    end

    // PORT
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= 4'd0;
            unload_valid <= 1'b0;
            unload_pixel <= 24'd0;
        end else if (advance) begin
            unload_valid <= ~queue_empty;
            if (!queue_empty) begin
                unload_pixel <= queue[read_pointer[2:0]*24 +: 24];
                read_pointer <= read_pointer + 4'd1;
            end
        end
    end

endmodule
