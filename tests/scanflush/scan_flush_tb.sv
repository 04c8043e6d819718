`timescale 1ns / 1ps

module scan_flush_tb;

    localparam int CHAINS = 4;
    localparam int MAX_LENGTH = 20000;
    localparam real BALANCE_LIMIT_PCT = 10.0;

    // SHIFT CLOCK
    // A tester cycle of 50 ns starts low and rises at 25 ns. Data is driven
    // 5 ns into the cycle and read 1 ns before its end.
    logic core_clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    wire        host_in_ready;
    wire        host_out_clk;
    wire [7:0]  host_out_data;
    wire        host_out_valid;
    wire [1:0]  host_out_tag;
    wire        spi_miso;
    wire        irq;

    mrc_chip dut (
        .core_clk           (core_clk),
        .rst_n              (1'b1),
        .test_mode          (1'b1),
        .scan_en            (1'b1),
        .scan_in            (scan_in),
        .scan_out           (scan_out),
        .host_in_clk        (1'b0),
        .host_in_data       (12'h000),
        .host_in_valid      (1'b0),
        .host_in_tile_start (1'b0),
        .host_in_ready      (host_in_ready),
        .host_out_clk       (host_out_clk),
        .host_out_data      (host_out_data),
        .host_out_valid     (host_out_valid),
        .host_out_tag       (host_out_tag),
        .host_out_ready     (1'b0),
        .spi_sck            (1'b0),
        .spi_cs_n           (1'b1),
        .spi_mosi           (1'b0),
        .spi_miso           (spi_miso),
        .irq                (irq)
    );

    // EXPECTED LENGTHS
    int expected [CHAINS];
    int measured [CHAINS];
    int longest;

    // STREAMS
    // Every bit driven on a chain is kept, so that each scan_out sample is
    // compared with the bit driven exactly one chain length earlier.
    bit driven [CHAINS][$];
    int errors = 0;
    int compared = 0;
    int cycle = 0;
    logic [CHAINS-1:0] sampled;

    task automatic shift(input bit [CHAINS-1:0] bits, input bit check);
        #5;
        scan_in = bits;
        for (int chain = 0; chain < CHAINS; chain++)
            driven[chain].push_back(bits[chain]);
        #20 core_clk = 1'b1;
        #24 sampled = scan_out;
        if (check) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                int source = cycle - measured[chain] + 1;
                if (source >= 0) begin
                    compared++;
                    if (sampled[chain] !== driven[chain][source]) begin
                        if (errors < 10)
                            $display("chain %0d: cycle %0d read %b, bit %0d was %b", chain, cycle,
                                     sampled[chain], source, driven[chain][source]);
                        errors++;
                    end
                end
            end
        end
        #1 core_clk = 1'b0;
        cycle++;
    endtask

    // PATTERNS
    bit [15:0] lfsr [CHAINS];

    function automatic bit [CHAINS-1:0] random_bits();
        bit [CHAINS-1:0] bits;
        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
            bits[chain] = lfsr[chain][0];
        end
        return bits;
    endfunction

    initial begin
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
                $display("SCAN FLUSH FAIL: no expected length for chain %0d", chain);
                $fatal(1);
            end
            if (expected[chain] > longest)
                longest = expected[chain];
            measured[chain] = 0;
            lfsr[chain] = 16'hACE1 + 16'(chain * 4099);
        end
        if (longest == 0 || longest > MAX_LENGTH) begin
            $display("SCAN FLUSH FAIL: expected lengths out of range");
            $fatal(1);
        end

        // FLUSH AND MEASURE
        // After a flush of zeros a single one goes in, and the cycle in which
        // it comes out gives the length that the chain shifts with.
        for (int step = 0; step < 2 * longest + 8; step++)
            shift('0, 1'b0);
        begin
            int start;
            start = cycle;
            shift('1, 1'b0);
            for (int step = 0; step < 2 * longest + 8; step++) begin
                shift('0, 1'b0);
                for (int chain = 0; chain < CHAINS; chain++)
                    if (measured[chain] == 0 && sampled[chain] === 1'b1)
                        measured[chain] = cycle - start;
            end
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: length %0d, expected %0d", chain, measured[chain], expected[chain]);
            if (measured[chain] != expected[chain])
                errors++;
        end
        if (errors != 0) begin
            $display("SCAN FLUSH FAIL: %0d chains shift with another length", errors);
            $finish;
        end else begin
            // BALANCE
            // Longest less shortest, over the longest.
            int shortest;
            real spread;
            shortest = measured[0];
            for (int chain = 1; chain < CHAINS; chain++)
                if (measured[chain] < shortest)
                    shortest = measured[chain];
            spread = 100.0 * real'(longest - shortest) / real'(longest);
            $display("balance: %0d to %0d flops, %.1f%%, limit %.1f%%", shortest, longest, spread,
                     BALANCE_LIMIT_PCT);
            if (spread > BALANCE_LIMIT_PCT) begin
                $display("SCAN FLUSH FAIL: chains differ by %.1f%%", spread);
                $finish;
            end
        end

        // ONES
        // Every flop takes a one, the control register and the reset
        // synchronizers included. A flop cleared in mid-shift shows as a zero.
        for (int step = 0; step < 3 * longest; step++)
            shift('1, 1'b1);

        // ALTERNATING AND RANDOM
        for (int step = 0; step < 2 * longest; step++)
            shift((step / 2) % 2 ? '1 : '0, 1'b1);
        for (int step = 0; step < 2 * longest; step++)
            shift(random_bits(), 1'b1);
        for (int step = 0; step < longest; step++)
            shift('0, 1'b1);

        if (errors == 0)
            $display("SCAN FLUSH PASS: %0d bits compared over %0d cycles", compared, cycle);
        else
            $display("SCAN FLUSH FAIL: %0d of %0d bits differ", errors, compared);
        $finish;
    end

endmodule
