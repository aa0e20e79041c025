--- a/rtl/nfc/nfc_ring.v
+++ b/rtl/nfc/nfc_ring.v
@@ -20,7 +20,7 @@
     output wire [2:0] arprot
 );
 
-    localparam [31:0] ID_VALUE = 32'h4E43_0001;
+    localparam [31:0] ID_VALUE = 32'h4E43_0002;
 
     // packet parser
     reg        armed;
--- a/rtl/nfc_channel/chan_ring.v
+++ b/rtl/nfc_channel/chan_ring.v
@@ -24,7 +24,8 @@
     output wire        timing_update
 );
 
-    localparam [31:0] ID_VALUE = 32'h4E43_0101;
+    localparam [31:0] ID_VALUE = 32'h4E43_0102;
+    localparam [9:0]  PACE_MAX = 10'd851;
 
     // packet parser
     reg        armed;
@@ -101,7 +102,7 @@
                 case (address)
                     7'h01: timing_ca     <= write_word;
                     7'h02: timing_xfer   <= write_word[23:0];
-                    7'h03: pace          <= write_word[9:0];
+                    7'h03: pace          <= write_word[9:0] > PACE_MAX ? PACE_MAX : write_word[9:0];
                     7'h04: window_cycles <= write_word[19:0];
                     7'h05: busy_limit    <= write_word[15:0];
                     7'h06: program_limit <= write_word[19:0];
