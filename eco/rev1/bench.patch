--- a/tb/chip/mrc_bench_pkg.sv
+++ b/tb/chip/mrc_bench_pkg.sv
@@ -39,9 +39,17 @@
   localparam logic [6:0] REG_TILES_IN     = 7'h0A;
   localparam logic [6:0] REG_TILES_OUT    = 7'h0B;
   localparam logic [6:0] REG_FILL_CYCLES  = 7'h0C;
-  localparam int REGISTER_COUNT = 13;
+  localparam logic [6:0] REG_REVISION     = 7'h0D;
+  localparam int REGISTER_COUNT = 14;
 
   localparam logic [15:0] CHIP_ID = 16'h4D52;
+  localparam logic [15:0] CHIP_REVISION = 16'h0001;
+
+  // INTERRUPT EVENTS
+  localparam logic [15:0] IRQ_TILE_DONE   = 16'h0001;
+  localparam logic [15:0] IRQ_FRAME_ERROR = 16'h0002;
+  localparam logic [15:0] IRQ_FILL_LATE   = 16'h0004;
+  localparam int FILL_LATE_CYCLES = 2417;  // above this, loading FILL_CYCLES sets fill_late
 
   string case_names [CASE_COUNT] = '{"chip_workload", "chip_mixed", "chip_limits", "chip_nofill", "chip_thresholds",
                                     "chip_pages"};
@@ -233,12 +241,14 @@
   // REGISTER VALUES
   function automatic logic [15:0] field_mask(logic [6:0] address);
     case (address)
-      REG_CTRL, REG_IRQ_ENABLE, REG_IRQ_STATUS:                   return 16'h0003;
+      REG_CTRL:                                                   return 16'h0003;
+      REG_IRQ_ENABLE, REG_IRQ_STATUS:                             return 16'h0007;
       REG_RANGE_SMOOTH, REG_RANGE_TEXT, REG_EDGE_DELTA:           return 16'h00FF;
       REG_EDGE_COUNT:                                             return 16'h007F;
       REG_PASS_COUNT:                                             return 16'h003F;
       REG_LANES:                                                  return 16'h0007;
-      REG_ID, REG_TILES_IN, REG_TILES_OUT, REG_FILL_CYCLES:       return 16'hFFFF;
+      REG_ID, REG_TILES_IN, REG_TILES_OUT, REG_FILL_CYCLES,
+      REG_REVISION:                                               return 16'hFFFF;
       default:                                                    return 16'h0000;
     endcase
   endfunction
@@ -260,6 +270,7 @@
       REG_EDGE_COUNT:   return 16'h0008;
       REG_PASS_COUNT:   return lanes_built == 2 ? 16'd16 : 16'd30;
       REG_LANES:        return 16'(lanes_built);
+      REG_REVISION:     return CHIP_REVISION;
       default:          return 16'h0000;
     endcase
   endfunction
@@ -267,7 +278,7 @@
   function automatic string register_name(logic [6:0] address);
     string names [REGISTER_COUNT] = '{"ID", "CTRL", "RANGE_SMOOTH", "RANGE_TEXT", "EDGE_DELTA", "EDGE_COUNT",
                                       "PASS_COUNT", "LANES", "IRQ_ENABLE", "IRQ_STATUS", "TILES_IN", "TILES_OUT",
-                                      "FILL_CYCLES"};
+                                      "FILL_CYCLES", "REVISION"};
     if (address < REGISTER_COUNT)
       return names[address];
     return $sformatf("address 0x%02h", address);
--- a/tb/chip/mrc_chip_tb.sv
+++ b/tb/chip/mrc_chip_tb.sv
@@ -274,6 +274,90 @@
     u_host.push_pixels(case_index, next_tile, 1, TILE_PIXELS - 1);
   endtask
 
