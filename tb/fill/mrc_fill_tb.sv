module mrc_fill_tb;
  import mrc_fill_cases_pkg::*;

  // PORTS
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        load_valid = 1'b0;
  wire         load_ready;
  logic [24:0] load_pixel = '0;
  wire         unload_valid;
  logic        unload_ready = 1'b0;
  wire  [23:0] unload_pixel;
  logic [5:0]  cfg_pass_count = '0;
  wire         stat_busy;
  wire         stat_done;
  wire  [15:0] stat_fill_cycles;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [2:0]  scan_in = 3'b000;
  wire  [2:0]  scan_out;

  mrc_fill dut (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .load_valid       (load_valid),
    .load_ready       (load_ready),
    .load_pixel       (load_pixel),
    .unload_valid     (unload_valid),
    .unload_ready     (unload_ready),
    .unload_pixel     (unload_pixel),
    .cfg_pass_count   (cfg_pass_count),
    .stat_busy        (stat_busy),
    .stat_done        (stat_done),
    .stat_fill_cycles (stat_fill_cycles),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // CLOCK
  real    period_ns = 8.474;
  bit     clock_running = 1;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = clock_running ? ~core_clk : 1'b0;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  function automatic void error(string message);
    fail($sformatf("cycle %0d: %s", cycle, message));
  endfunction

  // WATCHDOGS
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int IDLE_CYCLES = 12000;

  int idle_cycles = 0;

  initial begin
    #(period_ns * WATCHDOG_CYCLES);
    error($sformatf("watchdog: run not finished after %0d cycles", WATCHDOG_CYCLES));
  end

  // LOAD DRIVER
  logic [24:0] load_queue [$];
  int          load_gap_percent = 0;
  int          pixels_loaded = 0;
  longint      last_load_cycle = 0;

  // Valid is held with its pixel until taken, and a pixel is offered without waiting for ready.
  always @(posedge core_clk) begin
    if (!rst_n) begin
      load_valid <= load_queue.size() > 0;
      load_pixel <= load_queue.size() > 0 ? load_queue[0] : 25'($urandom);
    end else begin
      if (load_valid && load_ready) begin
        void'(load_queue.pop_front());
        pixels_loaded <= pixels_loaded + 1;
        last_load_cycle <= cycle;
      end
      if (!(load_valid && !load_ready)) begin
        if (load_queue.size() > 0 && $urandom_range(99) >= load_gap_percent) begin
          load_valid <= 1'b1;
          load_pixel <= load_queue[0];
        end else begin
          load_valid <= 1'b0;
          load_pixel <= 25'($urandom);
        end
      end
    end
  end

  // UNLOAD READY
  localparam int READY_HIGH = 0;
  localparam int READY_BURSTS = 1;
  localparam int READY_LOW = 2;

  int unload_mode = READY_HIGH;
  int burst_left = 0;
  int burst_percent = 100;

  always @(posedge core_clk) begin
    case (unload_mode)
      READY_HIGH: unload_ready <= 1'b1;
      READY_LOW: unload_ready <= 1'b0;
      default: begin
        if (burst_left == 0) begin
          burst_left <= int'($urandom_range(64, 4));
          case ($urandom_range(3))
            0: burst_percent <= 100;
            1: burst_percent <= 70;
            2: burst_percent <= 30;
            default: burst_percent <= 0;
          endcase
        end else begin
          burst_left <= burst_left - 1;
        end
        unload_ready <= $urandom_range(99) < burst_percent;
      end
    endcase
  end

  // UNLOAD CHECKER
  typedef struct {
    logic [23:0] pixel;
    int          tile;
    int          index;
  } expected_t;

  expected_t expected_queue [$];
  string     tile_label [int];
  int        pixels_unloaded = 0;
  int        tiles_unloaded = 0;
  bit        reset_previous = 0;
  bit        unload_waiting = 0;
  logic [23:0] unload_held = '0;

  always @(posedge core_clk) begin
    expected_t expected;

    // Outputs are judged from the second edge in reset, because a first reset with no falling edge
    // of rst_n acts only at the first clock edge. The edge after release still sees reset values.
    if (reset_previous) begin
      if (load_ready)
        error("load_ready high in reset");
      if (unload_valid)
        error("unload_valid high in reset");
    end
    if (reset_previous && !rst_n && (stat_busy || stat_done))
      error("stat_busy or stat_done high in reset, with no tile in its passes");

    // valid and pixel hold until taken
    if (rst_n && unload_waiting) begin
      if (!unload_valid)
        error("unload_valid fell before its pixel was taken");
      else if (unload_pixel != unload_held)
        error($sformatf("unload_pixel changed from %06h to %06h before it was taken", unload_held,
                        unload_pixel));
    end

    if (rst_n && unload_valid && unload_ready) begin
      if (expected_queue.size() == 0)
        error($sformatf("unload pixel %06h with no tile outstanding", unload_pixel));
      expected = expected_queue.pop_front();
      if (unload_pixel != expected.pixel)
        error($sformatf("%s, unload pixel %0d (line %0d, column %0d): %06h, expected %06h",
                        tile_label[expected.tile], expected.index, expected.index / 32,
                        expected.index % 32, unload_pixel, expected.pixel));
      pixels_unloaded <= pixels_unloaded + 1;
      if (expected.index == TILE_PIXELS - 1)
        tiles_unloaded <= tiles_unloaded + 1;
    end

    reset_previous <= !rst_n;
    unload_waiting <= rst_n && unload_valid && !unload_ready;
    unload_held <= unload_pixel;
  end

  // STATUS MONITOR
  // A tile's own count is the number of edges with stat_busy high since the previous stat_done,
  // up to and including its own stat_done. stat_fill_cycles must be within one of it.
  int   lanes = 4;
  bit   stat_checked = 1;
  bit   stat_last = 0;             // the stat ports are not judged after the last tile with passes
  int   stat_passes [$];
  int   stat_own_log [$];
  int   stat_port_log [$];
  int   stat_pass_log [$];
  int   busy_count = 0;
  int   done_count = 0;
  bit   done_previous = 0;
  bit   stat_holding = 0;
  logic [15:0] stat_held = '0;

  always @(posedge core_clk) begin
    int own;
    int passes;

    if (!rst_n) begin
      busy_count <= 0;
      done_previous <= 1'b0;
      stat_holding <= 1'b0;
    end else if (stat_checked) begin
      own = busy_count + (stat_busy ? 1 : 0);
      if (stat_done && done_previous)
        error("stat_done high in two cycles running");

      if (stat_done) begin
        if (stat_passes.size() == 0)
          error("stat_done with no tile in its passes");
        passes = stat_passes.pop_front();
        if (stat_last && stat_passes.size() == 0)
          stat_checked = 0;
        if (own < passes * TILE_PIXELS / lanes)
          error($sformatf("PASS_COUNT %0d in %0d cycles, under the %0d that its writes take alone",
                          passes, own, passes * TILE_PIXELS / lanes));
        if (int'(stat_fill_cycles) < own - 1 || int'(stat_fill_cycles) > own + 1)
          error($sformatf("stat_fill_cycles %0d, counted %0d from stat_busy to stat_done",
                          stat_fill_cycles, own));
        stat_own_log.push_back(own);
        stat_port_log.push_back(int'(stat_fill_cycles));
        stat_pass_log.push_back(passes);
        stat_held <= stat_fill_cycles;
        stat_holding <= 1'b1;
        busy_count <= 0;
        done_count <= done_count + 1;
      end else begin
        if (stat_holding && stat_fill_cycles != stat_held)
          error($sformatf("stat_fill_cycles changed from %0d to %0d before the next stat_done",
                          stat_held, stat_fill_cycles));
        busy_count <= own;
      end
      done_previous <= stat_done;
    end
  end

  // PROGRESS
  always @(posedge core_clk) begin
    if ((load_valid && load_ready) || (unload_valid && unload_ready) || stat_done || !rst_n ||
        (expected_queue.size() == 0 && load_queue.size() == 0))
      idle_cycles <= 0;
    else if (idle_cycles == IDLE_CYCLES)
      error($sformatf("no transfer and no stat_done for %0d cycles, %0d pixels to load, %0d to unload",
                      IDLE_CYCLES, load_queue.size(), expected_queue.size()));
    else
      idle_cycles <= idle_cycles + 1;
  end

  // PASS_COUNT CHANGES
  // cfg_pass_count shows a tile's count from the last pixel of the tile before it until its own pixel
  // 0 is taken, and otherwise counts that no tile of the case has, changed every 64 cycles.
  bit pass_change = 0;
  int pass_case = 0;

  always @(negedge core_clk)
    if (pass_change) begin
      int next_tile;
      int loading;

      next_tile = (pixels_loaded + 1) / TILE_PIXELS;
      loading = pixels_loaded / TILE_PIXELS;
      if (pixels_loaded % TILE_PIXELS == 0 && loading < case_tiles(pass_case))
        cfg_pass_count = 6'(tile_passes(pass_case, loading));
      else if (pixels_loaded % TILE_PIXELS == TILE_PIXELS - 1 && next_tile < case_tiles(pass_case))
        cfg_pass_count = 6'(tile_passes(pass_case, next_tile));
      else
        cfg_pass_count = 6'(tile_passes(pass_case, loading < case_tiles(pass_case) ? loading : loading - 1)
                            + (cycle / 64 % 2 == 0 ? 32 : 16));
    end

  // COMMON STEPS
  int tiles_queued = 0;

  task automatic next_cycle(int count = 1);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_until_loaded(int pixels, int timeout, string what);
    for (int waited = 0; pixels_loaded < pixels; waited++) begin
      if (waited == timeout)
        error($sformatf("%s: %0d of %0d pixels taken after %0d cycles", what, pixels_loaded, pixels,
                        timeout));
      next_cycle();
    end
  endtask

  task automatic wait_for_done(int count, int timeout, string what);
    for (int waited = 0; done_count < count; waited++) begin
      if (waited == timeout)
        error($sformatf("%s: no stat_done after %0d cycles", what, timeout));
      next_cycle();
    end
  endtask

  task automatic wait_for_busy(int timeout, string what);
    for (int waited = 0; !stat_busy; waited++) begin
      if (waited == timeout)
        error($sformatf("%s: stat_busy low for %0d cycles", what, timeout));
      next_cycle();
    end
  endtask

  task automatic queue_tile(int index, int tile, int passes);
    for (int pixel = 0; pixel < TILE_PIXELS; pixel++)
      load_queue.push_back(load_word(index, tile, pixel));
    for (int pixel = 0; pixel < TILE_PIXELS; pixel++)
      expected_queue.push_back('{pixel: unload_word(index, tile, pixel), tile: tiles_queued,
                                 index: pixel});
    tile_label[tiles_queued] = $sformatf("tile %0d (%s tile %0d)", tiles_queued, case_names[index],
                                         tile);
    if (passes > 0)
      stat_passes.push_back(passes);
    tiles_queued++;
  endtask

  // Tiles still queued are dropped by the reset, and so is their place in the status order.
  task automatic drop_queued_tiles();
    int pixels = expected_queue.size();
    load_queue.delete();
    expected_queue.delete();
    stat_passes.delete();
    $display("cycle %0d: %0d pixels of queued tiles dropped", cycle, pixels);
  endtask

  longint release_cycle = 0;

  task automatic release_reset();
    next_cycle(4);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  task automatic check_reset_outputs(string what);
    #(1.0);
    if (load_ready || unload_valid)
      error($sformatf("%s: load_ready %0b, unload_valid %0b 1 ns after rst_n fell", what, load_ready,
                      unload_valid));
  endtask

  task automatic finish_tiles(int timeout);
    for (int waited = 0; expected_queue.size() > 0; waited++) begin
      if (waited == timeout)
        error($sformatf("%0d pixels not unloaded after %0d cycles", expected_queue.size(), timeout));
      next_cycle();
    end
    next_cycle(300);
    if (unload_valid)
      error("unload_valid high with every tile unloaded");
    if (stat_checked && stat_passes.size() != 0)
      error($sformatf("%0d tiles unloaded without stat_done", stat_passes.size()));
    if (load_queue.size() != 0)
      error($sformatf("%0d pixels never taken", load_queue.size()));
  endtask

  function automatic int pass_cycles(int own, int passes);
    return (own + passes - 1) / passes;
  endfunction

  // RUNS
  task automatic run_case(int index, int gap_percent, int mode);
    int passes;
    string ready_text = mode == READY_HIGH ? "high" : "in random bursts";

    load_case(index);
    passes = case_passes(index);
    lanes = case_lanes(index);
    cfg_pass_count = 6'(passes);
    stat_checked = passes > 0;
    load_gap_percent = gap_percent;
    unload_mode = mode;
    release_reset();

    for (int tile = 0; tile < case_tiles(index); tile++)
      queue_tile(index, tile, passes);
    finish_tiles(case_tiles(index) * (passes + 2) * 200 + 4000);

    $display("%s: %0d tiles, %0d pixels compared with unload.hex, load gaps %0d%%, unload_ready %s",
             case_names[index], tiles_unloaded, pixels_unloaded, gap_percent, ready_text);
    if (stat_checked)
      for (int tile = 0; tile < stat_own_log.size(); tile++)
        $display("tile %0d: %0d fill cycles counted, stat_fill_cycles %0d", tile, stat_own_log[tile],
                 stat_port_log[tile]);
    else
      $display("stat ports not compared at PASS_COUNT 0");
  endtask

  task automatic run_passes30();
    int passes;
    int worst = 0;

    run_case(CASE_PASSES30, 0, READY_HIGH);
    passes = case_passes(CASE_PASSES30);
    if (stat_own_log.size() != case_tiles(CASE_PASSES30))
      error($sformatf("%0d stat_done pulses for %0d tiles", stat_own_log.size(),
                      case_tiles(CASE_PASSES30)));
    foreach (stat_own_log[tile])
      if (pass_cycles(stat_own_log[tile], passes) > worst)
        worst = pass_cycles(stat_own_log[tile], passes);
    $display("worst tile: %0d cycles a pass at PASS_COUNT %0d, LANES %0d", worst, passes, lanes);
    $display("FIGURE pass_overhead_cycles %0d", worst - TILE_PIXELS / lanes);
  endtask

  // Three tiles are the most the banks hold: one waits to unload, one has filled behind it, and the
  // third is loaded into the bank that the second's passes freed. A fourth must not be taken.
  task automatic run_ports();
    int held_pixel;
    int reference;

    load_case(CASE_PASSES30);
    load_case(CASE_PASSES1);
    lanes = case_lanes(CASE_PASSES30);
    cfg_pass_count = 6'd30;
    unload_mode = READY_LOW;
    release_reset();

    queue_tile(CASE_PASSES30, 0, 30);
    queue_tile(CASE_PASSES1, 0, 1);
    queue_tile(CASE_PASSES30, 1 % case_tiles(CASE_PASSES30), 30);
    queue_tile(CASE_PASSES30, 2 % case_tiles(CASE_PASSES30), 30);

    // tile 1 takes PASS_COUNT 1 with its pixel 0, which follows the last pixel of tile 0
    wait_until_loaded(1, 100, "pixel 0 of tile 0");
    cfg_pass_count = 6'd1;

    // cfg_pass_count changed inside the first tile's passes, with tile 1 loaded
    wait_for_busy(2000, "tile 0 passes");
    next_cycle(400);
    if (!stat_busy || done_count != 0)
      error("tile 0 left its passes within 400 cycles of PASS_COUNT 30");
    cfg_pass_count = 6'd63;
    next_cycle(500);
    if (!stat_busy || done_count != 0)
      error("tile 0 left its passes within 900 cycles of PASS_COUNT 30");
    cfg_pass_count = 6'd1;
    $display("cycle %0d: cfg_pass_count 63 and then 1 in the passes of tile 0", cycle);

    // 30 is set inside the pass of tile 1, before pixel 0 of tile 2 is taken
    wait_for_done(1, 4000, "tile 0 passes");
    next_cycle(8);
    wait_for_busy(32, "tile 1 pass, with a loaded and a free bank");
    if (done_count != 1)
      error("tile 1 pass ended within 8 cycles");
    cfg_pass_count = 6'd30;
    $display("cycle %0d: cfg_pass_count 30 in the pass of tile 1", cycle);
    wait_for_done(2, 400, "tile 1 pass");

    // all banks held while unload_ready is low
    wait_until_loaded(3 * TILE_PIXELS, 1000, "third tile with unload_ready low");
    held_pixel = int'(expected_queue[0].pixel);
    for (int waited = 0; waited < 2000; waited++) begin
      if (load_ready)
        error("load_ready high with three tiles in the banks");
      if (stat_busy)
        error("stat_busy high with no free bank for a pass");
      if (!unload_valid || unload_pixel != 24'(held_pixel))
        error($sformatf("unload_valid %0b, pixel %06h while unload_ready is low, expected %06h",
                        unload_valid, unload_pixel, held_pixel));
      if (!load_valid)
        error("bench did not offer the fourth tile");
      next_cycle();
    end
    if (pixels_loaded != 3 * TILE_PIXELS)
      error($sformatf("%0d pixels taken with unload_ready low, expected 3 tiles", pixels_loaded));
    $display("cycle %0d: 3 tiles held with unload_ready low, the fourth refused for 2000 cycles",
             cycle);

    unload_mode = READY_BURSTS;
    finish_tiles(20000);
    $display("%0d tiles, %0d pixels compared with unload.hex", tiles_unloaded, pixels_unloaded);

    // tile 0 ran the 30 passes sampled with its pixel 0
    reference = stat_own_log[2];
    foreach (stat_own_log[tile])
      $display("tile %0d: PASS_COUNT %0d, %0d fill cycles counted, stat_fill_cycles %0d", tile,
               stat_pass_log[tile], stat_own_log[tile], stat_port_log[tile]);
    if (stat_own_log[0] < reference - 1 || stat_own_log[0] > reference + 1 ||
        stat_own_log[3] < reference - 1 || stat_own_log[3] > reference + 1)
      error("tiles of PASS_COUNT 30 differ by more than a cycle in fill cycles");
    if (stat_own_log[1] * 20 >= reference)
      error("tile 1 took more than one and a half passes' time at PASS_COUNT 1");
  endtask

  // Tiles are loaded back to back, each with its own PASS_COUNT. A pass costs at most 12 cycles over
  // its writes.
  localparam int PASS_OVERHEAD_CYCLES = 12;

  task automatic run_pass_change();
    int index = CASE_PASS_CHANGE;
    int passes;
    int limit;

    load_case(index);
    lanes = case_lanes(index);
    pass_case = index;
    pass_change = 1;
    stat_last = 1;
    release_reset();

    for (int tile = 0; tile < case_tiles(index); tile++) begin
      for (int other = 0; other < case_tiles(index); other++)
        if ((tile_passes(index, tile) + 16) % 64 == tile_passes(index, other)
            || (tile_passes(index, tile) + 32) % 64 == tile_passes(index, other))
          error($sformatf("tile %0d: the changed counts meet the count of tile %0d", tile, other));
      queue_tile(index, tile, tile_passes(index, tile));
    end
    finish_tiles(20000);

    foreach (stat_own_log[tile]) begin
      passes = stat_pass_log[tile];
      limit = passes * (TILE_PIXELS / lanes + PASS_OVERHEAD_CYCLES);
      $display("tile %0d: PASS_COUNT %0d, %0d fill cycles counted, stat_fill_cycles %0d", tile, passes,
               stat_own_log[tile], stat_port_log[tile]);
      if (stat_port_log[tile] > limit)
        error($sformatf("tile %0d: stat_fill_cycles %0d is over the %0d of %0d passes", tile, stat_port_log[tile],
                        limit, passes));
    end
    $display("%0d tiles, %0d pixels compared with unload.hex", tiles_unloaded, pixels_unloaded);
  endtask

  task automatic wait_for_tiles(int count, int timeout, string what);
    for (int waited = 0; tiles_unloaded < count; waited++) begin
      if (waited == timeout)
        error($sformatf("%s: %0d tiles unloaded after %0d cycles", what, tiles_unloaded, timeout));
      next_cycle();
    end
  endtask

  // The next tile is held on load_valid through the reset, so it stands in the first cycle after
  // release.
  task automatic restart_after_reset(int index, int first_tile, string what);
    int taken = pixels_loaded;

    drop_queued_tiles();
    queue_tile(index, first_tile % case_tiles(index), case_passes(index));
    queue_tile(index, (first_tile + 1) % case_tiles(index), case_passes(index));
    release_reset();
    if (!load_valid)
      error("bench did not offer a pixel in the first cycle after release");
    wait_until_loaded(taken + 1, 100, {"first pixel after reset ", what});
    $display("cycle %0d: reset %s, first pixel after release taken at edge %0d after it", cycle, what,
             last_load_cycle - release_cycle + 1);
  endtask

  task automatic run_reset();
    int index = CASE_PASSES30;
    int unloaded;

    load_case(index);
    lanes = case_lanes(index);
    cfg_pass_count = 6'(case_passes(index));
    release_reset();

    // mid-load, clock running
    queue_tile(index, 0, case_passes(index));
    wait_until_loaded(100, 1000, "first tile");
    while (!load_ready)
      next_cycle();
    #(period_ns / 8.0);
    rst_n = 1'b0;
    check_reset_outputs("mid-load");
    restart_after_reset(index, 1, "100 pixels into a load");

    // mid-pass, clock stopped inside the reset
    wait_for_tiles(1, 4000, "tile after the load reset");
    next_cycle(300);
    if (!stat_busy)
      error("second tile after the load reset not in its passes");
    #(period_ns / 8.0);
    rst_n = 1'b0;
    check_reset_outputs("mid-pass");
    next_cycle(2);
    clock_running = 0;
    #(period_ns * 12.1);
    clock_running = 1;
    restart_after_reset(index, 3, "in a pass, core_clk stopped for 12 periods of it");

    // mid-unload, reset asserted with the clock stopped
    unload_mode = READY_BURSTS;
    wait_for_tiles(2, 8000, "tile after the pass reset");
    unloaded = pixels_unloaded;
    while (pixels_unloaded < unloaded + 100 || !unload_valid)
      next_cycle();
    clock_running = 0;
    #(period_ns * 2.0);
    if (!unload_valid)
      error("unload_valid fell with core_clk stopped");
    rst_n = 1'b0;
    check_reset_outputs("mid-unload with core_clk stopped");
    #(period_ns * 10.1);
    clock_running = 1;
    restart_after_reset(index, 1, "100 pixels into an unload, asserted with core_clk stopped");

    finish_tiles(20000);
    $display("%0d tiles in full and %0d pixels in all compared with unload.hex", tiles_unloaded,
             pixels_unloaded);
  endtask

  // MAIN
  initial begin
    string test = "passes30";

    void'($value$plusargs("test=%s", test));
    $display("run %s, core_clk period %0.3f ns", test, period_ns);
    next_cycle(3);

    case (test)
      "passes30": run_passes30();
      "passes0": run_case(CASE_PASSES0, 0, READY_HIGH);
      "passes1": run_case(CASE_PASSES1, 0, READY_HIGH);
      "passes63": run_case(CASE_PASSES63, 0, READY_HIGH);
      "allholes": run_case(CASE_ALLHOLES, 0, READY_HIGH);
      "noholes": run_case(CASE_NOHOLES, 0, READY_HIGH);
      "single": run_case(CASE_SINGLE, 0, READY_HIGH);
      "backpressure": run_case(CASE_PASSES30, 35, READY_BURSTS);
      "reset": run_reset();
      "ports": run_ports();
      "pass_change": run_pass_change();
      default: error({"unknown run ", test});
    endcase

    if (!failed)
      $display("BENCH PASS");
    $finish;
  end
endmodule
