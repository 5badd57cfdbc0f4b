diff -ruN a/rtl/srch_apb_bridge.sv b/rtl/srch_apb_bridge.sv
--- a/rtl/srch_apb_bridge.sv	2026-12-22 02:21:54.706157091 +0000
+++ b/rtl/srch_apb_bridge.sv	2026-12-22 02:53:39.580691916 +0000
@@ -85,11 +85,35 @@
   logic        hold_clk;
   logic        prdata_clk;
 
-  // Start on every select not yet answered, also one pending from reset,
-  // once the core has seen the last APB reset or is itself in reset
-  assign start = psel & ~busy & ~pready_q & (~apb_wait | core_notice);
-  assign refuse = start & core_notice;
-  assign accept = start & ~core_notice;
+  // Refuse an access phase that was already under way when the bridge left
+  // reset, because the core may have carried it out before the reset. The
+  // bridge leaves reset two edges after apb_presetn rises, so apb_penable is
+  // kept for the two edges before, by registers without a reset.
+  logic [1:0] penable_delay;
+  logic       settled;
+  logic       held;
+  logic       refusing;
+
+  always_ff @(posedge pclk) begin
+    penable_delay <= {penable_delay[0], penable};
+  end
+
+  assign held = penable & (&penable_delay) & ~settled;
+
+  always_ff @(posedge pclk or negedge presetn) begin
+    if (!presetn) begin
+      settled <= 1'b0;
+    end else begin
+      settled <= ~held;
+    end
+  end
+
+  // Start on every select not yet answered, once the core has seen the last
+  // APB reset, and refuse it while the core is in reset or the access is held
+  assign refusing = core_notice | held;
+  assign start = psel & ~busy & ~pready_q & (~apb_wait | refusing);
+  assign refuse = start & refusing;
+  assign accept = start & ~refusing;
   assign finish = busy & (core_notice | (acknowledge_seen == request));
 
   // Hold the access while the request differs from the acknowledge
diff -ruN a/rtl/srch_sample_fifo.sv b/rtl/srch_sample_fifo.sv
--- a/rtl/srch_sample_fifo.sv	2026-12-22 02:21:54.706306591 +0000
+++ b/rtl/srch_sample_fifo.sv	2026-12-22 02:21:54.876276587 +0000
@@ -221,9 +221,13 @@
     end
   end
 
-  // The handshake after a front-end reset must end within the release count
+  // The handshake after a front-end reset must end within the release count.
+  // A core reset in the count starts the handshake again, so past the count
+  // the notice may stand only up to eight edges after the core's notice.
   assert property (@(posedge fe_clk) disable iff (!fe_rst_n)
-                   !(released && $past(!released)) || !fe_wait || core_notice)
+                   !released || !fe_wait || core_notice || $past(core_notice, 1) || $past(core_notice, 2) ||
+                   $past(core_notice, 3) || $past(core_notice, 4) || $past(core_notice, 5) ||
+                   $past(core_notice, 6) || $past(core_notice, 7) || $past(core_notice, 8))
     else $error("srch_sample_fifo: the reset notice outlasted the release count");
 
 endmodule