+  // FILL_LATE TIMING
+  // irq is driven from IRQ_STATUS & IRQ_ENABLE through one register, so with fill_late alone enabled
+  // its edges mark the core cycle of an event or of a clearing write, one cycle late in both cases.
+  localparam real EDGE23_NS = 1175.0;           // frame start to edge 23 of a write
+
+  real core_rise_ns = 0.0;
+  real edge23_ns = 0.0;
+  real irq_rise_ns = 0.0;
+  real irq_fall_ns = 0.0;
+  int  irq_rises = 0;
+  int  irq_falls = 0;
+  bit  irq_quiet = 0;                           // irq must not rise
+
+  always @(posedge core_clk)
+    core_rise_ns = $realtime;
+
+  always @(u_spi.last_edge)
+    edge23_ns = $realtime;
+
+  always @(posedge irq) begin
+    irq_rise_ns = $realtime;
+    irq_rises++;
+    if (irq_quiet)
+      fail("irq rose with no enabled event due");
+  end
+
+  always @(negedge irq) begin
+    irq_fall_ns = $realtime;
+    irq_falls++;
+  end
+
+  // Waits for the start of a write frame whose edge 23 falls midway between two rising edges of
+  // core_clk, within half a core period of the time given. The synchronizer then takes the write
+  // in the same core cycle each time.
+  task automatic wait_frame_start(real target_ns);
+    real edge_ns = core_rise_ns + core_period_ns / 2.0 + $floor((target_ns - core_rise_ns) / core_period_ns)
+                   * core_period_ns;
+    if (edge_ns - EDGE23_NS < $realtime)
+      fail($sformatf("write frame for %0.3f ns would start in the past", target_ns));
+    else
+      #(edge_ns - EDGE23_NS - $realtime);
+  endtask
+
+  // Delay from edge 23 of a write that clears fill_late to the fall of irq, with fill_late set and
+  // enabled alone.
+  task automatic measure_clear_delay(output real delay_ns);
+    int falls = irq_falls;
+    wait_frame_start($realtime + 2.0 * EDGE23_NS);
+    u_spi.write_register(REG_IRQ_STATUS, IRQ_FILL_LATE);
+    #(200.0);
+    if (irq_falls != falls + 1 || irq !== 1'b0)
+      fail("irq did not fall once when fill_late was cleared");
+    delay_ns = irq_fall_ns - edge23_ns;
+    note($sformatf("%s irq falls %0.3f ns after edge 23 of the clearing write", now(), delay_ns));
+  endtask
+
+  // Sends a tile and waits for its words, with FILL_CYCLES read back and IRQ_STATUS checked against
+  // it. IRQ_STATUS is cleared first. With fill_late enabled alone, irq must rise once for a late
+  // tile and stay low otherwise. Returns the delay from the tile's last pixel to the rise of irq.
+  task automatic send_fill_tile(int case_index, int tile, int passes, output logic [15:0] fill_cycles,
+                                output real irq_delay_ns);
+    int taken = u_host.pixels_taken;
+    int rises = irq_rises;
+    bit late;
+
+    set_pass_count(passes);
+    u_spi.write_register(REG_IRQ_STATUS, IRQ_TILE_DONE | IRQ_FILL_LATE);
+    u_spi.check_register(REG_IRQ_ENABLE, IRQ_FILL_LATE, "before a fill_late tile");
+    u_host.push_tile(case_index, tile);
+    u_host.wait_taken(taken + TILE_PIXELS, 50000.0);
+    u_host.wait_sent(50000.0);
+    finish_output(100000.0);
+    u_spi.read_register(REG_FILL_CYCLES, fill_cycles);
+    check_fill_cycles(passes, fill_cycles, "tile without text");
+    late = int'(fill_cycles) > FILL_LATE_CYCLES;
+    u_spi.check_register(REG_IRQ_STATUS, IRQ_TILE_DONE | (late ? IRQ_FILL_LATE : 16'h0000),
+                         $sformatf("tile of %0d passes, FILL_CYCLES %0d", passes, fill_cycles));
+    if (irq !== late || irq_rises != rises + int'(late))
+      fail($sformatf("irq rose %0d times and is %b after a tile of FILL_CYCLES %0d, fill_late enabled alone",
+                     irq_rises - rises, irq, fill_cycles));
+    irq_delay_ns = irq_rise_ns - u_host.last_taken_ns;
+    note($sformatf("%s %0d passes: FILL_CYCLES %0d, IRQ_STATUS.fill_late %0d", now(), passes, fill_cycles, late));
+  endtask
+
   // RUNS
   localparam int HOLD_CYCLES = 2500;
 
@@ -324,14 +408,182 @@
     send_case(CASE_LIMITS);
     u_host.wait_sent(400000.0);
     finish_output(400000.0);
+    check_fill_late(int'(config_value(CASE_LIMITS, 4)), "after the limit tiles");
 
     configure(CASE_THRESHOLDS);
     send_case(CASE_THRESHOLDS);
     u_host.wait_sent(200000.0);
     finish_output(200000.0);
     check_tile_counts(case_tiles(CASE_LIMITS) + case_tiles(CASE_THRESHOLDS), "after the limit cases");
+    check_fill_late(int'(config_value(CASE_THRESHOLDS, 4)), "after the threshold tiles");
+
+    run_fill_late();
+  endtask
+
+  // Reads FILL_CYCLES after tiles of one PASS_COUNT, and IRQ_STATUS with it, then clears IRQ_STATUS.
+  task automatic check_fill_late(int passes, string context_text);
+    logic [15:0] fill_cycles;
+    u_spi.read_register(REG_FILL_CYCLES, fill_cycles);
+    check_fill_cycles(passes, fill_cycles, context_text);
+    u_spi.check_register(REG_IRQ_STATUS,
+                         IRQ_TILE_DONE | (int'(fill_cycles) > FILL_LATE_CYCLES ? IRQ_FILL_LATE : 16'h0000),
+                         $sformatf("%s, FILL_CYCLES %0d", context_text, fill_cycles));
+    u_spi.write_register(REG_IRQ_STATUS, 16'h00FF);
+    u_spi.check_register(REG_IRQ_STATUS, 16'h0000, {context_text, ", cleared"});
+  endtask
+
+  // A pass takes 256 / LANES cycles and at most 12 more.
+  task automatic check_fill_cycles(int passes, logic [15:0] fill_cycles, string context_text);
+    int words = 256 / lanes_built;
+    if (int'(fill_cycles) < passes * words || int'(fill_cycles) > passes * (words + 12))
+      fail($sformatf("%s: FILL_CYCLES %0d for %0d passes of %0d words", context_text, fill_cycles, passes, words));
+  endtask
+
+  task automatic set_pass_count(int passes);
+    u_spi.write_checked(REG_PASS_COUNT, 16'(passes), "PASS_COUNT");
+    settings_now[SETTING_COUNT - 1] = 16'(passes);
+  endtask
+
+  // FILL_LATE
+  // Tile 0 of the limit case has no text block under its thresholds, so it has no holes and its
+  // words are the same for every PASS_COUNT.
+  localparam int PASS_BELOW_LATE = 33;          // 2,376 fill cycles at four lanes
+  localparam int PASS_ABOVE_LATE = 34;          // 2,448
+  localparam int CLEAR_ATTEMPTS = 8;
+
+  task automatic run_fill_late();
+    logic [15:0] below;
+    logic [15:0] above;
+    real unused_ns;
+    real event_delay_ns;
+    real clear_delay_ns;
+
+    if (lanes_built != 4)
+      fail($sformatf("the fill_late pass counts are set for four lanes, LANES is %0d", lanes_built));
+    configure(CASE_LIMITS);
+    u_spi.write_checked(REG_IRQ_ENABLE, IRQ_FILL_LATE, "fill_late enabled alone");
+
+    // either side of the limit
+    send_fill_tile(CASE_LIMITS, 0, PASS_BELOW_LATE, below, unused_ns);
+    send_fill_tile(CASE_LIMITS, 0, PASS_ABOVE_LATE, above, event_delay_ns);
+    if (int'(below) > FILL_LATE_CYCLES || int'(above) <= FILL_LATE_CYCLES)
+      fail($sformatf("PASS_COUNT %0d and %0d give FILL_CYCLES %0d and %0d, not either side of %0d", PASS_BELOW_LATE,
+                     PASS_ABOVE_LATE, below, above, FILL_LATE_CYCLES));
+
+    // enable and clear
+    u_spi.write_register(REG_IRQ_STATUS, IRQ_TILE_DONE | IRQ_FRAME_ERROR);
+    u_spi.check_register(REG_IRQ_STATUS, IRQ_FILL_LATE, "fill_late kept by a write of 1 to the other bits");
+    check_irq(1'b1, "fill_late set and enabled");
+    u_spi.write_checked(REG_IRQ_ENABLE, IRQ_TILE_DONE | IRQ_FRAME_ERROR, "fill_late disabled");
+    check_irq(1'b0, "fill_late set and disabled");
+    u_spi.write_checked(REG_IRQ_ENABLE, IRQ_FILL_LATE, "fill_late enabled again");
+    check_irq(1'b1, "fill_late set and enabled again");
+    measure_clear_delay(clear_delay_ns);
+    u_spi.check_register(REG_IRQ_STATUS, 16'h0000, "fill_late cleared");
+
+    // No event follows while FILL_CYCLES holds a late count.
+    irq_quiet = 1;
+    #(5000.0);
+    u_spi.check_register(REG_IRQ_STATUS, 16'h0000, "FILL_CYCLES held above the limit");
+    u_spi.check_register(REG_FILL_CYCLES, above, "FILL_CYCLES held");
+    irq_quiet = 0;
+
+    // clearing write in the cycle of the event
+    clear_at_event(event_delay_ns, clear_delay_ns, above);
+    u_spi.write_checked(REG_IRQ_ENABLE, 16'h0000, "interrupts disabled");
+    check_irq(1'b0, "interrupts disabled");
+  endtask
+
+  task automatic check_irq(logic expected, string context_text);
+    #(100.0);
+    if (irq !== expected)
+      fail($sformatf("%s: irq is %b", context_text, irq));
   endtask
 
+  // Finds the core clock edge of a fill_late event, and aims a clearing write at it. The edge of irq
+  // that marks the event is the first rising edge of core_clk after a fixed delay from the edge that
+  // took the tile's last pixel, since the tile crosses into the core domain once. Each tile narrows
+  // that delay (delay_low to delay_high) from what irq shows. With fill_late set before the tile, an
+  // earlier write shows as a gap in irq, and a later one leaves the bit clear. With the bit clear
+  // before the tile, a later write shows as a pulse on irq. The write meets the event when fill_late
+  // was set, irq stays high and the bit is still set.
+  task automatic clear_at_event(real event_delay_ns, real clear_delay_ns, logic [15:0] fill_cycles);
+    logic [15:0] status;
+    bit set_before = 0;
+    bit met = 0;
+    int taken;
+    int rises;
+    int falls;
+    int missed;
+    real delay_low = event_delay_ns - core_period_ns;
+    real delay_high = event_delay_ns;
+    real last_ns;
+    real event_ns;
+    real found_ns;
+
+    for (int attempt = 1; attempt <= CLEAR_ATTEMPTS && !met; attempt++) begin
+      taken = u_host.pixels_taken;
+      u_host.push_tile(CASE_LIMITS, 0);
+      u_host.wait_taken(taken + TILE_PIXELS, 50000.0);
+      last_ns = u_host.last_taken_ns;
+      event_ns = next_core_edge(last_ns + (delay_low + delay_high) / 2.0);
+      wait_frame_start(event_ns - clear_delay_ns);
+      rises = irq_rises;
+      falls = irq_falls;
+      u_spi.write_register(REG_IRQ_STATUS, IRQ_FILL_LATE);
+      if (event_ns + 1000.0 > $realtime)
+        #(event_ns + 1000.0 - $realtime);
+      u_host.wait_sent(50000.0);
+      finish_output(100000.0);
+      u_spi.check_register(REG_FILL_CYCLES, fill_cycles, "tile of the clearing write");
+      u_spi.read_register(REG_IRQ_STATUS, status);
+
+      found_ns = 0.0;
+      if (set_before && irq_falls == falls && status == (IRQ_TILE_DONE | IRQ_FILL_LATE)) begin
+        met = 1;
+        note($sformatf("%s clearing write met the fill_late event at tile %0d", now(), attempt));
+      end else if (set_before && irq_falls == falls + 1 && status[2]) begin
+        missed = int'((irq_rise_ns - irq_fall_ns) / core_period_ns);
+        found_ns = irq_rise_ns;
+        note($sformatf("%s clearing write %0d core cycles before the event", now(), missed));
+      end else if (set_before) begin
+        delay_high = min_real(delay_high, event_ns - core_period_ns - last_ns);
+        set_before = 0;
+        note($sformatf("%s clearing write after the event", now()));
+      end else if (irq_rises != rises + 1) begin
+        fail("irq did not rise for a tile above the limit, with a clearing write near its event");
+      end else if (irq_falls == falls + 1) begin
+        missed = int'((irq_fall_ns - irq_rise_ns) / core_period_ns);
+        found_ns = irq_rise_ns;
+        note($sformatf("%s clearing write %0d core cycles after the event", now(), missed));
+      end else begin
+        delay_low = max_real(delay_low, event_ns - core_period_ns - last_ns);
+        set_before = 1;
+        note($sformatf("%s clearing write in or before the cycle of the event", now()));
+      end
+      if (found_ns > 0.0) begin
+        delay_low = max_real(delay_low, found_ns - core_period_ns - last_ns);
+        delay_high = min_real(delay_high, found_ns - last_ns);
+      end
+      u_spi.write_register(REG_IRQ_STATUS, IRQ_TILE_DONE);
+    end
+    if (!met)
+      fail($sformatf("no clearing write met the fill_late event in %0d tiles", CLEAR_ATTEMPTS));
+  endtask
+
+  // First rising edge of core_clk after the time given.
+  function automatic real next_core_edge(real time_ns);
+    return core_rise_ns + $ceil((time_ns - core_rise_ns) / core_period_ns) * core_period_ns;
+  endfunction
+
+  function automatic real min_real(real a, real b);
+    return a < b ? a : b;
+  endfunction
+
+  function automatic real max_real(real a, real b);
+    return a > b ? a : b;
+  endfunction
+
   task automatic run_nofill();
     logic [15:0] fill_cycles;
 
@@ -446,10 +698,78 @@
     end
 
     u_spi.check_register(REG_IRQ_STATUS, 16'h0001, "after the soft resets");
+    reset_in_fill_passes();
     note($sformatf("closing edges after edge 23: %p, pixels offered with the ports closed: %0d", close_edges,
              u_host.offers_ignored));
   endtask
 
+  // Tile 1 of the workload has no text block, so its words are the same for every PASS_COUNT. A
+  // first tile gives the time of its fill_late event. CTRL.core_reset is then set in the middle of
+  // a tile's passes, and CTRL.io_reset a few core cycles before a tile's passes end, so that
+  // FILL_CYCLES is loaded while the bit is set but before the datapaths enter reset. FILL_CYCLES
+  // before each reset differs from what the dropped tile would load. The tile after each reset is
+  // another one, with the case's own PASS_COUNT, so that any word of the dropped tile is seen.
+  localparam int LATE_PASSES = 62;
+  localparam int RESET_LEAD_CYCLES = 3;         // write to CTRL ahead of the end of the passes
+
+  task automatic reset_in_fill_passes();
+    logic [15:0] late_cycles;
+    logic [15:0] loaded_cycles;
+    real event_delay_ns;
+    real clear_delay_ns;
+    real event_ns;
+    int  taken;
+
+    u_spi.write_register(REG_IRQ_STATUS, IRQ_TILE_DONE);
+    u_spi.write_checked(REG_IRQ_ENABLE, IRQ_FILL_LATE, "fill_late enabled alone");
+    send_fill_tile(CASE_WORKLOAD, 1, LATE_PASSES, late_cycles, event_delay_ns);
+    measure_clear_delay(clear_delay_ns);
+    u_spi.write_register(REG_IRQ_STATUS, IRQ_TILE_DONE);
+
+    // CTRL.core_reset in the middle of the passes
+    set_pass_count(LATE_PASSES + 1);
+    taken = u_host.pixels_taken;
+    push_slot(slot_of(CASE_WORKLOAD, 1));
+    u_host.wait_taken(taken + TILE_PIXELS, 50000.0);
+    event_ns = u_host.last_taken_ns + event_delay_ns;
+    wait_frame_start(event_ns - real'(late_cycles) * core_period_ns / 2.0 - clear_delay_ns);
+    irq_quiet = 1;
+    enter_soft_reset(16'h0001, "CTRL.core_reset in the fill passes");
+    u_spi.check_register(REG_IRQ_STATUS, 16'h0000, "CTRL.core_reset in the fill passes");
+    u_spi.check_register(REG_FILL_CYCLES, late_cycles, "CTRL.core_reset in the fill passes");
+    set_pass_count(int'(config_value(CASE_WORKLOAD, 4)));
+    push_slot(slot_of(CASE_WORKLOAD, 0));
+    leave_soft_reset("CTRL.core_reset in the fill passes");
+    u_host.wait_sent(50000.0);
+    finish_output(100000.0);
+    check_fill_late(int'(config_value(CASE_WORKLOAD, 4)), "tile after CTRL.core_reset");
+    irq_quiet = 0;
+
+    // CTRL.io_reset as the passes end
+    set_pass_count(LATE_PASSES);
+    taken = u_host.pixels_taken;
+    push_slot(slot_of(CASE_WORKLOAD, 1));
+    u_host.wait_taken(taken + TILE_PIXELS, 50000.0);
+    event_ns = next_core_edge(u_host.last_taken_ns + event_delay_ns - core_period_ns / 2.0);
+    wait_frame_start(event_ns - RESET_LEAD_CYCLES * core_period_ns - clear_delay_ns);
+    irq_quiet = 1;
+    enter_soft_reset(16'h0002, "CTRL.io_reset as the fill passes end");
+    u_spi.read_register(REG_FILL_CYCLES, loaded_cycles);
+    if (loaded_cycles != late_cycles)
+      fail($sformatf("FILL_CYCLES reads %0d, not %0d: no end of passes between CTRL.io_reset and the datapath reset",
+                     loaded_cycles, late_cycles));
+    u_spi.check_register(REG_IRQ_STATUS, 16'h0000, "CTRL.io_reset as the fill passes end");
+    note($sformatf("%s FILL_CYCLES loaded with %0d while CTRL.io_reset was set", now(), loaded_cycles));
+    set_pass_count(int'(config_value(CASE_WORKLOAD, 4)));
+    push_slot(slot_of(CASE_WORKLOAD, 2));
+    leave_soft_reset("CTRL.io_reset as the fill passes end");
+    u_host.wait_sent(50000.0);
+    finish_output(100000.0);
+    check_fill_late(int'(config_value(CASE_WORKLOAD, 4)), "tile after CTRL.io_reset");
+    irq_quiet = 0;
+    u_spi.write_checked(REG_IRQ_ENABLE, 16'h0000, "interrupts disabled");
+  endtask
+
   // The host resumes the interrupted tile at pixel 600 without a tile start. Those pixels must be
   // dropped, each with a frame error, and the tiles after them come out whole.
   task automatic run_resume_mid_tile();
@@ -611,8 +931,8 @@
   task automatic run_spi();
     logic [6:0] read_write [6] = '{REG_RANGE_SMOOTH, REG_RANGE_TEXT, REG_EDGE_DELTA, REG_EDGE_COUNT,
                                    REG_PASS_COUNT, REG_IRQ_ENABLE};
-    logic [6:0] read_only [5] = '{REG_ID, REG_LANES, REG_TILES_IN, REG_TILES_OUT, REG_FILL_CYCLES};
-    logic [6:0] unused [4] = '{7'h0D, 7'h0F, 7'h40, 7'h7F};
+    logic [6:0] read_only [6] = '{REG_ID, REG_LANES, REG_TILES_IN, REG_TILES_OUT, REG_FILL_CYCLES, REG_REVISION};
+    logic [6:0] unused [5] = '{7'h0E, 7'h0F, 7'h40, 7'h4D, 7'h7F};
     logic [15:0] value;
     logic [63:0] stray_writes = {1'b0, REG_EDGE_COUNT, 16'h0044, 8'h00, 1'b0, REG_EDGE_COUNT, 16'h0071, 8'h00};
     int writes_checked = 0;
@@ -642,6 +962,8 @@
       u_spi.write_register(unused[i], 16'hFFFF);
       u_spi.check_register(unused[i], 16'h0000, "unused address");
     end
+    for (int address = REGISTER_COUNT; address < 128; address++)
+      u_spi.check_register(7'(address), 16'h0000, "unused address");
 
     // two writes to one register
     u_spi.write_register(REG_EDGE_DELTA, 16'h0011);
@@ -683,12 +1005,18 @@
     u_host.wait_sent(1000.0);
     #(500.0);
     u_spi.check_register(REG_IRQ_STATUS, 16'h0002, "pixel outside a tile");
+    u_spi.write_checked(REG_IRQ_ENABLE, IRQ_TILE_DONE | IRQ_FILL_LATE, "frame_error masked");
+    #(100.0);
+    if (irq !== 1'b0)
+      fail("irq high with frame_error set and masked");
     u_spi.write_checked(REG_IRQ_ENABLE, 16'h0002, "frame_error enabled");
     #(100.0);
     if (irq !== 1'b1)
       fail("irq low with frame_error set and enabled");
     u_spi.write_register(REG_IRQ_STATUS, 16'h0001);
     u_spi.check_register(REG_IRQ_STATUS, 16'h0002, "write of 1 to tile_done only");
+    u_spi.write_register(REG_IRQ_STATUS, IRQ_FILL_LATE);
+    u_spi.check_register(REG_IRQ_STATUS, 16'h0002, "write of 1 to fill_late only");
     u_spi.write_register(REG_IRQ_STATUS, 16'h0002);
     u_spi.check_register(REG_IRQ_STATUS, 16'h0000, "write of 1 to frame_error");
     #(100.0);
@@ -768,9 +1096,9 @@
       void'($urandom(seed));
 
     case (test)
-      "limits", "rst_n", "backpressure", "reset_close", "pages": watchdog_us = 900.0;
-      "reset_full_bank":                                        watchdog_us = 1500.0;
-      "workload":                                               watchdog_us = 600.0;
+      "rst_n", "backpressure", "pages":                         watchdog_us = 900.0;
+      "limits", "reset_close", "reset_full_bank":               watchdog_us = 1500.0;
+      "workload", "spi":                                        watchdog_us = 600.0;
       default:                                                  watchdog_us = 500.0;
     endcase
     fork
--- a/tb/chip/mrc_host_in_driver.sv
+++ b/tb/chip/mrc_host_in_driver.sv
@@ -23,6 +23,7 @@
   int cycle = 0;
   int pixels_taken = 0;
   int last_taken_cycle = 0;
+  real last_taken_ns = 0.0;     // rising edge of the cycle in which the last pixel was taken
   int gap_percent = 0;
   int stall_from = -1;          // stalls count once this many pixels are taken
   int stall_cycles = 0;
@@ -120,6 +121,7 @@
     if (offer) begin
       pixels_taken++;
       last_taken_cycle = cycle;
+      last_taken_ns = rise_ns;
       if (word.last)
         tile_slots.push_back(int'(word.slot));
     end
--- a/tb/chip/mrc_host_out_checker.sv
+++ b/tb/chip/mrc_host_out_checker.sv
@@ -54,13 +54,23 @@
 
   initial host_out_ready = 1'b1;
 
+  // rst_n pulls host_out_clk low at once, and a falling edge made that way samples the word that
+  // rst_n cuts.
+  real reset_fall_ns = -1.0;
+
+  always @(negedge rst_n)
+    reset_fall_ns = $realtime;
+
   always @(falling_cb) begin
     low_valid = armed && falling_cb.host_out_valid === 1'b1;
     low_tag = falling_cb.host_out_tag;
     low_byte = falling_cb.host_out_data;
     low_epoch = epoch;
     if (low_valid && in_reset) begin
-      fail("host_out_valid high during a reset");
+      if (cut_allowed && $realtime == reset_fall_ns)
+        words_dropped++;
+      else
+        fail("host_out_valid high during a reset");
       low_valid = 0;
     end
     if (low_valid && !ready_at_previous_edge)
--- /dev/null
+++ b/tb/regfile/mrc_regfile_tb.sv
@@ -0,0 +1,342 @@
+`timescale 1ns/1ps
+
+module mrc_regfile_tb;
+
+  localparam real PERIOD_NS = 8.474;
+  localparam int  WRITE_CYCLES = 8;             // request toggle to a settled register
+  localparam int  FILL_LATE_CYCLES = 2417;
+
+  localparam logic [6:0] REG_ID          = 7'h00;
+  localparam logic [6:0] REG_CTRL        = 7'h01;
+  localparam logic [6:0] REG_LANES       = 7'h07;
+  localparam logic [6:0] REG_IRQ_ENABLE  = 7'h08;
+  localparam logic [6:0] REG_IRQ_STATUS  = 7'h09;
+  localparam logic [6:0] REG_FILL_CYCLES = 7'h0C;
+  localparam logic [6:0] REG_REVISION    = 7'h0D;
+
+  localparam logic [15:0] TILE_DONE   = 16'h0001;
+  localparam logic [15:0] FRAME_ERROR = 16'h0002;
+  localparam logic [15:0] FILL_LATE   = 16'h0004;
+
+  // PORTS
+  logic        core_clk = 1'b0;
+  logic        reg_rst_n = 1'b0;
+  logic        write_toggle = 1'b0;
+  logic [6:0]  write_addr = 7'd0;
+  logic [7:0]  write_data = 8'd0;
+  logic        read_toggle = 1'b0;
+  logic [6:0]  read_addr = 7'd0;
+  wire         read_ack_toggle;
+  wire  [15:0] read_data;
+  wire         cfg_core_reset;
+  wire         cfg_io_reset;
+  wire  [7:0]  cfg_range_smooth;
+  wire  [7:0]  cfg_range_text;
+  wire  [7:0]  cfg_edge_delta;
+  wire  [6:0]  cfg_edge_count;
+  wire  [5:0]  cfg_pass_count;
+  logic        ev_tile_taken = 1'b0;
+  logic        ev_tile_done = 1'b0;
+  logic        frame_error_toggle = 1'b0;
+  logic [15:0] stat_fill_cycles = 16'd0;
+  logic        stat_fill_done = 1'b0;
+  wire         irq;
+
+  mrc_regfile dut (
+    .core_clk           (core_clk),
+    .reg_rst_n          (reg_rst_n),
+    .write_toggle       (write_toggle),
+    .write_addr         (write_addr),
+    .write_data         (write_data),
+    .read_toggle        (read_toggle),
+    .read_addr          (read_addr),
+    .read_ack_toggle    (read_ack_toggle),
+    .read_data          (read_data),
+    .cfg_core_reset     (cfg_core_reset),
+    .cfg_io_reset       (cfg_io_reset),
+    .cfg_range_smooth   (cfg_range_smooth),
+    .cfg_range_text     (cfg_range_text),
+    .cfg_edge_delta     (cfg_edge_delta),
+    .cfg_edge_count     (cfg_edge_count),
+    .cfg_pass_count     (cfg_pass_count),
+    .ev_tile_taken      (ev_tile_taken),
+    .ev_tile_done       (ev_tile_done),
+    .frame_error_toggle (frame_error_toggle),
+    .stat_fill_cycles   (stat_fill_cycles),
+    .stat_fill_done     (stat_fill_done),
+    .irq                (irq)
+  );
+
+  always #(PERIOD_NS / 2.0) core_clk = ~core_clk;
+
+  // RESULTS
+  int errors = 0;
+  int checks = 0;
+
+  task automatic fail(input string message);
+    errors++;
+    $display("[%0.3f ns] ERROR %s", $realtime, message);
+  endtask
+
+  task automatic expect_value(input logic [15:0] value, input logic [15:0] expected, input string context_text);
+    checks++;
+    if (value !== expected)
+      fail($sformatf("%s: read 0x%04h, expected 0x%04h", context_text, value, expected));
+  endtask
+
+  task automatic expect_irq(input logic expected, input string context_text);
+    checks++;
+    if (irq !== expected)
+      fail($sformatf("%s: irq is %b, expected %b", context_text, irq, expected));
+  endtask
+
+  // REQUESTS
+  // Inputs change at the falling edge of core_clk, as the synchronizers see them at the next rising one.
+  task automatic write_request(input logic [6:0] address, input logic [7:0] value);
+    @(negedge core_clk);
+    write_addr = address;
+    write_data = value;
+    write_toggle = ~write_toggle;
+  endtask
+
+  task automatic write_register(input logic [6:0] address, input logic [7:0] value);
+    write_request(address, value);
+    repeat (WRITE_CYCLES) @(negedge core_clk);
+  endtask
+
+  task automatic read_register(input logic [6:0] address, output logic [15:0] value);
+    int cycles = 0;
+    @(negedge core_clk);
+    read_addr = address;
+    read_toggle = ~read_toggle;
+    while (read_ack_toggle !== read_toggle && cycles < 20) begin
+      @(negedge core_clk);
+      cycles++;
+    end
+    if (read_ack_toggle !== read_toggle)
+      fail($sformatf("no read acknowledge for address 0x%02h", address));
+    value = read_data;
+  endtask
+
+  task automatic check_register(input logic [6:0] address, input logic [15:0] expected, input string context_text);
+    logic [15:0] value;
+    read_register(address, value);
+    expect_value(value, expected, $sformatf("%s, address 0x%02h", context_text, address));
+  endtask
+
+  // EVENTS
+  task automatic fill_done(input logic [15:0] cycles);
+    @(negedge core_clk);
+    stat_fill_cycles = cycles;
+    stat_fill_done = 1'b1;
+    @(negedge core_clk);
+    stat_fill_done = 1'b0;
+  endtask
+
+  // A load of FILL_CYCLES with fill_late enabled alone and IRQ_STATUS clear before it.
+  task automatic load(input logic [15:0] cycles);
+    logic late = cycles > FILL_LATE_CYCLES;
+    string context_text = $sformatf("FILL_CYCLES loaded with %0d", cycles);
+
+    check_register(REG_IRQ_STATUS, 16'h0000, {context_text, ", before"});
+    fill_done(cycles);
+    repeat (2) @(negedge core_clk);
+    expect_irq(late, context_text);
+    check_register(REG_FILL_CYCLES, cycles, context_text);
+    check_register(REG_IRQ_STATUS, late ? FILL_LATE : 16'h0000, context_text);
+    write_register(REG_IRQ_STATUS, FILL_LATE);
+    check_register(REG_IRQ_STATUS, 16'h0000, {context_text, ", cleared"});
+    expect_irq(1'b0, {context_text, ", cleared"});
+  endtask
+
+  // Rising edges of core_clk from a falling edge until irq shows the given level.
+  task automatic edges_until_irq(input logic level, output int edges);
+    edges = 0;
+    while (irq !== level && edges < 20) begin
+      @(posedge core_clk);
+      #(0.1);
+      edges++;
+    end
+  endtask
+
+  // CLEARING WRITE AGAINST THE EVENT
+  // The two delays to irq are measured, the write's from its request toggle and the event's from the
+  // start of its stat_fill_done cycle, which must equal that of a tile_done event. A write requested
+  // write_lag - event_lag cycles before the event's cycle then acts in that cycle. The event is
+  // placed one cycle before, in and after the cycle of the write, with fill_late set beforehand.
+  int write_lag;
+  int event_lag;
+
+  task automatic measure_lags();
+    int done_lag;
+
+    write_register(REG_IRQ_ENABLE, 8'h01);
+    @(negedge core_clk);
+    ev_tile_done = 1'b1;
+    fork
+      begin
+        @(negedge core_clk);
+        ev_tile_done = 1'b0;
+      end
+      edges_until_irq(1'b1, done_lag);
+    join
+    write_register(REG_IRQ_STATUS, 8'h01);
+    write_register(REG_IRQ_ENABLE, 8'h04);
+
+    @(negedge core_clk);
+    stat_fill_cycles = 16'd3000;
+    stat_fill_done = 1'b1;
+    fork
+      begin
+        @(negedge core_clk);
+        stat_fill_done = 1'b0;
+      end
+      edges_until_irq(1'b1, event_lag);
+    join
+    repeat (2) @(negedge core_clk);
+    write_request(REG_IRQ_STATUS, FILL_LATE);
+    edges_until_irq(1'b0, write_lag);
+    $display("irq follows a write request after %0d rising edges and an event after %0d", write_lag, event_lag);
+    if (irq !== 1'b0 || write_lag < event_lag)
+      fail("irq delays to a clearing write and to an event not found");
+    checks++;
+    if (event_lag != done_lag)
+      fail($sformatf("irq follows a load of FILL_CYCLES after %0d rising edges, a tile_done event after %0d",
+                     event_lag, done_lag));
+    repeat (WRITE_CYCLES) @(negedge core_clk);
+  endtask
+
+  task automatic clear_against_event(input int offset);
+    logic [15:0] expected = offset < 0 ? 16'h0000 : FILL_LATE;
+    string context_text = $sformatf("event %0d cycles from the clearing write", offset);
+    int gap_edges = 0;
+
+    fill_done(16'd3000);
+    repeat (4) @(negedge core_clk);
+    expect_irq(1'b1, {context_text, ", fill_late set before"});
+
+    fork
+      write_request(REG_IRQ_STATUS, FILL_LATE);
+      begin
+        @(negedge core_clk);
+        repeat (write_lag - event_lag + offset) @(negedge core_clk);
+        stat_fill_done = 1'b1;
+        stat_fill_cycles = 16'd3000;
+        @(negedge core_clk);
+        stat_fill_done = 1'b0;
+      end
+      repeat (write_lag + offset + 4) begin
+        @(posedge core_clk);
+        #(0.1);
+        if (irq !== 1'b1)
+          gap_edges++;
+      end
+    join
+    repeat (WRITE_CYCLES) @(negedge core_clk);
+
+    check_register(REG_IRQ_STATUS, expected, context_text);
+    expect_irq(offset >= 0, context_text);
+    checks++;
+    if (offset == 0 && gap_edges != 0)
+      fail($sformatf("%s: irq low for %0d cycles", context_text, gap_edges));
+    if (offset > 0 && gap_edges != offset)
+      fail($sformatf("%s: irq low for %0d cycles, expected %0d", context_text, gap_edges, offset));
+    write_register(REG_IRQ_STATUS, FILL_LATE);
+  endtask
+
+  // SEQUENCE
+  initial begin
+    #(100000.0);
+    fail("watchdog");
+    $display("REGFILE FAIL: %0d errors", errors);
+    $finish;
+  end
+
+  initial begin
+    #(43.1);
+    reg_rst_n = 1'b1;
+    repeat (4) @(negedge core_clk);
+
+    // reset values and revision
+    check_register(REG_ID, 16'h4D52, "after reset");
+    check_register(REG_REVISION, 16'h0001, "REVISION after reset");
+    check_register(REG_LANES, 16'h0004, "after reset");
+    check_register(REG_IRQ_ENABLE, 16'h0000, "after reset");
+    check_register(REG_IRQ_STATUS, 16'h0000, "after reset");
+    check_register(REG_FILL_CYCLES, 16'h0000, "after reset");
+    check_register(7'h0E, 16'h0000, "unused address after REVISION");
+    check_register(7'h4D, 16'h0000, "unused address");
+    write_register(REG_REVISION, 8'hFF);
+    check_register(REG_REVISION, 16'h0001, "REVISION after a write");
+    write_register(REG_IRQ_ENABLE, 8'hFF);
+    check_register(REG_IRQ_ENABLE, 16'h0007, "IRQ_ENABLE written with all ones");
+    write_register(REG_IRQ_STATUS, 8'hFF);
+    check_register(REG_IRQ_STATUS, 16'h0000, "IRQ_STATUS written with all ones");
+    write_register(REG_IRQ_ENABLE, 8'h04);
+    check_register(REG_IRQ_ENABLE, FILL_LATE, "fill_late enabled alone");
+
+    // loads either side of the limit and at the ends of the range
+    load(16'd2417);
+    load(16'd2418);
+    load(16'd0);
+    load(16'd65535);
+    load(16'd2417);
+    load(16'd2418);
+
+    // a late count held without a load
+    stat_fill_cycles = 16'd3000;
+    repeat (30) @(negedge core_clk);
+    expect_irq(1'b0, "late count without stat_fill_done");
+    check_register(REG_IRQ_STATUS, 16'h0000, "late count without stat_fill_done");
+    check_register(REG_FILL_CYCLES, 16'd2418, "late count without stat_fill_done");
+
+    // loads in a soft reset
+    for (int bits = 1; bits < 4; bits++) begin
+      write_register(REG_CTRL, 8'(bits));
+      fill_done(16'(4000 + bits));
+      repeat (3) @(negedge core_clk);
+      expect_irq(1'b0, $sformatf("late load with CTRL %0d", bits));
+      check_register(REG_FILL_CYCLES, 16'(4000 + bits), $sformatf("late load with CTRL %0d", bits));
+      check_register(REG_IRQ_STATUS, 16'h0000, $sformatf("late load with CTRL %0d", bits));
+    end
+    write_register(REG_CTRL, 8'h00);
+    load(16'd4000);
+
+    // enable and the other bits
+    fill_done(16'd3000);
+    ev_tile_done = 1'b1;
+    @(negedge core_clk);
+    ev_tile_done = 1'b0;
+    frame_error_toggle = 1'b1;
+    repeat (6) @(negedge core_clk);
+    check_register(REG_IRQ_STATUS, 16'h0007, "every event");
+    write_register(REG_IRQ_STATUS, 8'h03);
+    check_register(REG_IRQ_STATUS, FILL_LATE, "write of 1 to tile_done and frame_error");
+    expect_irq(1'b1, "fill_late set and enabled");
+    write_register(REG_IRQ_ENABLE, 8'h03);
+    expect_irq(1'b0, "fill_late set and disabled");
+    write_register(REG_IRQ_ENABLE, 8'h04);
+    expect_irq(1'b1, "fill_late set and enabled again");
+    ev_tile_done = 1'b1;
+    @(negedge core_clk);
+    ev_tile_done = 1'b0;
+    write_register(REG_IRQ_STATUS, 8'h04);
+    check_register(REG_IRQ_STATUS, TILE_DONE, "write of 1 to fill_late");
+    expect_irq(1'b0, "tile_done set, fill_late alone enabled");
+    write_register(REG_IRQ_STATUS, 8'h01);
+
+    // clearing write against the event
+    measure_lags();
+    clear_against_event(-1);
+    clear_against_event(0);
+    clear_against_event(1);
+    check_register(REG_IRQ_STATUS, 16'h0000, "after the clearing writes");
+
+    if (errors == 0)
+      $display("REGFILE PASS: %0d checks", checks);
+    else
+      $display("REGFILE FAIL: %0d errors in %0d checks", errors, checks);
+    $finish;
+  end
+
+endmodule
