# ============================================================================
# rtl.patch  CLOCK_CTRL register and its clock gate override
# ============================================================================

--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -17,6 +17,7 @@
   output logic [31:0] hold_rdata,
 
   output logic        dispatch_enable,
+  output logic        clock_gate_disable,
 
   input  logic [8:0]  input_fill,
   input  logic        input_partial,
@@ -29,18 +30,20 @@
   input  logic        saturation_event
 );
 
-  localparam logic [7:0]  ADDRESS_ID        = 8'h00;
-  localparam logic [7:0]  ADDRESS_CTRL      = 8'h04;
-  localparam logic [7:0]  ADDRESS_STATUS    = 8'h08;
-  localparam logic [7:0]  ADDRESS_CONFIG    = 8'h0C;
-  localparam logic [7:0]  ADDRESS_IN_COUNT  = 8'h10;
-  localparam logic [7:0]  ADDRESS_OUT_COUNT = 8'h14;
-  localparam logic [7:0]  ADDRESS_SAT_COUNT = 8'h18;
-  localparam logic [31:0] BLOCK_ID          = 32'h4B515244;
+  localparam logic [7:0]  ADDRESS_ID         = 8'h00;
+  localparam logic [7:0]  ADDRESS_CTRL       = 8'h04;
+  localparam logic [7:0]  ADDRESS_STATUS     = 8'h08;
+  localparam logic [7:0]  ADDRESS_CONFIG     = 8'h0C;
+  localparam logic [7:0]  ADDRESS_IN_COUNT   = 8'h10;
+  localparam logic [7:0]  ADDRESS_OUT_COUNT  = 8'h14;
+  localparam logic [7:0]  ADDRESS_SAT_COUNT  = 8'h18;
+  localparam logic [7:0]  ADDRESS_CLOCK_CTRL = 8'h1C;
+  localparam logic [31:0] BLOCK_ID           = 32'h4B515244;
 
   logic        request_sync;
   logic        perform;
   logic        write_ctrl;
+  logic        write_clock_ctrl;
   logic        clear_counters;
   logic        busy;
   logic [31:0] status;
@@ -57,7 +60,7 @@
   // The request synchronizer and the acknowledge stay on the free clock. The
   // rest changes only on an access that the compute side performs, on an
   // event and in reset.
