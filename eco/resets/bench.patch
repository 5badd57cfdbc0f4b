diff -ruN a/tb/eliasite_srch_tb.sv b/tb/eliasite_srch_tb.sv
--- a/tb/eliasite_srch_tb.sv	2026-12-22 02:27:45.534941722 +0000
+++ b/tb/eliasite_srch_tb.sv	2026-12-22 02:27:45.711104070 +0000
@@ -88,6 +88,27 @@
   logic [31:0] apb_prdata;
   logic apb_pready;
   logic apb_pslverr;
+
+  // The APB pins follow the master, or the bench's own drive of an access that holds them through an
+  // APB reset
+  logic master_psel;
+  logic master_penable;
+  logic master_pwrite;
+  logic [13:0] master_paddr;
+  logic [31:0] master_pwdata;
+  bit held_drive = '0;
+  logic held_psel = 1'b0;
+  logic held_penable = 1'b0;
+  logic held_pwrite = 1'b0;
+  logic [13:0] held_paddr = '0;
+  logic [31:0] held_pwdata = '0;
+
+  assign apb_psel = held_drive ? held_psel : master_psel;
+  assign apb_penable = held_drive ? held_penable : master_penable;
+  assign apb_pwrite = held_drive ? held_pwrite : master_pwrite;
+  assign apb_paddr = held_drive ? held_paddr : master_paddr;
+  assign apb_pwdata = held_drive ? held_pwdata : master_pwdata;
+
   logic scan_en = 1'b0;
   logic test_mode = 1'b0;
   logic [9:0] scan_in = '0;
