diff --git a/rtl/chip/mrc_host_in.v b/rtl/chip/mrc_host_in.v
index 4b62dfa..717f5bc 100644
--- a/rtl/chip/mrc_host_in.v
+++ b/rtl/chip/mrc_host_in.v
@@ -112,9 +112,11 @@ module mrc_host_in (
     // READY
     // Ready for the next cycle is decided before the pixel of this cycle is
     // known, so room is kept for the pixel seen at the falling edge and for
-    // one more if ready is high now.
+    // one more if ready is high now. A pixel seen with tile start reopens the
+    // open bank at position 0, so the room is counted from there.
     wire [1:0]  pending = {1'b0, offered} + {1'b0, host_in_ready};
-    wire [10:0] open_room = 11'd1024 - {1'b0, pixel_count};
+    wire [9:0]  counted = (offered & offered_start) ? 10'd0 : pixel_count;
+    wire [10:0] open_room = 11'd1024 - {1'b0, counted};
     wire        next_free = bank_free[~write_bank];
     wire        room = tile_open ? next_free | (open_room > {9'd0, pending}) : bank_free[write_bank];
 
