diff --git a/tb/chip/mrc_chip_tb.sv b/tb/chip/mrc_chip_tb.sv
index 92632b0..bf3d36b 100644
--- a/tb/chip/mrc_chip_tb.sv
+++ b/tb/chip/mrc_chip_tb.sv
@@ -705,8 +705,32 @@ module mrc_chip_tb;
     note($sformatf("register writes read back: %0d, SPI frames: %0d", writes_checked, u_spi.frames));
   endtask
 
+  // The bank of the last complete tile must still be full when the tile that the cut starts has ended,
+  // as host_in_ready low in the next cycle shows. It was then full at the cut too. host_out_ready is
+  // held low from the cut, so the core stops draining the tiles ahead.
+  task automatic cut_near_end(int tile, int count, int next_tile);
+    logic [15:0] status;
+    int start_taken = u_host.pixels_taken + u_host.queued() + count + 1;
+    string name = $sformatf("tile start after %0d pixels", count);
+
+    u_host.push_pixels(CASE_LIMITS, tile, 0, count);
+    u_host.push_tile(CASE_LIMITS, next_tile);
+    u_host.wait_taken(start_taken, 400000.0);
+    u_receiver.hold_ready_low(1000000);
+    u_spi.read_register(REG_IRQ_STATUS, status);
+    if (status[1] !== 1'b1)
+      fail($sformatf("%s: IRQ_STATUS reads 0x%04h, frame_error clear", name, status));
+    u_spi.write_register(REG_IRQ_STATUS, 16'h0002);
+
+    u_host.wait_taken(start_taken + TILE_PIXELS - 1, 100000.0);
+    if (u_host.ready_seen)
+      fail($sformatf("%s: the other input bank was free by the end of the next tile", name));
+    u_receiver.hold_ready_low(0);
+  endtask
+
   task automatic run_framing();
     load_case(CASE_MIXED);
+    load_case(CASE_LIMITS);
     power_on_reset();
     configure(CASE_MIXED);
 
@@ -754,6 +778,18 @@ module mrc_chip_tb;
     u_spi.check_register(REG_IRQ_STATUS, 16'h0000, "all events cleared");
     if (irq !== 1'b0)
       fail("irq high after IRQ_STATUS was cleared");
+
+    // tile start two and one pixels short of a complete tile
+    // PASS_COUNT 63 makes the fill slower than the input, so the six tiles ahead keep the bank of the
+    // tile before each cut full.
+    configure(CASE_LIMITS);
+    for (int index = 0; index < 6; index++)
+      u_host.push_tile(CASE_LIMITS, index % case_tiles(CASE_LIMITS));
+    cut_near_end(2, TILE_PIXELS - 2, 3);
+    cut_near_end(2, TILE_PIXELS - 1, 0);
+    finish_output(400000.0);
+    check_tile_counts(11, "after the late tile starts");
+    u_spi.check_register(REG_IRQ_STATUS, 16'h0001, "after the late tile starts");
   endtask
 
   // RUN SELECTION
@@ -768,7 +804,8 @@ module mrc_chip_tb;
       void'($urandom(seed));
 
     case (test)
-      "limits", "rst_n", "backpressure", "reset_close", "pages": watchdog_us = 900.0;
+      "limits", "rst_n", "backpressure", "reset_close", "pages",
+      "framing":                                                watchdog_us = 900.0;
       "reset_full_bank":                                        watchdog_us = 1500.0;
       "workload":                                               watchdog_us = 600.0;
       default:                                                  watchdog_us = 500.0;
diff --git a/tb/chip/mrc_host_in_driver.sv b/tb/chip/mrc_host_in_driver.sv
index c9e29b2..300b1fd 100644
--- a/tb/chip/mrc_host_in_driver.sv
+++ b/tb/chip/mrc_host_in_driver.sv
@@ -28,6 +28,7 @@ module mrc_host_in_driver (
   int stall_cycles = 0;
   bit expect_not_ready = 0;
   int open_left = 0;            // pixels of the open tile still to send
+  int previous_left = 0;        // open_left before the pixel of the last cycle
   bit reset_coming = 0;         // a soft reset is written and may drop ready in mid-tile
   bit armed = 0;                // port timing is judged once the first reset has ended
   int ready_rise_cycle = 0;     // first cycle of the last run of ready high
@@ -86,10 +87,13 @@ module mrc_host_in_driver (
     ready_before = ready_seen;
     ignored = offer_in_reset && !ready_seen;
 
-    // An open tile owns its bank, so ready may fall only for its last pixel or in a reset.
-    if (!ready_seen && open_left >= 2 && !reset_coming)
+    // An open tile owns its bank, so ready may fall only for its last pixel or in a reset. Ready for
+    // this cycle was launched before the chip saw the pixel of the last cycle, so it may also fall
+    // after a tile start that cut the tile before one pixel short.
+    if (!ready_seen && open_left >= 2 && previous_left != 1 && !reset_coming)
       fail($sformatf("host_in_ready low in I/O cycle %0d with %0d pixels of the open tile still to send",
                      cycle, open_left));
+    previous_left = open_left;
 
     if (pending.size() != 0) begin
       if (!ready_seen) begin
@@ -157,6 +161,7 @@ module mrc_host_in_driver (
   function automatic void flush();
     pending.delete();
     open_left = 0;
+    previous_left = 0;
   endfunction
 
   function automatic int queued();
