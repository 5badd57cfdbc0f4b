diff -ru a/rtl/eliasite_srch.sv b/rtl/eliasite_srch.sv
--- a/rtl/eliasite_srch.sv	2026-12-20 14:42:40.000000000 +0000
+++ b/rtl/eliasite_srch.sv	2026-12-20 15:50:55.366337938 +0000
@@ -108,6 +108,7 @@
   logic        lists_clear;
   logic        frame_pos_write;
   logic [16:0] frame_pos_value;
+  logic [15:0] sinr_min;
   logic        busy;
   logic        waiting;
   logic        done_pulse;
@@ -150,6 +151,7 @@
     .lists_clear        (lists_clear),
     .frame_pos_write    (frame_pos_write),
     .frame_pos_value    (frame_pos_value),
+    .sinr_min           (sinr_min),
     .busy               (busy),
     .waiting            (waiting),
     .done_pulse         (done_pulse),
@@ -492,6 +494,7 @@
     .result_sinr       (result_sinr),
     .result_weight_exp (result_weight_exp),
     .result_weights    (result_weights),
+    .sinr_min          (sinr_min),
     .rank_list_index   (rank_list_index),
     .rank_list_delay   (rank_list_delay),
     .fgr_valid         (fgr_valid),
diff -ru a/rtl/srch_ranker.sv b/rtl/srch_ranker.sv
--- a/rtl/srch_ranker.sv	2026-12-20 14:42:40.000000000 +0000
+++ b/rtl/srch_ranker.sv	2026-12-20 15:50:48.961202062 +0000
@@ -15,6 +15,7 @@
   input  logic [5:0]              result_weight_exp,
   input  logic [3:0][11:0]        result_weights,
   input  logic                    solver_done,
+  input  logic [15:0]             sinr_min,
 
   // Delay of a path from the active list
   output logic [5:0]              rank_list_index,
@@ -46,6 +47,10 @@
   logic                    load;
   logic                    last_record;
   logic                    clk_record;
+  logic                    accepted;
+
+  // Drop results below the floor at the input, so that the kept count never counts them
+  assign accepted = result_valid && result_sinr >= sinr_min;
 
   assign incoming = '{sinr: result_sinr, path: result_path, weight_exp: result_weight_exp,
                       weights: result_weights};
@@ -64,7 +69,7 @@
 
     srch_clock_gate u_gate_entry (
       .clk       (clk),
-      .enable    (result_valid && below[i]),
+      .enable    (accepted && below[i]),
       .scan_en   (scan_en),
       .gated_clk (clk_entry)
     );
@@ -97,7 +102,7 @@
       kept <= '0;
     end else if (solve_start) begin
       kept <= '0;
-    end else if (result_valid && kept != COUNT_BITS'(FINGERS)) begin
+    end else if (accepted && kept != COUNT_BITS'(FINGERS)) begin
       kept <= kept + 1'b1;
     end
   end
diff -ru a/rtl/srch_regs.sv b/rtl/srch_regs.sv
--- a/rtl/srch_regs.sv	2026-12-20 14:42:40.000000000 +0000
+++ b/rtl/srch_regs.sv	2026-12-20 15:50:48.960885660 +0000
@@ -26,6 +26,7 @@
   output logic        lists_clear,
   output logic        frame_pos_write,
   output logic [16:0] frame_pos_value,
+  output logic [15:0] sinr_min,
 
   // Engine
   input  logic        busy,
@@ -71,13 +72,15 @@
   localparam logic [11:0] ADDR_DROPS = 12'h00B;
   localparam logic [11:0] ADDR_SEARCH_CYCLES = 12'h00C;
   localparam logic [11:0] ADDR_SAMPLES = 12'h00D;
+  localparam logic [11:0] ADDR_SINR_MIN = 12'h00E;
 
   localparam logic [1:0] WINDOW_EP = 2'd0;
   localparam logic [1:0] WINDOW_PS0 = 2'd1;
   localparam logic [1:0] WINDOW_PS1 = 2'd2;
 
   localparam logic [16:0] FRAME_POS_LAST = 17'(FRAME_SAMPLES - 1);
-  localparam logic [31:0] CAP_VALUE = {8'd0, 8'(PATHS), 8'(FINGERS), 8'(LANES)};
+  localparam logic [7:0] REVISION = 8'd1;
+  localparam logic [31:0] CAP_VALUE = {REVISION, 8'(PATHS), 8'(FINGERS), 8'(LANES)};
 
   logic        done;
   logic        aborted;
@@ -106,8 +109,8 @@
   assign is_window = is_ep | is_ps0 | is_ps1;
   assign is_list = reg_addr[11:6] == 6'b110000;
   assign is_config = reg_addr == ADDR_CTRL || reg_addr == ADDR_CODE || reg_addr == ADDR_FRAME_POS
-                     || reg_addr == ADDR_SCALE || reg_addr == ADDR_LOAD;
-  assign is_register = reg_addr <= ADDR_SAMPLES;
+                     || reg_addr == ADDR_SCALE || reg_addr == ADDR_LOAD || reg_addr == ADDR_SINR_MIN;
+  assign is_register = reg_addr <= ADDR_SINR_MIN;
 
   // Refusals
   logic frame_pos_bad;
@@ -118,7 +121,8 @@
   logic start_window;
 
   assign frame_pos_bad = reg_addr == ADDR_FRAME_POS && reg_wdata[16:0] > FRAME_POS_LAST;
-  assign write_refused = !is_register || reg_addr == ADDR_CAP || (reg_addr >= ADDR_CANDIDATES)
+  assign write_refused = !is_register || reg_addr == ADDR_CAP
+                         || (reg_addr >= ADDR_CANDIDATES && reg_addr <= ADDR_SAMPLES)
                          || (is_config && busy) || frame_pos_bad;
   assign read_refused = !(is_register || is_window || is_list) || (is_window && busy);
   assign refused = reg_write ? write_refused : read_refused;
@@ -152,6 +156,7 @@
       ADDR_DROPS: read_value[15:0] = drops;
       ADDR_SEARCH_CYCLES: read_value[19:0] = last_search_cycles;
       ADDR_SAMPLES: read_value[10:0] = contiguous;
+      ADDR_SINR_MIN: read_value[15:0] = sinr_min;
       default: read_value = '0;
     endcase
   end
@@ -329,6 +334,27 @@
     end
   end
 
+  // SINR floor for finger records
+  logic write_sinr_min;
+  logic sinr_min_clk;
+
+  assign write_sinr_min = write_ok && reg_addr == ADDR_SINR_MIN;
+
+  srch_clock_gate u_gate_sinr_min (
+    .clk       (clk),
+    .enable    (write_sinr_min),
+    .scan_en   (scan_en),
+    .gated_clk (sinr_min_clk)
+  );
+
+  always_ff @(posedge sinr_min_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sinr_min <= '0;
+    end else begin
+      sinr_min <= reg_wdata[15:0];
+    end
+  end
+
   // Sticky status, set wins over a clear in the same cycle
   logic write_status;
 
