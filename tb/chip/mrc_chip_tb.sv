module mrc_chip_tb;
  import mrc_bench_pkg::*;

  // PINS
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b1;
  wire         host_in_clk;
  wire  [11:0] host_in_data;
  wire         host_in_valid;
  wire         host_in_tile_start;
  wire         host_in_ready;
  wire         host_out_clk;
  wire  [7:0]  host_out_data;
  wire         host_out_valid;
  wire  [1:0]  host_out_tag;
  wire         host_out_ready;
  wire         spi_sck;
  wire         spi_cs_n;
  wire         spi_mosi;
  wire         spi_miso;
  wire         irq;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = 4'h0;
  wire  [3:0]  scan_out;

  mrc_chip dut (
    .core_clk           (core_clk),
    .rst_n              (rst_n),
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
    .irq                (irq),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  mrc_host_in_driver u_host (
    .host_in_clk        (host_in_clk),
    .host_in_data       (host_in_data),
    .host_in_valid      (host_in_valid),
    .host_in_tile_start (host_in_tile_start),
    .host_in_ready      (host_in_ready),
    .rst_n              (rst_n)
  );

  mrc_host_out_checker u_receiver (
    .host_out_clk   (host_out_clk),
    .host_out_data  (host_out_data),
    .host_out_valid (host_out_valid),
    .host_out_tag   (host_out_tag),
    .host_out_ready (host_out_ready),
    .irq            (irq),
    .rst_n          (rst_n)
  );

  mrc_spi_host u_spi (
    .spi_sck  (spi_sck),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  // CORE CLOCK
  real core_period_ns = 8.474;
  bit  core_clk_running = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      core_clk = core_clk_running ? ~core_clk : 1'b0;
    end
  end

  // COMMON STEPS
  task automatic power_on_reset();
    #(1.0);
    rst_n = 1'b0;
    #(96.3);
    rst_n = 1'b1;
    u_receiver.armed = 1;
    u_host.armed = 1;
  endtask

  logic [15:0] settings_now [SETTING_COUNT];     // RANGE_SMOOTH to PASS_COUNT as last written

  task automatic configure(int case_index);
    for (int index = 0; index < 5; index++)
      u_spi.write_register(REG_RANGE_SMOOTH + 7'(index), config_value(case_index, index));
    for (int index = 0; index < SETTING_COUNT; index++)
      settings_now[index] = stored_value(REG_RANGE_SMOOTH + 7'(index), config_value(case_index, index));
    for (int index = 0; index < 5; index++)
      u_spi.check_register(REG_RANGE_SMOOTH + 7'(index),
                           stored_value(REG_RANGE_SMOOTH + 7'(index), config_value(case_index, index)),
                           {"configuration of ", case_names[case_index]});
  endtask

  // PASS_COUNT is written first because a tile uses it last, once its segmenter passes are done.
  task automatic write_settings(logic [15:0] values [SETTING_COUNT], string context_text);
    logic [6:0] address;
    u_spi.write_register(REG_PASS_COUNT, values[SETTING_COUNT - 1]);
    for (int index = 0; index < SETTING_COUNT - 1; index++)
      u_spi.write_register(REG_RANGE_SMOOTH + 7'(index), values[index]);
    for (int index = 0; index < SETTING_COUNT; index++) begin
      address = REG_RANGE_SMOOTH + 7'(index);
      settings_now[index] = stored_value(address, values[index]);
      u_spi.check_register(address, settings_now[index], context_text);
    end
  endtask

  task automatic check_reset_values(string context_text);
    if (lanes_built != 2 && lanes_built != 4)
      fail($sformatf("LANES %0d has no fill memory map or PASS_COUNT reset value", lanes_built));
    for (int address = 0; address < REGISTER_COUNT; address++)
      u_spi.check_register(7'(address), reset_value(7'(address)), context_text);
  endtask

  task automatic check_tile_counts(int tiles, string context_text);
    u_spi.check_register(REG_TILES_IN, 16'(tiles), context_text);
    u_spi.check_register(REG_TILES_OUT, 16'(tiles), context_text);
  endtask

  task automatic send_case(int case_index);
    for (int tile = 0; tile < case_tiles(case_index); tile++)
      u_host.push_tile(case_index, tile);
  endtask

  // Waits for every expected word, then a while longer for any word too many.
  task automatic finish_output(real timeout_ns);
    u_receiver.wait_complete(timeout_ns);
    #(2000.0);
  endtask

  // RESETS
  localparam int  CLOSE_EDGES = 7;          // latest closing edge, in rising edges of host_in_clk after edge 23
  localparam real CLOSE_SETTLE_NS = 26.0;   // from the closing edge
  localparam real IO_PERIOD_NS = 20.0;

  bit   offer_in_reset = 0;                 // the host breaks the handshake while the ports are closed
  int   close_edges [$];

  // Returns once the ports have closed. The word of the closing cycle ends at the next rising edge,
  // so the receiver starts its new stream after that edge and before the falling edge that would
  // take the first half of a later word. The host's pixel of the closing cycle is launched by then.
  // Where host_in_ready is low from edge 23 to the latest closing edge, that edge is taken.
  task automatic enter_soft_reset(logic [15:0] ctrl, string name);
    real edge_before_ns;
    real limit;
    real closing_edge_ns;
    bit  ready_high;
    bit  closed;
    int  edges;

    u_host.reset_coming = 1;
    fork
      u_spi.write_register(REG_CTRL, ctrl);
      begin
        @(u_spi.last_edge);
        edge_before_ns = u_host.rise_ns;
        limit = edge_before_ns + IO_PERIOD_NS * CLOSE_EDGES;
        ready_high = host_in_ready === 1'b1;
        closed = 0;
        while (!closed && $realtime <= limit) begin
          @(host_in_ready or host_in_clk);
          closed = ready_high && host_in_ready === 1'b0;
          ready_high = host_in_ready === 1'b1;
        end
        if (ready_high) begin
          fail($sformatf("%s: host_in_ready still high %0d rising edges of host_in_clk after edge 23", name,
                         CLOSE_EDGES));
          wait (host_in_ready === 1'b0);
          closed = 1;
        end
        closing_edge_ns = u_host.rise_ns;
        edges = int'((closing_edge_ns - edge_before_ns) / IO_PERIOD_NS);
        if (closed) begin
          close_edges.push_back(edges);
          if (edges < 1 || edges > CLOSE_EDGES)
            fail($sformatf("%s: ports closed at rising edge %0d of host_in_clk after edge 23", name, edges));
        end
        #(closing_edge_ns + CLOSE_SETTLE_NS - $realtime);
        u_host.flush();
        u_receiver.restart(0);
        u_host.expect_not_ready = 1;
        u_host.offer_in_reset = offer_in_reset;
        if (closed)
          note($sformatf("%s %s: ports closed at rising edge %0d of host_in_clk after edge 23", now(), name, edges));
        else
          note($sformatf("%s %s: host_in_ready low from before edge 23 to rising edge %0d", now(), name, edges));
      end
    join
    u_spi.check_register(REG_CTRL, ctrl, {name, " held"});
    u_spi.check_register(REG_RANGE_SMOOTH, settings_now[0], {name, " held"});
  endtask

  // The ports may open only after the clearing write, and the first pixel that the host has ready
  // must be taken in the first cycle that host_in_ready allows.
  task automatic leave_soft_reset(string name);
    int release_cycle;

    fork
      u_spi.write_register(REG_CTRL, 16'h0000);
      begin
        @(u_spi.last_edge);
        u_host.expect_not_ready = 0;
        u_host.reset_coming = 0;
        u_receiver.in_reset = 0;
        release_cycle = u_host.cycle;
      end
    join
    u_host.wait_taken(u_host.pixels_taken + 1, 5000.0);
    u_host.offer_in_reset = 0;
    if (u_host.last_taken_cycle != u_host.ready_rise_cycle)
      fail($sformatf("%s: first pixel after the reset taken in I/O cycle %0d, host_in_ready allowed cycle %0d",
                     name, u_host.last_taken_cycle, u_host.ready_rise_cycle));
    note($sformatf("%s %s released, first pixel taken %0d I/O cycles after edge 23", now(), name,
             u_host.last_taken_cycle - release_cycle));
  endtask

  task automatic soft_reset(logic [15:0] ctrl, int case_index, int next_tile, string name);
    enter_soft_reset(ctrl, name);
    u_host.push_tile(case_index, next_tile);
    leave_soft_reset(name);
  endtask

  task automatic chip_reset(int case_index, int next_tile, bit clock_stopped_first);
    int release_cycle;

    if (clock_stopped_first) begin
      core_clk_running = 0;
      #(53.1);
    end
    rst_n = 1'b0;
    u_host.flush();
    u_receiver.restart(1);
    u_host.expect_not_ready = 1;
    if (!clock_stopped_first) begin
      #(61.7);
      core_clk_running = 0;
    end
    #(240.0);
    core_clk_running = 1;
    #(83.9);

    // host holds a pixel from the first cycle after release
    u_host.push_pixels(case_index, next_tile, 0, 1);
    rst_n = 1'b1;
    u_host.expect_not_ready = 0;
    u_receiver.in_reset = 0;
    release_cycle = u_host.cycle;
    fork
      begin
        u_host.wait_taken(u_host.pixels_taken + 1, 5000.0);
        note($sformatf("%s rst_n released, first pixel taken %0d I/O cycles later", now(),
                 u_host.last_taken_cycle - release_cycle));
      end
      check_reset_values("after rst_n");
    join
    configure(case_index);
    u_host.push_pixels(case_index, next_tile, 1, TILE_PIXELS - 1);
  endtask

  // RUNS
  localparam int HOLD_CYCLES = 2500;

  task automatic run_workload();
    int lanes;
    int passes;
    logic [15:0] fill_cycles;

    load_case(CASE_WORKLOAD);
    power_on_reset();
    configure(CASE_WORKLOAD);
    u_host.stall_from = TILE_PIXELS;
    send_case(CASE_WORKLOAD);
    u_host.wait_sent(200000.0);
    finish_output(200000.0);
    note($sformatf("FIGURE stall_cycles %0d", u_host.stall_cycles));

    lanes = int'(config_value(CASE_WORKLOAD, 6));
    passes = int'(config_value(CASE_WORKLOAD, 4));
    check_tile_counts(case_tiles(CASE_WORKLOAD), "after the workload");
    u_spi.check_register(REG_IRQ_STATUS, 16'h0001, "after the workload");
    u_spi.read_register(REG_FILL_CYCLES, fill_cycles);
    note($sformatf("FIGURE fill_cycles %0d", fill_cycles));
    if (int'(fill_cycles) < passes * 256 / lanes)
      fail($sformatf("FILL_CYCLES %0d is less than %0d passes of %0d words", fill_cycles, passes, 256 / lanes));
  endtask

  task automatic run_mixed();
    load_case(CASE_MIXED);
    power_on_reset();
    configure(CASE_MIXED);
    u_host.gap_percent = 30;
    u_receiver.ready_low_percent = 15;
    send_case(CASE_MIXED);
    u_host.wait_sent(300000.0);
    finish_output(300000.0);
    check_tile_counts(case_tiles(CASE_MIXED), "after the mixed tiles");
  endtask

  task automatic run_limits();
    load_case(CASE_LIMITS);
    load_case(CASE_THRESHOLDS);
    power_on_reset();
    u_spi.write_checked(REG_RANGE_TEXT, 16'h0000, "RANGE_TEXT written as 0");
    u_spi.write_checked(REG_PASS_COUNT, 16'h00FF, "PASS_COUNT above its field");

    configure(CASE_LIMITS);
    send_case(CASE_LIMITS);
    u_host.wait_sent(400000.0);
    finish_output(400000.0);

    configure(CASE_THRESHOLDS);
    send_case(CASE_THRESHOLDS);
    u_host.wait_sent(200000.0);
    finish_output(200000.0);
    check_tile_counts(case_tiles(CASE_LIMITS) + case_tiles(CASE_THRESHOLDS), "after the limit cases");
  endtask

  task automatic run_nofill();
    logic [15:0] fill_cycles;

    load_case(CASE_NOFILL);
    power_on_reset();
    configure(CASE_NOFILL);
    send_case(CASE_NOFILL);
    u_host.wait_sent(100000.0);
    finish_output(100000.0);
    check_tile_counts(case_tiles(CASE_NOFILL), "after the unfilled tiles");
    u_spi.read_register(REG_FILL_CYCLES, fill_cycles);
    note($sformatf("FILL_CYCLES with no passes: %0d", fill_cycles));
  endtask

  // host_out_ready is held low from the middle of the second background for longer than a tile's
  // passes. That tile then waits in its unload while the next one ends its passes, and the host
  // finds both input banks taken before it has sent the whole of a tile.
  task automatic run_backpressure();
    load_case(CASE_WORKLOAD);
    power_on_reset();
    configure(CASE_WORKLOAD);
    u_host.stall_from = 0;
    send_case(CASE_WORKLOAD);

    u_receiver.wait_background(BACKGROUND_WORDS + 100, 200000.0);
    u_receiver.hold_ready_low(HOLD_CYCLES);
    note($sformatf("%s host_out_ready held low for %0d I/O cycles", now(), HOLD_CYCLES));
    u_host.wait_sent(300000.0);
    finish_output(200000.0);
    note($sformatf("host stalled for %0d I/O cycles", u_host.stall_cycles));
    check_tile_counts(case_tiles(CASE_WORKLOAD), "after the held output");
  endtask

  task automatic run_rst_n();
    load_case(CASE_WORKLOAD);
    power_on_reset();
    configure(CASE_WORKLOAD);
    u_host.push_tile(CASE_WORKLOAD, 0);
    u_host.push_tile(CASE_WORKLOAD, 1);

    // in mid-tile
    u_host.wait_taken(TILE_PIXELS + 500, 50000.0);
    #(3.3);
    chip_reset(CASE_WORKLOAD, 2, 0);
    u_host.push_tile(CASE_WORKLOAD, 3);

    // during background output, asserted while core_clk is stopped
    u_receiver.wait_background(100, 200000.0);
    #(7.1);
    chip_reset(CASE_WORKLOAD, 4, 1);
    u_host.push_tile(CASE_WORKLOAD, 5);
    u_host.wait_sent(200000.0);
    finish_output(200000.0);
    check_tile_counts(2, "after the last rst_n");
    note($sformatf("words cut by rst_n: %0d", u_receiver.words_dropped));
  endtask

  // Waits for a moment with a tile of the host half sent and the background of another going out.
  task automatic wait_for_traffic(real timeout_ns);
    real limit = $realtime + timeout_ns;
    while ($realtime < limit
           && !(u_host.open_left >= 300 && u_host.open_left <= 800
                && u_receiver.background_count % BACKGROUND_WORDS >= 50
                && u_receiver.background_count % BACKGROUND_WORDS <= 250))
      #(20.0);
    if ($realtime >= limit)
      fail({"no traffic in both directions: ", u_receiver.progress()});
  endtask

  task automatic push_slot(int slot);
    u_host.push_tile(slot / TILE_SLOTS, slot % TILE_SLOTS);
  endtask

  // Each bit is set once with a tile in the core and the next half received, and once with pixels
  // going in and background words coming out. The host offers a tile start in every cycle that the
  // ports are closed. Every tile sent after a reset differs from those that it dropped.
  task automatic run_reset_close();
    logic [15:0] ctrl [2] = '{16'h0001, 16'h0002};
    string names [2] = '{"CTRL.core_reset", "CTRL.io_reset"};
    int order [2][6];
    int taken;

    load_case(CASE_WORKLOAD);
    load_case(CASE_MIXED);
    power_on_reset();
    configure(CASE_WORKLOAD);
    offer_in_reset = 1;
    for (int index = 0; index < 6; index++) begin
      order[0][index] = slot_of(CASE_WORKLOAD, index);
      order[1][index] = index < 4 ? slot_of(CASE_MIXED, index) : slot_of(CASE_WORKLOAD, index - 4);
    end

    for (int part = 0; part < 2; part++) begin
      // tile in the core, next tile half received
      taken = u_host.pixels_taken;
      push_slot(order[part][0]);
      push_slot(order[part][1]);
      u_host.wait_taken(taken + TILE_PIXELS + 400, 50000.0);
      enter_soft_reset(ctrl[part], names[part]);
      push_slot(order[part][2]);
      leave_soft_reset(names[part]);

      // traffic in both directions
      push_slot(order[part][3]);
      push_slot(order[part][4]);
      wait_for_traffic(100000.0);
      enter_soft_reset(ctrl[part], names[part]);
      push_slot(order[part][5]);
      leave_soft_reset(names[part]);
      u_host.wait_sent(100000.0);
      finish_output(100000.0);
    end

    u_spi.check_register(REG_IRQ_STATUS, 16'h0001, "after the soft resets");
    note($sformatf("closing edges after edge 23: %p, pixels offered with the ports closed: %0d", close_edges,
             u_host.offers_ignored));
  endtask

  // The host resumes the interrupted tile at pixel 600 without a tile start. Those pixels must be
  // dropped, each with a frame error, and the tiles after them come out whole.
  task automatic run_resume_mid_tile();
    int taken;

    load_case(CASE_WORKLOAD);
    power_on_reset();
    configure(CASE_WORKLOAD);

    u_host.push_pixels(CASE_WORKLOAD, 0, 0, 600);
    u_host.wait_sent(50000.0);
    u_spi.check_register(REG_IRQ_STATUS, 16'h0000, "600 pixels into a tile");

    enter_soft_reset(16'h0001, "CTRL.core_reset");
    taken = u_host.pixels_taken;
    for (int index = 600; index < TILE_PIXELS; index++)
      u_host.push_stray(case_pixel(CASE_WORKLOAD, 0, index));
    u_host.push_tile(CASE_WORKLOAD, 1);
    u_host.push_tile(CASE_WORKLOAD, 2);
    leave_soft_reset("CTRL.core_reset");

    u_host.wait_taken(taken + TILE_PIXELS - 600, 20000.0);
    u_spi.check_register(REG_IRQ_STATUS, 16'h0002, "rest of the tile resumed after the reset");
    u_spi.write_register(REG_IRQ_STATUS, 16'h0002);
    u_host.wait_sent(100000.0);
    finish_output(100000.0);
    u_spi.check_register(REG_IRQ_STATUS, 16'h0001, "after the tiles that followed");
    check_tile_counts(2, "after the resumed tile");
  endtask

  task automatic wait_tiles_in(int count, real timeout_ns);
    logic [15:0] value;
    real limit = $realtime + timeout_ns;
    do
      u_spi.read_register(REG_TILES_IN, value);
    while (value != 16'(count) && $realtime < limit);
    if (value != 16'(count))
      fail($sformatf("TILES_IN reads %0d, expected %0d", value, count));
  endtask

  // Settings change between pages once TILES_IN has counted every tile sent. Each tile of a later
  // page is sent alone, and other settings are written while it is in the chip. The last tile keeps
  // them, the others get their own settings back before the next tile is sent.
  task automatic run_pages();
    logic [15:0] other [SETTING_COUNT] = '{16'h00FF, 16'h00FF, 16'h00FF, 16'h007F, 16'h003F};
    logic [15:0] values [SETTING_COUNT];
    int tiles;
    bit later_page = 0;
    bit changed;

    load_case(CASE_PAGES);
    tiles = case_tiles(CASE_PAGES);
    power_on_reset();
    configure(CASE_PAGES);

    for (int tile = 0; tile < tiles; tile++) begin
      changed = 0;
      for (int index = 0; index < SETTING_COUNT; index++) begin
        values[index] = tile_setting(CASE_PAGES, tile, index);
        if (tile > 0 && values[index] != tile_setting(CASE_PAGES, tile - 1, index))
          changed = 1;
      end
      if (changed) begin
        u_host.wait_sent(100000.0);
        wait_tiles_in(tile, 100000.0);
        write_settings(values, $sformatf("settings of page tile %0d", tile));
        later_page = 1;
      end

      u_host.push_tile(CASE_PAGES, tile);
      if (later_page) begin
        u_host.wait_sent(100000.0);
        wait_tiles_in(tile + 1, 100000.0);
        write_settings(other, $sformatf("settings written while page tile %0d is in the chip", tile));
        if (tile + 1 < tiles)
          write_settings(values, $sformatf("settings of page tile %0d again", tile));
      end
    end
    u_host.wait_sent(100000.0);
    finish_output(200000.0);
    check_tile_counts(tiles, "after the pages");
  endtask

  localparam real FULL_SETTLE_NS = 40000.0;    // longer than a tile takes to reach the fill passes

  task automatic stall_output(int case_index, output logic [15:0] tiles_in);
    u_spi.read_register(REG_TILES_IN, tiles_in);
    u_host.push_tile(case_index, 0);
    u_receiver.wait_background(u_receiver.background_count + 100, 100000.0);
    u_receiver.hold_ready_low(1000000);
  endtask

  task automatic send_and_settle(int case_index, int tile, int count, output logic [15:0] tiles_in);
    u_host.push_pixels(case_index, tile, 0, count);
    u_host.wait_sent(50000.0);
    #(FULL_SETTLE_NS);
    u_spi.read_register(REG_TILES_IN, tiles_in);
  endtask

  // With host_out_ready low the chip fills up until a complete tile waits in an input bank behind the
  // tile that the segmenter holds, and CTRL.core_reset is set. The same tiles are then sent again up
  // to half of the one that waited, and CTRL.io_reset drops the half tile with the complete tile in
  // the other bank. How many tiles the chip holds depends on their words, hence the same tiles. The
  // tiles after each reset come from other cases, so any word of a dropped tile is seen, and TILES_IN
  // shows that no dropped tile was read after the reset.
  task automatic run_reset_full_bank();
    logic [15:0] start;
    logic [15:0] tiles_in;
    int tiles = 1;

    load_case(CASE_WORKLOAD);
    load_case(CASE_MIXED);
    load_case(CASE_THRESHOLDS);
    power_on_reset();
    configure(CASE_WORKLOAD);

    // complete tile not yet read, the next one held back by host_in_ready
    stall_output(CASE_WORKLOAD, start);
    do begin
      send_and_settle(CASE_WORKLOAD, tiles, TILE_PIXELS, tiles_in);
      tiles++;
    end while (tiles_in - start == 16'(tiles) && tiles < case_tiles(CASE_WORKLOAD));
    if (tiles_in - start != 16'(tiles - 1))
      fail($sformatf("TILES_IN counts %0d of %0d tiles with host_out_ready low", tiles_in - start, tiles));
    note($sformatf("%s tile %0d waits in an input bank, %0d tiles read", now(), tiles - 1, tiles_in - start));

    enter_soft_reset(16'h0001, "CTRL.core_reset");
    u_receiver.hold_ready_low(0);
    configure(CASE_THRESHOLDS);
    u_host.push_tile(CASE_THRESHOLDS, 0);
    leave_soft_reset("CTRL.core_reset");
    u_host.push_tile(CASE_THRESHOLDS, 1);
    u_host.wait_sent(100000.0);
    finish_output(100000.0);

    // a tile left in its bank would be read and sent within this time
    #(FULL_SETTLE_NS);
    u_spi.check_register(REG_TILES_IN, tiles_in + 16'd2, "after the tiles that followed CTRL.core_reset");

    // complete tile in one bank, half a tile in the other
    configure(CASE_WORKLOAD);
    stall_output(CASE_WORKLOAD, start);
    for (int tile = 1; tile < tiles - 1; tile++)
      send_and_settle(CASE_WORKLOAD, tile, TILE_PIXELS, tiles_in);
    send_and_settle(CASE_WORKLOAD, tiles - 1, TILE_PIXELS / 2, tiles_in);
    note($sformatf("%s tile %0d complete in an input bank, tile %0d half received, %0d tiles read", now(),
             tiles - 2, tiles - 1, tiles_in - start));

    enter_soft_reset(16'h0002, "CTRL.io_reset");
    u_receiver.hold_ready_low(0);
    u_host.push_tile(CASE_MIXED, 0);
    leave_soft_reset("CTRL.io_reset");
    u_host.wait_sent(100000.0);
    finish_output(100000.0);
    #(FULL_SETTLE_NS);
    u_spi.check_register(REG_TILES_IN, tiles_in + 16'd1, "after the tile that followed CTRL.io_reset");
  endtask

  task automatic run_spi();
    logic [6:0] read_write [6] = '{REG_RANGE_SMOOTH, REG_RANGE_TEXT, REG_EDGE_DELTA, REG_EDGE_COUNT,
                                   REG_PASS_COUNT, REG_IRQ_ENABLE};
    logic [6:0] read_only [5] = '{REG_ID, REG_LANES, REG_TILES_IN, REG_TILES_OUT, REG_FILL_CYCLES};
    logic [6:0] unused [4] = '{7'h0D, 7'h0F, 7'h40, 7'h7F};
    logic [15:0] value;
    logic [63:0] stray_writes = {1'b0, REG_EDGE_COUNT, 16'h0044, 8'h00, 1'b0, REG_EDGE_COUNT, 16'h0071, 8'h00};
    int writes_checked = 0;

    load_case(CASE_MIXED);
    power_on_reset();
    check_reset_values("after power-on reset");

    // field widths
    foreach (read_write[i]) begin
      u_spi.write_checked(read_write[i], 16'hFFFF, "all ones");
      u_spi.write_checked(read_write[i], 16'h0000, "all zeros");
      u_spi.write_checked(read_write[i], 16'hA5A5, "pattern");
      u_spi.write_checked(read_write[i], 16'h5A5A, "pattern");
      writes_checked += 4;
    end
    u_spi.write_checked(REG_CTRL, 16'hFFFF, "CTRL all ones");
    u_spi.write_checked(REG_CTRL, 16'h0000, "CTRL cleared");
    writes_checked += 2;

    // read-only and unused addresses
    foreach (read_only[i]) begin
      u_spi.write_register(read_only[i], 16'hFFFF);
      u_spi.check_register(read_only[i], reset_value(read_only[i]), "write to a read-only register");
    end
    foreach (unused[i]) begin
      u_spi.write_register(unused[i], 16'hFFFF);
      u_spi.check_register(unused[i], 16'h0000, "unused address");
    end

    // two writes to one register
    u_spi.write_register(REG_EDGE_DELTA, 16'h0011);
    u_spi.write_register(REG_EDGE_DELTA, 16'h0022);
    u_spi.check_register(REG_EDGE_DELTA, 16'h0022, "second of two writes");

    // spi_cs_n raised 25 ns after the last edge, at eight phases of core_clk
    for (int phase = 0; phase < 8; phase++) begin
      @(posedge core_clk);
      #(core_period_ns * phase / 8.0 + 0.3);
      u_spi.write_register(REG_EDGE_DELTA, 16'h0040 + 16'(phase), 25.0);
      u_spi.check_register(REG_EDGE_DELTA, 16'h0040 + 16'(phase), $sformatf("short chip select, phase %0d/8", phase));
      writes_checked++;
    end

    // spi_cs_n raised before the last data bit
    u_spi.write_checked(REG_EDGE_COUNT, 16'h0005, "before aborted writes");
    u_spi.frame({1'b0, REG_EDGE_COUNT, 16'h003A, 8'h00}, 23, 30.0, value);
    u_spi.check_register(REG_EDGE_COUNT, 16'h0005, "write aborted after edge 22");
    u_spi.frame({1'b0, REG_EDGE_COUNT, 16'h0071, 8'h00}, 12, 30.0, value);
    u_spi.check_register(REG_EDGE_COUNT, 16'h0005, "write aborted after edge 11");
    u_spi.frame({1'b1, REG_ID, 8'h00, 16'h0000}, 20, 30.0, value);
    u_spi.check_register(REG_ID, CHIP_ID, "read after an aborted read");

    // edges after the last bit
    // The extra edges carry write commands where a frame counter that ran on past edge 31, or wrapped
    // after edge 63, would decode them.
    u_spi.frame({1'b0, REG_EDGE_COUNT, 16'h0033, 8'hFF}, 32, 50.0, value);
    u_spi.check_register(REG_EDGE_COUNT, 16'h0033, "write followed by extra edges");
    u_spi.frame({1'b0, REG_EDGE_COUNT, 16'h0036, 8'hFF}, 88, 50.0, value, stray_writes);
    u_spi.check_register(REG_EDGE_COUNT, 16'h0036, "write followed by 64 extra edges");
    u_spi.frame({1'b1, REG_ID, 8'h00, 16'h0000}, 88, 50.0, value, stray_writes);
    if (value !== CHIP_ID)
      fail($sformatf("read of ID followed by 56 extra edges returned 0x%04h", value));
    u_spi.check_register(REG_EDGE_COUNT, 16'h0036, "read followed by 56 extra edges");

    // IRQ_STATUS write one to clear
    u_host.push_stray(24'h123456);
    u_host.wait_sent(1000.0);
    #(500.0);
    u_spi.check_register(REG_IRQ_STATUS, 16'h0002, "pixel outside a tile");
    u_spi.write_checked(REG_IRQ_ENABLE, 16'h0002, "frame_error enabled");
    #(100.0);
    if (irq !== 1'b1)
      fail("irq low with frame_error set and enabled");
    u_spi.write_register(REG_IRQ_STATUS, 16'h0001);
    u_spi.check_register(REG_IRQ_STATUS, 16'h0002, "write of 1 to tile_done only");
    u_spi.write_register(REG_IRQ_STATUS, 16'h0002);
    u_spi.check_register(REG_IRQ_STATUS, 16'h0000, "write of 1 to frame_error");
    #(100.0);
    if (irq !== 1'b0)
      fail("irq high after IRQ_STATUS was cleared");

    // traffic with the registers set through the port
    configure(CASE_MIXED);
    u_host.push_tile(CASE_MIXED, 0);
    u_host.push_tile(CASE_MIXED, 1);
    u_host.wait_sent(100000.0);
    finish_output(100000.0);
    check_tile_counts(2, "after the tiles");
    note($sformatf("register writes read back: %0d, SPI frames: %0d", writes_checked, u_spi.frames));
  endtask

  task automatic run_framing();
    load_case(CASE_MIXED);
    power_on_reset();
    configure(CASE_MIXED);

    // pixel outside a tile, with the interrupt masked and then enabled
    u_spi.check_register(REG_IRQ_STATUS, 16'h0000, "before framing errors");
    u_host.push_stray(case_pixel(CASE_MIXED, 0, 5));
    u_host.wait_sent(1000.0);
    #(500.0);
    u_spi.check_register(REG_IRQ_STATUS, 16'h0002, "pixel outside a tile");
    if (irq !== 1'b0)
      fail("irq high with IRQ_ENABLE clear");
    u_spi.write_register(REG_IRQ_ENABLE, 16'h0002);
    #(100.0);
    if (irq !== 1'b1)
      fail("irq low with frame_error set and enabled");
    u_spi.write_register(REG_IRQ_STATUS, 16'h0002);
    u_spi.check_register(REG_IRQ_STATUS, 16'h0000, "frame_error cleared");
    u_spi.write_register(REG_IRQ_ENABLE, 16'h0001);
    #(100.0);
    if (irq !== 1'b0)
      fail("irq high after IRQ_STATUS was cleared");

    // tile_start in mid-tile drops the partial tile
    u_receiver.irq_at_tile_end = 1;
    u_host.push_pixels(CASE_MIXED, 0, 0, 300);
    u_host.push_tile(CASE_MIXED, 1);
    u_host.wait_sent(50000.0);
    if (irq !== 1'b0)
      fail("irq high with only frame_error set, which is not enabled");
    u_spi.check_register(REG_IRQ_STATUS, 16'h0002, "tile restarted in mid-tile");
    u_spi.write_register(REG_IRQ_STATUS, 16'h0002);

    // pixel after a complete tile
    u_host.push_tile(CASE_MIXED, 2);
    u_host.push_stray(case_pixel(CASE_MIXED, 2, 0));
    u_host.push_tile(CASE_MIXED, 3);
    u_host.wait_sent(200000.0);
    finish_output(200000.0);

    u_spi.check_register(REG_IRQ_STATUS, 16'h0003, "after the framing errors");
    check_tile_counts(3, "after the framing errors");
    if (irq !== 1'b1)
      fail("irq low with tile_done set and enabled");
    u_spi.write_register(REG_IRQ_STATUS, 16'h0003);
    u_spi.check_register(REG_IRQ_STATUS, 16'h0000, "all events cleared");
    if (irq !== 1'b0)
      fail("irq high after IRQ_STATUS was cleared");
  endtask

  // RUN SELECTION
  initial begin
    string test;
    int seed;
    real watchdog_us;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    case (test)
      "limits", "rst_n", "backpressure", "reset_close", "pages": watchdog_us = 900.0;
      "reset_full_bank":                                        watchdog_us = 1500.0;
      "workload":                                               watchdog_us = 600.0;
      default:                                                  watchdog_us = 500.0;
    endcase
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run %s passed %0.0f us, %s", test, watchdog_us, u_receiver.progress()));
        end_run();
      end
    join_none

    note($sformatf("run %s, core_clk period %0.3f ns", test, core_period_ns));
    case (test)
      "workload":        run_workload();
      "mixed":           run_mixed();
      "limits":          run_limits();
      "nofill":          run_nofill();
      "backpressure":    run_backpressure();
      "rst_n":           run_rst_n();
      "reset_close":     run_reset_close();
      "resume_mid_tile": run_resume_mid_tile();
      "pages":           run_pages();
      "reset_full_bank": run_reset_full_bank();
      "spi":             run_spi();
      "framing":         run_framing();
      default:           fail({"unknown run ", test});
    endcase
    note($sformatf("%s run %s done, %0d SPI frames, %0d pixels taken", now(), test, u_spi.frames,
                   u_host.pixels_taken));
    end_run();
  end

endmodule
