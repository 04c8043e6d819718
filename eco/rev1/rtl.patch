--- a/rtl/chip/mrc_regfile.v
+++ b/rtl/chip/mrc_regfile.v
@@ -34,6 +34,8 @@
 
     localparam [5:0] PASS_COUNT_RESET = FILL_LANES == 2 ? 6'd16 : 6'd30;
     localparam [2:0] LANES_FIELD = FILL_LANES;
+    localparam [15:0] REVISION = 16'h0001;
+    localparam [15:0] FILL_LATE_CYCLES = 16'd2417;  // a tile's arrival at one pixel per I/O cycle
 
     // REQUEST CAPTURE
     // Address and data are copied into this domain one cycle after the
@@ -87,8 +89,8 @@
 
     // WRITES
     reg [1:0] control;
-    reg [1:0] irq_enable;
-    reg [1:0] irq_status;
+    reg [2:0] irq_enable;
+    reg [2:0] irq_status;
     reg [15:0] tiles_in;
     reg [15:0] tiles_out;
     reg [15:0] fill_cycles;
@@ -103,7 +105,7 @@
             cfg_edge_delta <= 8'h30;
             cfg_edge_count <= 7'h08;
             cfg_pass_count <= PASS_COUNT_RESET;
-            irq_enable <= 2'b00;
+            irq_enable <= 3'b000;
         end else if (write_strobe) begin
             case (write_addr_held)
                 7'h01: control <= write_data_held[1:0];
@@ -112,7 +114,7 @@
                 7'h04: cfg_edge_delta <= write_data_held[7:0];
                 7'h05: cfg_edge_count <= write_data_held[6:0];
                 7'h06: cfg_pass_count <= write_data_held[5:0];
-                7'h08: irq_enable <= write_data_held[1:0];
+                7'h08: irq_enable <= write_data_held[2:0];
                 default: ;
             endcase
         end
@@ -136,13 +138,14 @@
     );
 
     wire frame_error = frame_error_sync != frame_error_seen && control == 2'b00;
-    wire [1:0] events = {frame_error, ev_tile_done};
-    wire [1:0] cleared = write_status ? write_data_held[1:0] : 2'b00;
+    wire fill_late = stat_fill_done && stat_fill_cycles > FILL_LATE_CYCLES && control == 2'b00;
+    wire [2:0] events = {fill_late, frame_error, ev_tile_done};
+    wire [2:0] cleared = write_status ? write_data_held[2:0] : 3'b000;
 
     always @(posedge core_clk or negedge reg_rst_n) begin
         if (!reg_rst_n) begin
             frame_error_seen <= 1'b0;
-            irq_status <= 2'b00;
+            irq_status <= 3'b000;
             irq <= 1'b0;
             tiles_in <= 16'd0;
             tiles_out <= 16'd0;
@@ -150,7 +153,7 @@
         end else begin
             frame_error_seen <= frame_error_sync;
             irq_status <= (irq_status & ~cleared) | events;
-            irq <= (irq_status & irq_enable) != 2'b00;
+            irq <= (irq_status & irq_enable) != 3'b000;
             if (ev_tile_taken)
                 tiles_in <= tiles_in + 16'd1;
             if (ev_tile_done)
@@ -173,11 +176,12 @@
             7'h05: read_value = {9'd0, cfg_edge_count};
             7'h06: read_value = {10'd0, cfg_pass_count};
             7'h07: read_value = {13'd0, LANES_FIELD};
-            7'h08: read_value = {14'd0, irq_enable};
-            7'h09: read_value = {14'd0, irq_status};
+            7'h08: read_value = {13'd0, irq_enable};
+            7'h09: read_value = {13'd0, irq_status};
             7'h0A: read_value = tiles_in;
             7'h0B: read_value = tiles_out;
             7'h0C: read_value = fill_cycles;
+            7'h0D: read_value = REVISION;
             default: read_value = 16'd0;
         endcase
     end
