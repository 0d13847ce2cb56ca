# ============================================================================
# tb.patch  Bench expectations of the CLOCK_CTRL register
# ============================================================================

--- a/tb/katabatic_qrd_tb.sv
+++ b/tb/katabatic_qrd_tb.sv
@@ -9,14 +9,16 @@
   // ==========================================================================
   // Register map and limits
   // ==========================================================================
-  localparam logic [7:0]  ADDR_ID        = 8'h00;
-  localparam logic [7:0]  ADDR_CTRL      = 8'h04;
-  localparam logic [7:0]  ADDR_STATUS    = 8'h08;
-  localparam logic [7:0]  ADDR_CONFIG    = 8'h0C;
-  localparam logic [7:0]  ADDR_IN_COUNT  = 8'h10;
-  localparam logic [7:0]  ADDR_OUT_COUNT = 8'h14;
-  localparam logic [7:0]  ADDR_SAT_COUNT = 8'h18;
-  localparam logic [31:0] ID_VALUE       = 32'h4B51_5244;
+  localparam logic [7:0]  ADDR_ID         = 8'h00;
+  localparam logic [7:0]  ADDR_CTRL       = 8'h04;
+  localparam logic [7:0]  ADDR_STATUS     = 8'h08;
+  localparam logic [7:0]  ADDR_CONFIG     = 8'h0C;
+  localparam logic [7:0]  ADDR_IN_COUNT   = 8'h10;
+  localparam logic [7:0]  ADDR_OUT_COUNT  = 8'h14;
+  localparam logic [7:0]  ADDR_SAT_COUNT  = 8'h18;
+  // CLOCK_CTRL of the release 1.2 ECO (Katabatic-QRD interface, section 4.2)
+  localparam logic [7:0]  ADDR_CLOCK_CTRL = 8'h1C;
+  localparam logic [31:0] ID_VALUE        = 32'h4B51_5244;
 
   localparam int LATENCY_LIMIT     = 640;
   localparam real INTERVAL_LIMIT   = 107.0;
@@ -1045,9 +1047,10 @@
     endcase
   endfunction
 
+  // 0x1C holds CLOCK_CTRL, 0 after reset (Katabatic-QRD interface, section 4.2)
   function automatic bit mapped(logic [7:0] address);
     return address inside {ADDR_ID, ADDR_CTRL, ADDR_STATUS, ADDR_CONFIG, ADDR_IN_COUNT,
-                           ADDR_OUT_COUNT, ADDR_SAT_COUNT};
+                           ADDR_OUT_COUNT, ADDR_SAT_COUNT, ADDR_CLOCK_CTRL};
   endfunction
 
   task automatic run_registers();
@@ -1066,9 +1069,10 @@
     for (int address = 0; address < 256; address++)
       reg_expect(8'(address), reset_value(8'(address)), "reset value");
 
-    // Read-only registers ignore writes
+    // Read-only registers ignore writes. CLOCK_CTRL is read/write
+    // (Katabatic-QRD interface, section 4.2).
     for (int address = 0; address < 32; address += 4)
-      if (mapped(8'(address)) && address != ADDR_CTRL) begin
+      if (mapped(8'(address)) && address != ADDR_CTRL && address != ADDR_CLOCK_CTRL) begin
         reg_write(8'(address), 32'hFFFF_FFFF);
         reg_write(8'(address), 32'h0000_0000);
       end
@@ -1092,18 +1096,24 @@
     reg_expect(ADDR_IN_COUNT, 10, "IN_COUNT with dispatch off");
     reg_expect(ADDR_STATUS, 32'h8000_000A, "STATUS with ten buffered subcarriers");
 
-    // Unmapped addresses
+    // Unmapped addresses, and CLOCK_CTRL, which keeps only CG_DISABLE of an
+    // all-ones write (Katabatic-QRD interface, section 4.2)
     for (int address = 0; address < 256; address++)
-      if (!mapped(8'(address)))
+      if (!mapped(8'(address)) || address == ADDR_CLOCK_CTRL)
         reg_write(8'(address), 32'hFFFF_FFFF);
     wait_cycles(1000);
     for (int address = 0; address < 256; address++)
       case (8'(address))
-        ADDR_STATUS:   reg_expect(ADDR_STATUS, 32'h8000_000A, "STATUS after writes to unmapped addresses");
-        ADDR_IN_COUNT: reg_expect(ADDR_IN_COUNT, 10, "IN_COUNT after writes to unmapped addresses");
-        default:       reg_expect(8'(address), reset_value(8'(address)), "after writes to unmapped addresses");
+        ADDR_STATUS:     reg_expect(ADDR_STATUS, 32'h8000_000A, "STATUS after writes to unmapped addresses");
+        ADDR_IN_COUNT:   reg_expect(ADDR_IN_COUNT, 10, "IN_COUNT after writes to unmapped addresses");
+        ADDR_CLOCK_CTRL: reg_expect(ADDR_CLOCK_CTRL, 32'h1, "CLOCK_CTRL after writing all ones");
+        default:         reg_expect(8'(address), reset_value(8'(address)), "after writes to unmapped addresses");
       endcase
 
+    // CG_DISABLE back to 0, so that the rest of the run has every gate on its
+    // own enable (Katabatic-QRD interface, section 4.2)
+    reg_write(ADDR_CLOCK_CTRL, 32'h0);
+
     // Clear, then dispatch
     clear_counters(1'b0);
     reg_expect(ADDR_IN_COUNT, 0, "IN_COUNT after CLEAR_COUNTERS");
