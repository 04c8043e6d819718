// Four-state check that no control output of mrc_chip is unknown after reset.
`timescale 1ns/1ps

module mrc_xprop_tb;

    // TIMING
    localparam real CORE_HALF_PERIOD = 4.237;
    localparam real IO_HALF_PERIOD = 10.0;
    localparam real SPI_HALF_PERIOD = 25.0;
    localparam real RESET_TIME = 203.0;     // off every clock edge
    localparam real SETTLE_TIME = 1000.0;
    localparam real CHECK_TIME = 1000.0;
    localparam real SAMPLE_DELAY = 0.1;
    localparam integer REPORT_LIMIT = 10;

    // CLOCKS
    // SCK runs only while rst_n is low, with spi_cs_n high, and then rests low.
    reg core_clk = 1'b0;
    reg host_in_clk = 1'b0;
    reg spi_sck = 1'b0;
    reg spi_running = 1'b1;

    always #(CORE_HALF_PERIOD) core_clk = ~core_clk;

    always #(IO_HALF_PERIOD) host_in_clk = ~host_in_clk;

    always #(SPI_HALF_PERIOD) spi_sck = spi_running ? ~spi_sck : 1'b0;

    // INPUTS
    reg        rst_n = 1'b0;
    reg        test_mode = 1'b0;
    reg        scan_en = 1'b0;
    reg [3:0]  scan_in = 4'b0000;
    reg [11:0] host_in_data = 12'h000;
    reg        host_in_valid = 1'b0;
    reg        host_in_tile_start = 1'b0;
    reg        host_out_ready = 1'b1;
    reg        spi_cs_n = 1'b1;
    reg        spi_mosi = 1'b0;

    // OUTPUTS
    wire       host_in_ready;
    wire       host_out_clk;
    wire [7:0] host_out_data;
    wire       host_out_valid;
    wire [1:0] host_out_tag;
    wire       spi_miso;
    wire       irq;
    wire [3:0] scan_out;

    mrc_chip dut (
        .core_clk           (core_clk),
        .rst_n              (rst_n),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .scan_in            (scan_in),
        .scan_out           (scan_out),
        .host_in_clk        (host_in_clk),
        .host_in_data       (host_in_data),
        .host_in_valid      (host_in_valid),
        .host_in_tile_start (host_in_tile_start),
        .host_in_ready      (host_in_ready),
        .host_out_clk       (host_out_clk),
        .host_out_data      (host_out_data),
        .host_out_valid     (host_out_valid),
        .host_out_tag       (host_out_tag),
        .host_out_ready     (host_out_ready),
        .spi_sck            (spi_sck),
        .spi_cs_n           (spi_cs_n),
        .spi_mosi           (spi_mosi),
        .spi_miso           (spi_miso),
        .irq                (irq)
    );

    // SAMPLING
    // Outputs are read shortly after every edge of both clocks, once the
    // zero-delay models have settled.
    wire [10:0] control = {host_in_ready, host_out_valid, host_out_tag, host_out_clk, spi_miso, irq, scan_out};

    reg     checking = 1'b0;
    integer samples = 0;
    integer unknown_samples = 0;

    task check_control;
        input [63:0] clock_name;
        begin
            samples = samples + 1;
            if (^control === 1'bx) begin
                unknown_samples = unknown_samples + 1;
                if (unknown_samples <= REPORT_LIMIT)
                    $display("[%0.3f ns] %0s edge: unknown control output: host_in_ready %b host_out_valid %b host_out_tag %b host_out_clk %b spi_miso %b irq %b scan_out %b",
                             $realtime, clock_name, host_in_ready, host_out_valid, host_out_tag, host_out_clk,
                             spi_miso, irq, scan_out);
            end
        end
    endtask

    always @(core_clk) begin
        if (checking) begin
            #(SAMPLE_DELAY);
            check_control("core_clk");
        end
    end

    always @(host_in_clk) begin
        if (checking) begin
            #(SAMPLE_DELAY);
            check_control("io_clk");
        end
    end

    // SEQUENCE
    initial begin
        #(RESET_TIME);
        rst_n = 1'b1;
        spi_running = 1'b0;

        #(SETTLE_TIME);
        checking = 1'b1;

        #(CHECK_TIME);
        checking = 1'b0;
        #(1.0);

        if (samples == 0 || unknown_samples != 0) begin
            $display("XPROP FAIL: %0d of %0d samples had an unknown control output", unknown_samples, samples);
            $fatal(1, "unknown control output after reset");
        end
        $display("XPROP PASS: %0d samples of 11 control output bits from %0.0f to %0.0f ns, none unknown",
                 samples, RESET_TIME + SETTLE_TIME, RESET_TIME + SETTLE_TIME + CHECK_TIME);
        $finish(0);
    end

endmodule