-  assign awake = rst | perform | input_event | output_event | saturation_event;
+  assign awake = rst | perform | input_event | output_event | saturation_event | clock_gate_disable;
 
   clock_gate u_clock_gate (
     .clk         (clk),
@@ -84,7 +87,7 @@
   end
 
   // ==========================================================================
-  // Control register
+  // Control registers
   // ==========================================================================
   assign write_ctrl     = perform & hold_write & (hold_address == ADDRESS_CTRL);
   assign clear_counters = write_ctrl & hold_wdata[1];
@@ -97,6 +100,19 @@
     end
   end
 
+  // CG_DISABLE holds every compute gate open but those of the units. No proof
+  // covers a unit with its gate held open, because the gating proof replaces
+  // the unit datapath by a stand-in, so the units keep their own enables.
+  assign write_clock_ctrl = perform & hold_write & (hold_address == ADDRESS_CLOCK_CTRL);
+
+  always_ff @(posedge gated_clk) begin
+    if (rst) begin
+      clock_gate_disable <= 1'b0;
+    end else if (write_clock_ctrl) begin
+      clock_gate_disable <= hold_wdata[0];
+    end
+  end
+
   // ==========================================================================
   // Counters
   // ==========================================================================
@@ -121,14 +137,15 @@
 
   always_comb begin
     case (hold_address)
-      ADDRESS_ID:        read_value = BLOCK_ID;
-      ADDRESS_CTRL:      read_value = {31'd0, dispatch_enable};
-      ADDRESS_STATUS:    read_value = status;
-      ADDRESS_CONFIG:    read_value = {28'd0, 4'(NUM_UNITS)};
-      ADDRESS_IN_COUNT:  read_value = in_count;
-      ADDRESS_OUT_COUNT: read_value = out_count;
-      ADDRESS_SAT_COUNT: read_value = sat_count;
-      default:           read_value = 32'd0;
+      ADDRESS_ID:         read_value = BLOCK_ID;
+      ADDRESS_CTRL:       read_value = {31'd0, dispatch_enable};
+      ADDRESS_STATUS:     read_value = status;
+      ADDRESS_CONFIG:     read_value = {28'd0, 4'(NUM_UNITS)};
+      ADDRESS_IN_COUNT:   read_value = in_count;
+      ADDRESS_OUT_COUNT:  read_value = out_count;
+      ADDRESS_SAT_COUNT:  read_value = sat_count;
+      ADDRESS_CLOCK_CTRL: read_value = {31'd0, clock_gate_disable};
+      default:            read_value = 32'd0;
     endcase
   end
 
--- a/rtl/katabatic_qrd.sv
+++ b/rtl/katabatic_qrd.sv
@@ -60,6 +60,7 @@
   logic                   input_partial;
   logic                   input_event;
   logic                   dispatch_enable;
+  logic                   clock_gate_disable;
   logic                   credit_return;
   logic [SLOT_BITS:0]     output_fill;
 
@@ -74,34 +75,36 @@
   logic          [NUM_UNITS-1:0][SLOT_BITS-1:0] unit_slot;
 
   input_buffer u_input_buffer (
-    .clk            (clk),
-    .rst            (compute_reset),
-    .scan_en        (scan_en),
-    .ch_valid       (ch_valid),
-    .ch_ready       (ch_ready),
-    .ch_data        (ch_data),
-    .read_take      (read_take),
-    .read_available (read_available),
-    .read_data      (input_read_data),
-    .input_fill     (input_fill),
-    .input_partial  (input_partial),
-    .input_event    (input_event)
+    .clk                (clk),
+    .rst                (compute_reset),
+    .scan_en            (scan_en),
+    .clock_gate_disable (clock_gate_disable),
+    .ch_valid           (ch_valid),
+    .ch_ready           (ch_ready),
+    .ch_data            (ch_data),
+    .read_take          (read_take),
+    .read_available     (read_available),
+    .read_data          (input_read_data),
+    .input_fill         (input_fill),
+    .input_partial      (input_partial),
+    .input_event        (input_event)
   );
 
   dispatch #(
     .NUM_UNITS (NUM_UNITS)
   ) u_dispatch (
-    .clk             (clk),
-    .rst             (compute_reset),
-    .scan_en         (scan_en),
-    .dispatch_enable (dispatch_enable),
-    .read_available  (read_available),
-    .read_take       (read_take),
-    .unit_idle       (unit_idle),
-    .unit_start      (unit_start),
-    .unit_slot       (unit_slot),
-    .credit_return   (credit_return),
-    .output_fill     (output_fill)
+    .clk                (clk),
+    .rst                (compute_reset),
+    .scan_en            (scan_en),
+    .clock_gate_disable (clock_gate_disable),
+    .dispatch_enable    (dispatch_enable),
+    .read_available     (read_available),
+    .read_take          (read_take),
+    .unit_idle          (unit_idle),
+    .unit_start         (unit_start),
+    .unit_slot          (unit_slot),
+    .credit_return      (credit_return),
+    .output_fill        (output_fill)
   );
 
   // ==========================================================================
@@ -110,15 +113,16 @@
   op_sequencer #(
     .NUM_UNITS (NUM_UNITS)
   ) u_sequencer (
-    .clk          (clk),
-    .rst          (compute_reset),
-    .scan_en      (scan_en),
-    .unit_start   (unit_start),
-    .unit_idle    (unit_idle),
-    .unit_request (unit_request),
-    .unit_kind    (unit_kind),
-    .unit_grant   (unit_grant),
-    .unit_control (unit_control)
+    .clk                (clk),
+    .rst                (compute_reset),
+    .scan_en            (scan_en),
+    .clock_gate_disable (clock_gate_disable),
+    .unit_start         (unit_start),
+    .unit_idle          (unit_idle),
+    .unit_request       (unit_request),
+    .unit_kind          (unit_kind),
+    .unit_grant         (unit_grant),
+    .unit_control       (unit_control)
   );
 
   for (genvar u = 0; u < NUM_UNITS; u++) begin : gen_unit
@@ -152,54 +156,57 @@
   result_bus #(
     .NUM_UNITS (NUM_UNITS)
   ) u_result_bus (
-    .clk             (clk),
-    .rst             (compute_reset),
-    .scan_en         (scan_en),
-    .unit_request    (unit_request),
-    .unit_kind       (unit_kind),
-    .unit_result     (unit_result),
-    .unit_saturated  (unit_saturated),
-    .unit_slot       (unit_slot),
-    .unit_grant      (unit_grant),
-    .write_valid     (write_valid),
-    .write_kind      (write_kind),
-    .write_slot      (write_slot),
-    .write_data      (write_data),
-    .write_saturated (write_saturated)
+    .clk                (clk),
+    .rst                (compute_reset),
+    .scan_en            (scan_en),
+    .clock_gate_disable (clock_gate_disable),
+    .unit_request       (unit_request),
+    .unit_kind          (unit_kind),
+    .unit_result        (unit_result),
+    .unit_saturated     (unit_saturated),
+    .unit_slot          (unit_slot),
+    .unit_grant         (unit_grant),
+    .write_valid        (write_valid),
+    .write_kind         (write_kind),
+    .write_slot         (write_slot),
+    .write_data         (write_data),
+    .write_saturated    (write_saturated)
   );
 
   output_banks u_output_banks (
-    .clk           (clk),
-    .rst           (compute_reset),
-    .scan_en       (scan_en),
-    .write_valid   (write_valid),
-    .write_kind    (write_kind),
-    .write_slot    (write_slot),
-    .write_data    (write_data),
-    .read_request  (bank_read_request),
-    .read_kind     (bank_read_kind),
-    .read_slot     (bank_read_slot),
-    .read_ready    (bank_read_ready),
-    .read_data     (bank_read_data),
-    .slot_complete (slot_complete)
+    .clk                (clk),
+    .rst                (compute_reset),
+    .scan_en            (scan_en),
+    .clock_gate_disable (clock_gate_disable),
+    .write_valid        (write_valid),
+    .write_kind         (write_kind),
+    .write_slot         (write_slot),
+    .write_data         (write_data),
+    .read_request       (bank_read_request),
+    .read_kind          (bank_read_kind),
+    .read_slot          (bank_read_slot),
+    .read_ready         (bank_read_ready),
+    .read_data          (bank_read_data),
+    .slot_complete      (slot_complete)
   );
 
   output_reader u_output_reader (
-    .clk            (clk),
-    .rst            (compute_reset),
-    .scan_en        (scan_en),
-    .slot_complete  (slot_complete),
-    .read_request   (bank_read_request),
-    .read_kind      (bank_read_kind),
-    .read_slot      (bank_read_slot),
-    .read_ready     (bank_read_ready),
-    .read_data      (bank_read_data),
-    .credit_return  (credit_return),
-    .det_valid      (det_valid),
-    .det_ready      (det_ready),
-    .det_data       (det_data),
-    .output_event   (output_event),
-    .output_pending (output_pending)
+    .clk                (clk),
+    .rst                (compute_reset),
+    .scan_en            (scan_en),
+    .clock_gate_disable (clock_gate_disable),
+    .slot_complete      (slot_complete),
+    .read_request       (bank_read_request),
+    .read_kind          (bank_read_kind),
+    .read_slot          (bank_read_slot),
+    .read_ready         (bank_read_ready),
+    .read_data          (bank_read_data),
+    .credit_return      (credit_return),
+    .det_valid          (det_valid),
+    .det_ready          (det_ready),
+    .det_data           (det_data),
+    .output_event       (output_event),
+    .output_pending     (output_pending)
   );
 
   // ==========================================================================
@@ -234,24 +241,25 @@
   reg_file #(
     .NUM_UNITS (NUM_UNITS)
   ) u_reg_file (
-    .clk               (clk),
-    .rst               (compute_reset),
-    .scan_en           (scan_en),
-    .request_level     (request_level),
-    .hold_write        (hold_write),
-    .hold_address      (hold_address),
-    .hold_wdata        (hold_wdata),
-    .acknowledge_level (acknowledge_level),
-    .hold_rdata        (hold_rdata),
-    .dispatch_enable   (dispatch_enable),
-    .input_fill        (input_fill),
-    .input_partial     (input_partial),
-    .output_fill       (output_fill),
-    .output_pending    (output_pending),
-    .units_busy        (~&unit_idle),
-    .input_event       (input_event),
-    .output_event      (output_event),
-    .saturation_event  (write_valid & write_saturated)
+    .clk                (clk),
+    .rst                (compute_reset),
+    .scan_en            (scan_en),
+    .request_level      (request_level),
+    .hold_write         (hold_write),
+    .hold_address       (hold_address),
+    .hold_wdata         (hold_wdata),
+    .acknowledge_level  (acknowledge_level),
+    .hold_rdata         (hold_rdata),
+    .dispatch_enable    (dispatch_enable),
+    .clock_gate_disable (clock_gate_disable),
+    .input_fill         (input_fill),
+    .input_partial      (input_partial),
+    .output_fill        (output_fill),
+    .output_pending     (output_pending),
+    .units_busy         (~&unit_idle),
+    .input_event        (input_event),
+    .output_event       (output_event),
+    .saturation_event   (write_valid & write_saturated)
   );
 
   // ==========================================================================
