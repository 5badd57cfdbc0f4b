diff -ru a/rtl/eliasite_srch.sv b/rtl/eliasite_srch.sv
--- a/rtl/eliasite_srch.sv
+++ b/rtl/eliasite_srch.sv
@@ -105,6 +105,7 @@
   logic [1:0]  est_shift;
   logic [31:0] diag_load;
   logic        trigger;
+  logic        abort_request;
   logic        lists_clear;
   logic        frame_pos_write;
   logic [16:0] frame_pos_value;
@@ -148,6 +149,7 @@
     .est_shift          (est_shift),
     .diag_load          (diag_load),
     .trigger            (trigger),
+    .abort_request      (abort_request),
     .lists_clear        (lists_clear),
     .frame_pos_write    (frame_pos_write),
     .frame_pos_value    (frame_pos_value),
@@ -210,6 +212,7 @@
     .fe_in_reset     (fe_in_reset),
     .frame_pos_write (frame_pos_write),
     .frame_pos_value (frame_pos_value),
+    .abort_request   (abort_request),
     .search_active   (search_active),
     .write_limit     (write_limit),
     .write_count     (write_count),
diff -ru a/rtl/srch_ctrl.sv b/rtl/srch_ctrl.sv
--- a/rtl/srch_ctrl.sv
+++ b/rtl/srch_ctrl.sv
@@ -112,7 +112,9 @@
   // itself, so that a job accepted on a new FRAME_POS during the reset waits
   // for the samples after it
   assign abort = !timing_valid && (state == STATE_WAITING || state == STATE_SEARCH);
-  assign begin_search = (state == STATE_WAITING) && !fe_in_reset && window_ready;
+  // A search begins only on valid timing, so that none begins in the cycle
+  // after a software abort has cleared it
+  assign begin_search = (state == STATE_WAITING) && !fe_in_reset && window_ready && timing_valid;
   assign search_done = (state == STATE_SEARCH) && !fe_in_reset && last_batch_seen &&
                        (settle == 2'(SETTLE_CYCLES)) && energy_idle && estimator_idle;
   assign job_done = (state == STATE_FINISH) && (select_finished || select_done) &&
diff -ru a/rtl/srch_regs.sv b/rtl/srch_regs.sv
--- a/rtl/srch_regs.sv
+++ b/rtl/srch_regs.sv
@@ -23,6 +23,7 @@
   output logic [1:0]  est_shift,
   output logic [31:0] diag_load,
   output logic        trigger,
+  output logic        abort_request,
   output logic        lists_clear,
   output logic        frame_pos_write,
   output logic [16:0] frame_pos_value,
@@ -79,7 +80,7 @@
   localparam logic [1:0] WINDOW_PS1 = 2'd2;
 
   localparam logic [16:0] FRAME_POS_LAST = 17'(FRAME_SAMPLES - 1);
-  localparam logic [7:0] REVISION = 8'd1;
+  localparam logic [7:0] REVISION = 8'd2;
   localparam logic [31:0] CAP_VALUE = {REVISION, 8'(PATHS), 8'(FINGERS), 8'(LANES)};
 
   logic        done;
@@ -249,6 +250,10 @@
   assign write_ctrl = write_ok && reg_addr == ADDR_CTRL;
   assign write_scale = write_ok && reg_addr == ADDR_SCALE;
 
+  // Abort of a waiting job, in the cycle of the accepted CMD write; it has
+  // no effect in any other state
+  assign abort_request = write_ok && reg_addr == ADDR_CMD && reg_wdata[1] && waiting;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       enable <= 1'b0;
diff -ru a/rtl/srch_sample_writer.sv b/rtl/srch_sample_writer.sv
--- a/rtl/srch_sample_writer.sv
+++ b/rtl/srch_sample_writer.sv
@@ -15,6 +15,7 @@
   // Frame timing from the registers
   input  logic        frame_pos_write,
   input  logic [16:0] frame_pos_value,
+  input  logic        abort_request,
 
   // Search window from the sequencer
   input  logic        search_active,
@@ -112,7 +113,8 @@
 
   // Timing valid and pulses. A front-end reset clears the timing once, as it
   // starts, so that software can give the frame position of the first
-  // sample after the reset while the reset is still held.
+  // sample after the reset while the reset is still held. A software abort
+  // of a waiting job clears it as well.
   logic fe_in_reset_q;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -124,7 +126,7 @@
     end else begin
       if (frame_pos_write) begin
         timing_valid <= 1'b1;
-      end else if (fe_in_reset && !fe_in_reset_q) begin
+      end else if (abort_request || (fe_in_reset && !fe_in_reset_q)) begin
         timing_valid <= 1'b0;
       end
       fe_in_reset_q <= fe_in_reset;