@@ -128,11 +149,11 @@
   srch_tb_apb_master u_apb (
     .pclk    (apb_pclk),
     .presetn (apb_presetn),
-    .psel    (apb_psel),
-    .penable (apb_penable),
-    .pwrite  (apb_pwrite),
-    .paddr   (apb_paddr),
-    .pwdata  (apb_pwdata),
+    .psel    (master_psel),
+    .penable (master_penable),
+    .pwrite  (master_pwrite),
+    .paddr   (master_paddr),
+    .pwdata  (master_pwdata),
     .prdata  (apb_prdata),
     .pready  (apb_pready),
     .pslverr (apb_pslverr)
@@ -3782,6 +3803,301 @@
   endtask
 
   // ----------------------------------------------------------------------------------------------
+  // APB write held through an APB reset, added in 1.3.2
+  // ----------------------------------------------------------------------------------------------
+
+  // The bridge leaves reset two apb_pclk edges after apb_presetn rises. An access phase still
+  // pending then completes with apb_pslverr and read data 0 at the first or second edge after that.
+  localparam int HELD_FIRST_EDGE = 3;
+  localparam int HELD_LAST_EDGE = 4;
+  localparam int HELD_QUARTERS = 4;
+  localparam int HELD_RESET_MIN_PS = 60000;
+  localparam int HELD_RESET_MAX_PS = 160000;
+  localparam int HELD_EDGE_CLEAR_PS = 1000;
+
+  int unsigned held_landed = '0;
+  int unsigned held_kept_out = '0;
+  int unsigned held_missed = '0;
+
+  // Write CMD = 1 from the bench's own pins, with the setup phase seen at apb_pclk edge 0 and the
+  // access phase from edge 1, every pin held until apb_pready. With cut set, apb_presetn falls
+  // fall_ps after edge fall_edge and rises width_ps later. Gives the edge of the response, counted
+  // from edge 0 or, after a reset, from the release, and early where it came before the reset. The
+  // pins change 1 ns after an edge and are looked at 0.5 ns before one, clear of the reset's edges.
+  task automatic held_write(bit cut, int unsigned fall_edge, int unsigned fall_ps, int unsigned width_ps,
+                            output int unsigned edges, output bit error, output logic [31:0] data,
+                            output bit early);
+    realtime origin;
+    int unsigned k;
+    bit ready;
+    bit answered;
+    bit reset_done;
+    answered = 1'b0;
+    reset_done = 1'b0;
+    early = 1'b0;
+    edges = 0;
+    held_drive = 1'b1;
+    @(posedge apb_pclk);
+    #1;
+    held_psel = 1'b1;
+    held_penable = 1'b0;
+    held_pwrite = 1'b1;
+    held_paddr = CMD;
+    held_pwdata = 32'h1;
+    @(posedge apb_pclk);
+    origin = $realtime;
+    #1;
+    held_penable = 1'b1;
+    k = 0;
+    while (!answered) begin
+      if (cut && !reset_done && k == fall_edge) begin
+        #(origin + k * apb_period + fall_ps / 1000.0 - $realtime);
+        apb_presetn = 1'b0;
+        #(width_ps / 1000.0);
+        apb_presetn = 1'b1;
+        reset_done = 1'b1;
+        k = $rtoi(($realtime - origin) / apb_period);
+        edges = 0;
+      end
+      #(origin + (k + 1) * apb_period - 0.5 - $realtime);
+      ready = apb_pready === 1'b1;
+      error = apb_pslverr === 1'b1;
+      data = apb_prdata;
+      @(posedge apb_pclk);
+      k++;
+      edges++;
+      if (ready) begin
+        answered = 1'b1;
+        early = cut && !reset_done;
+      end else if (edges > APB_RELEASE_CYCLES) begin
+        fail($sformatf("CMD write %s got no apb_pready by apb_pclk edge %0d%s", cut ? "held through an APB reset" :
+                       "from the bench's pins", APB_RELEASE_CYCLES, reset_done ? " after apb_presetn rose" : ""));
+      end
+    end
+    #1;
+    held_psel = 1'b0;
+    held_penable = 1'b0;
+    held_drive = 1'b0;
+  endtask
+
+  // One write held through an APB reset that falls in the given quarter after edge fall_edge, lasts
+  // 60 to 160 ns and rises at least 1 ns from an apb_pclk edge
+  task automatic held_iteration(int unsigned fall_edge, int quarter);
+    logic [31:0] drops_before;
+    logic [31:0] drops_after;
+    logic [31:0] data;
+    int unsigned period_ps;
+    int unsigned fall_ps;
+    int unsigned width_ps;
+    int unsigned phase_ps;
+    int unsigned edges;
+    bit error;
+    bit early;
+
+    period_ps = $rtoi(apb_period * 1000.0);
+    fall_ps = HELD_EDGE_CLEAR_PS + (quarter * (period_ps - 2 * HELD_EDGE_CLEAR_PS)) / HELD_QUARTERS +
+              random_next() % ((period_ps - 2 * HELD_EDGE_CLEAR_PS) / HELD_QUARTERS);
+    width_ps = HELD_RESET_MIN_PS + HELD_EDGE_CLEAR_PS +
+               random_next() % (HELD_RESET_MAX_PS - HELD_RESET_MIN_PS - 2 * HELD_EDGE_CLEAR_PS + 1);
+    phase_ps = (fall_ps + width_ps) % period_ps;
+    if (phase_ps < HELD_EDGE_CLEAR_PS) width_ps += HELD_EDGE_CLEAR_PS;
+    else if (phase_ps > period_ps - HELD_EDGE_CLEAR_PS) width_ps -= HELD_EDGE_CLEAR_PS;
+
+    repeat (random_range(1, 8)) @(posedge apb_pclk);
+    reg_read(DROPS, drops_before, 1'b1);
+    note($sformatf("APB reset %0d ps after edge %0d of a held CMD write, %0d ps long", fall_ps, fall_edge, width_ps));
+    held_write(1'b1, fall_edge, fall_ps, width_ps, edges, error, data, early);
+
+    // A write that ended before the reset fell is an ordinary one
+    if (early) begin
+      if (error) fail("CMD write that ended before the APB reset answered with apb_pslverr");
+      reg_expect(DROPS, (drops_before + 1) & 32'hffff, "DROPS after a CMD write that ended before the APB reset", 1'b1);
+      reg_write(STATUS, 32'h1 << DROPPED, 1'b1);
+      held_missed++;
+      return;
+    end
+
+    // Refused after the reset, at most once carried out before it
+    if (!error || data !== 32'h0)
+      fail($sformatf("CMD write held through an APB reset completed %s apb_pslverr and read data 0x%08h, expected apb_pslverr and 0",
+                     error ? "with" : "without", data));
+    if (edges < HELD_FIRST_EDGE || edges > HELD_LAST_EDGE)
+      fail($sformatf("CMD write held through an APB reset completed at apb_pclk edge %0d after apb_presetn rose, expected edge %0d or %0d",
+                     edges, HELD_FIRST_EDGE, HELD_LAST_EDGE));
+    reg_read(DROPS, drops_after, 1'b1);
+    if (drops_after - drops_before > 1)
+      fail($sformatf("DROPS went from %0d to %0d over a CMD write held through an APB reset", drops_before,
+                     drops_after));
+    status_expect(32'h0000_0707, drops_after != drops_before ? 32'h1 << DROPPED : 32'h0,
+                  "STATUS after a CMD write held through an APB reset", 1'b1);
+    pause_core_cycles(random_range(60, 160));
+    reg_expect(DROPS, drops_after, "DROPS some cycles after a CMD write held through an APB reset", 1'b1);
+    reg_write(STATUS, 32'h1 << DROPPED, 1'b1);
+    note($sformatf("the held CMD write completed with apb_pslverr at apb_pclk edge %0d after the release, DROPS +%0d",
+                   edges, drops_after - drops_before));
+    if (drops_after != drops_before) held_landed++;
+    else held_kept_out++;
+  endtask
+
+  // Resets swept over the whole access, in quarters of each apb_pclk cycle from its setup phase to
+  // its response, with the engine disabled so that a CMD write that takes effect shows in DROPS
+  task automatic run_apb_reset_held();
+    logic [31:0] drops_before;
+    logic [31:0] data;
+    int unsigned length;
+    bit error;
+    bit early;
+
+    arm_watchdog(2.0e6);
+    reg_expect(CTRL, 32'h0, "CTRL before the held writes");
+    u_apb.lock_bus();
+
+    // Time the write without a reset
+    reg_read(DROPS, drops_before, 1'b1);
+    held_write(1'b0, 0, 0, 0, length, error, data, early);
+    if (error) fail("CMD write from the bench's pins answered with apb_pslverr");
+    reg_expect(DROPS, (drops_before + 1) & 32'hffff, "DROPS after a CMD write from the bench's pins", 1'b1);
+    reg_write(STATUS, 32'h1 << DROPPED, 1'b1);
+    note($sformatf("a CMD write from the bench's pins completes at apb_pclk edge %0d after its setup phase", length));
+
+    for (int unsigned a = 0; a < length; a++) begin
+      for (int q = 0; q < HELD_QUARTERS; q++) held_iteration(a, q);
+    end
+    u_apb.unlock_bus();
+    note($sformatf("%0d CMD writes held through an APB reset: %0d carried out once before it, %0d not at all, %0d ended before it",
+                   length * HELD_QUARTERS, held_landed, held_kept_out, held_missed));
+    if (held_landed == 0) fail("no held CMD write reached the core before its APB reset");
+    if (held_kept_out == 0) fail("every held CMD write reached the core before its APB reset");
+  endtask
+
+  // ----------------------------------------------------------------------------------------------
+  // Core reset during the notice of a short front-end reset, added in 1.3.2
+  // ----------------------------------------------------------------------------------------------
+
+  // Points of the sweep, in ps: how long fe_rst_n is low, then when core_rst_n falls and rises
+  // after fe_rst_n rose
+  localparam int NOTICE_POINTS = 5;
+  localparam int NOTICE_TIMES [NOTICE_POINTS][3] = '{
+    '{200, 60000, 770000},
+    '{2000, 85000, 800000},
+    '{1100, 72000, 785000},
+    '{200, 85000, 800000},
+    '{2000, 60000, 770000}
+  };
+
+  // Samples flow up to this fe_clk edge after fe_rst_n rises, past both windows of dropped edges
+  localparam int NOTICE_LAST_EDGE = 64;
+
+  task automatic notice_iteration(int p);
+    logic [31:0] value;
+    int unsigned core_release_edge;
+    longint unsigned must;
+    longint unsigned may;
+
+    // Registers away from their reset values, and a job waiting for samples
+    reg_write(CODE, case_code);
+    reg_write(SCALE, case_scale);
+    reg_write(LOAD, case_load);
+    reg_write(SINR_MIN, 32'h0000_1234);
+    reg_write(FRAME_POS, case_frame_pos);
+    reg_write(CTRL, 32'h1);
+    reg_write(CMD, 32'h1);
+    status_expect(32'h0000_0707, 32'h0000_0007, "job waiting before the resets");
+    stream_start(0, case_samples);
+    pause_core_cycles(random_range(20, 60));
+
+    // Pulse fe_rst_n clear of fe_clk edges, then reset the core during its notice. Every fe_clk
+    // edge has a sample until edge 32 after the release, then every fourth.
+    @(posedge fe_clk);
+    #(1.0 + random_offset(fe_period - 6.0));
+    note($sformatf("fe_rst_n low for %0d ps, core_rst_n low from %0d to %0d ps after it rose, samples flowing",
+                   NOTICE_TIMES[p][0], NOTICE_TIMES[p][1], NOTICE_TIMES[p][2]));
+    fe_rst_n = 1'b0;
+    stream_junk_then(0, case_samples);
+    #(NOTICE_TIMES[p][0] / 1000.0);
+    fe_rst_n = 1'b1;
+    #(NOTICE_TIMES[p][1] / 1000.0);
+    core_rst_n = 1'b0;
+    #((NOTICE_TIMES[p][2] - NOTICE_TIMES[p][1]) / 1000.0);
+    core_rst_n = 1'b1;
+    core_release_edge = fe_edges_after_fe;
+    if (core_release_edge >= FE_DROPPED_EDGES || core_release_edge + CORE_DROPPED_EDGES < FE_DROPPED_EDGES)
+      fail($sformatf("core_rst_n rose after fe_clk edge %0d of the front-end release", core_release_edge));
+    while (fe_edges_after_fe < NOTICE_LAST_EDGE) begin
+      @(posedge fe_clk);
+      #1;
+    end
+    stream_stop();
+    pause_core_cycles(40);
+
+    // Samples at the first 32 edges after fe_rst_n rose are dropped, and of the later ones those
+    // at up to 16 edges after core_rst_n rose can be dropped. The rest are taken, each with the
+    // next frame position from 0.
+    must = late_valid_edges;
+    may = valid_after_fe_window;
+    reg_read(FRAME_POS, value);
+    if (value < must || value > may)
+      fail($sformatf("FRAME_POS %0d after the resets: %0d samples came past fe_clk edge %0d after fe_rst_n rose, %0d of them past edge %0d after core_rst_n rose",
+                     value, may, FE_DROPPED_EDGES, must, CORE_DROPPED_EDGES));
+    reg_expect(SAMPLES, value, "SAMPLES against FRAME_POS after the resets");
+    note($sformatf("core_rst_n rose after fe_clk edge %0d, %0d samples taken of %0d that may be and %0d that must be",
+                   core_release_edge, value, may, must));
+
+    // Every register back to its reset value, the job gone and no flag left
+    status_expect(32'h0000_0707, 32'h0, "STATUS after the resets");
+    reg_expect(CTRL, 32'h0, "CTRL after the resets");
+    reg_expect(CODE, 32'h0, "CODE after the resets");
+    reg_expect(SCALE, SCALE_RESET, "SCALE after the resets");
+    reg_expect(LOAD, LOAD_RESET, "LOAD after the resets");
+    reg_expect(SINR_MIN, 32'h0, "SINR_MIN after the resets");
+    reg_expect(CANDIDATES, 32'h0, "CANDIDATES after the resets");
+    reg_expect(SEARCHES, 32'h0, "SEARCHES after the resets");
+    reg_expect(DISCARDS, 32'h0, "DISCARDS after the resets");
+    reg_expect(DROPS, 32'h0, "DROPS after the resets");
+    reg_expect(SEARCH_CYCLES, 32'h0, "SEARCH_CYCLES after the resets");
+    if (fgr_valid !== 1'b0) fail("a record is offered after the resets");
+  endtask
+
+  // The sweep, then the next search: the first after enabling, on the last trigger's window, sends no
+  // record and leaves the model's energy profile
+  task automatic run_fe_notice_core_reset(string name);
+    logic [31:0] value;
+    int unsigned restart;
+    int last;
+
+    ready_mode = READY_RANDOM;
+    load_case(chosen_case(name));
+    if (!case_has_profile) fail("the case must have a profile");
+    arm_watchdog(3.0e6);
+    for (int p = 0; p < NOTICE_POINTS; p++) notice_iteration(p);
+
+    last = case_triggers - 1;
+    restart = trigger_point[last] - CONTIGUOUS_NEEDED;
+    expect_case_records();
+    expect_no_more_records();
+    configure_case(1'b0, restart);
+    note($sformatf("search the window of trigger %0d after the resets", last));
+    reg_write(CMD, 32'h1);
+    status_expect(32'h0000_0707, 32'h0000_0007, "trigger after the resets waits for samples");
+    stream_start(restart, case_samples);
+    wait_search_running("search after the resets");
+    do begin
+      pause_core_cycles(500);
+      status_read(value);
+    end while (value[BUSY]);
+    stream_stop();
+    if (!value[DONE] || value[ABORTED])
+      fail($sformatf("search after the resets ended with STATUS 0x%08h, expected done and not aborted", value));
+    reg_expect(SEARCHES, 32'h1, "SEARCHES after the search");
+    reg_expect(DROPS, 32'h0, "DROPS after the search");
+    reg_read(SEARCH_CYCLES, value);
+    if (value[19:0] < schedule_cycles())
+      fail($sformatf("SEARCH_CYCLES %0d below the schedule's %0d at %0d lanes", value[19:0], schedule_cycles(), lanes));
+    reg_expect(CANDIDATES, 32'h0, "CANDIDATES after the first search after enabling");
+    compare_profile();
+  endtask
+
+  // ----------------------------------------------------------------------------------------------
   // Run selection
   // ----------------------------------------------------------------------------------------------
 
@@ -3815,6 +4131,8 @@
       "sw_abort_fe": run_sw_abort_fe("zeros");
       "sw_abort_apb": run_sw_abort_apb("zeros");
       "sw_abort_core": run_sw_abort_core("zeros");
+      "apb_reset_held": run_apb_reset_held();
+      "fe_notice_core_reset": run_fe_notice_core_reset("adjacent_peaks");
       default: fail($sformatf("no run named %s", test_name));
     endcase
     if (releases > 0) begin
@@ -3962,6 +4280,9 @@
     race_begin_lead = -1;
     race_before_lead = -1;
     race_after_lead = -1;
+    held_landed = 0;
+    held_kept_out = 0;
+    held_missed = 0;
 
     // Clear the APB master and the record sink. A cleared seed_taken makes the sink take the
     // seed again at its first edge.
@@ -3969,6 +4290,12 @@
     u_apb.pwrite = 1'b0;
     u_apb.paddr = '0;
     u_apb.pwdata = '0;
+    held_drive = 1'b0;
+    held_psel = 1'b0;
+    held_penable = 1'b0;
+    held_pwrite = 1'b0;
+    held_paddr = '0;
+    held_pwdata = '0;
     u_fingers.seed_taken = '0;
     u_fingers.stall_left = 0;
     u_fingers.wait_cycles = 0;