--- a/rtl/input_buffer.sv
+++ b/rtl/input_buffer.sv
@@ -8,6 +8,7 @@
   input  logic                   clk,
   input  logic                   rst,
   input  logic                   scan_en,
+  input  logic                   clock_gate_disable,
 
   input  logic                   ch_valid,
   output logic                   ch_ready,
@@ -52,7 +53,7 @@
   // register below keeps its value while all of these are low, so the gate
   // opens in the cycle that needs it and adds no latency.
   assign awake = rst | ch_valid | read_take | read_now | capture_valid | input_event | ~ready_q |
-                 (occupied != 9'd0) | (whole != 9'd0) | read_available;
+                 (occupied != 9'd0) | (whole != 9'd0) | read_available | clock_gate_disable;
 
   clock_gate u_clock_gate (
     .clk         (clk),
--- a/rtl/dispatch.sv
+++ b/rtl/dispatch.sv
@@ -10,6 +10,7 @@
   input  logic                                clk,
   input  logic                                rst,
   input  logic                                scan_en,
+  input  logic                                clock_gate_disable,
 
   input  logic                                dispatch_enable,
   input  logic                                read_available,
@@ -34,7 +35,7 @@
   // ==========================================================================
   // Clock gate
   // ==========================================================================
-  assign awake = rst | read_take | credit_return | (|unit_start);
+  assign awake = rst | read_take | credit_return | (|unit_start) | clock_gate_disable;
 
   clock_gate u_clock_gate (
     .clk         (clk),
--- a/rtl/op_sequencer.sv
+++ b/rtl/op_sequencer.sv
@@ -10,6 +10,7 @@
   input  logic                          clk,
   input  logic                          rst,
   input  logic                          scan_en,
+  input  logic                          clock_gate_disable,
   input  logic          [NUM_UNITS-1:0] unit_start,
   output logic          [NUM_UNITS-1:0] unit_idle,
   output logic          [NUM_UNITS-1:0] unit_request,
@@ -91,7 +92,7 @@
     // Clock gate
     // ========================================================================
     // An idle lane holds its state and its control word until it is started
-    assign awake = rst | unit_start[u] | (phase != PHASE_IDLE);
+    assign awake = rst | unit_start[u] | (phase != PHASE_IDLE) | clock_gate_disable;
 
     clock_gate u_clock_gate (
       .clk         (clk),
--- a/rtl/result_bus.sv
+++ b/rtl/result_bus.sv
@@ -10,6 +10,7 @@
   input  logic                                      clk,
   input  logic                                      rst,
   input  logic                                      scan_en,
+  input  logic                                      clock_gate_disable,
 
   input  logic       [NUM_UNITS-1:0]                unit_request,
   input  word_kind_t [NUM_UNITS-1:0]                unit_kind,
@@ -38,7 +39,7 @@
   // ==========================================================================
   // Clock gate
   // ==========================================================================
-  assign awake = rst | (|unit_request) | (|unit_grant) | write_valid;
+  assign awake = rst | (|unit_request) | (|unit_grant) | write_valid | clock_gate_disable;
 
   clock_gate u_clock_gate (
     .clk         (clk),
--- a/rtl/output_banks.sv
+++ b/rtl/output_banks.sv
@@ -8,6 +8,7 @@
   input  logic                          clk,
   input  logic                          rst,
   input  logic                          scan_en,
+  input  logic                          clock_gate_disable,
 
   input  logic                          write_valid,
   input  word_kind_t                    write_kind,
@@ -40,7 +41,7 @@
   // ==========================================================================
   // The bank SRAMs stay on the free clock, and only the flags and the read
   // select are gated.
-  assign awake = rst | write_valid | read_request | (|read_select);
+  assign awake = rst | write_valid | read_request | (|read_select) | clock_gate_disable;
 
   clock_gate u_clock_gate (
     .clk         (clk),
--- a/rtl/output_reader.sv
+++ b/rtl/output_reader.sv
@@ -8,6 +8,7 @@
   input  logic                          clk,
   input  logic                          rst,
   input  logic                          scan_en,
+  input  logic                          clock_gate_disable,
 
   input  logic       [2**SLOT_BITS-1:0] slot_complete,
   output logic                          read_request,
@@ -43,7 +44,8 @@
   // ==========================================================================
   // Clock gate
   // ==========================================================================
-  assign awake = rst | read_request | in_flight | credit_return | out_valid | skid_valid | output_event;
+  assign awake = rst | read_request | in_flight | credit_return | out_valid | skid_valid | output_event |
+                 clock_gate_disable;
 
   clock_gate u_clock_gate (
     .clk         (clk),
