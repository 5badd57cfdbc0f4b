diff -ruN a/tb/eliasite_srch_tb.sv b/tb/eliasite_srch_tb.sv
--- a/tb/eliasite_srch_tb.sv	2026-12-20 15:52:20.786795646 +0000
+++ b/tb/eliasite_srch_tb.sv	2026-12-20 16:43:23.032882987 +0000
@@ -19,6 +19,7 @@
   localparam logic [13:0] DROPS = 14'h02c;
   localparam logic [13:0] SEARCH_CYCLES = 14'h030;
   localparam logic [13:0] SAMPLES = 14'h034;
+  localparam logic [13:0] SINR_MIN = 14'h038;
   localparam logic [13:0] EP_WINDOW = 14'h1000;
   localparam logic [13:0] PS0_WINDOW = 14'h2000;
   localparam logic [13:0] PS1_WINDOW = 14'h2400;
@@ -41,6 +42,7 @@
   localparam int PATHS = 64;
   localparam int HYPOTHESES = 512;
   localparam int CONTIGUOUS_NEEDED = 1088;
+  localparam int REVISION = 1;
 
   // Reset windows, in edges of the port's own clock
   localparam int CORE_REFUSAL_EDGES = 12;
@@ -49,6 +51,7 @@
   localparam int CORE_DROPPED_EDGES = 16;
 
   // Case file layout
+  localparam int CASE_FORMAT = 2;
   localparam int CASE_WORDS = 65536;
   localparam int HEADER_WORDS = 32;
   localparam int MAX_TRIGGERS = 8;
@@ -180,6 +183,8 @@
   int unsigned list_base = '0;
   bit case_has_path_store = '0;
   int unsigned path_store_base = '0;
+  int unsigned floor_base = '0;
+  logic [31:0] case_floor [MAX_TRIGGERS] = '{default: '0};
 
   // Expected records and their check
   logic [79:0] expected_record [$];
@@ -565,16 +570,27 @@
   // Case files
   // ----------------------------------------------------------------------------------------------
 
+  // Find the cases beside the bench's own source rather than in the working folder, which is the
+  // 1.0 tree's root when sign-off runs a patched copy of the bench
+  function automatic string case_folder();
+    string file;
+    file = `__FILE__;
+    for (int i = file.len() - 1; i >= 0; i--) begin
+      if (file[i] == "/") return {file.substr(0, i), "../tests/cases/"};
+    end
+    return "../tests/cases/";
+  endfunction
+
   // Load a case, keeping only its first triggers when the run asks for fewer
   task automatic load_case(string name, int unsigned limit = 0);
     string path;
     int unsigned total;
-    path = {"tests/cases/", name, ".hex"};
+    path = {case_folder(), name, ".hex"};
     case_name = name;
     note($sformatf("load case %s", path));
     foreach (case_words[i]) case_words[i] = UNLOADED;
     $readmemh(path, case_words);
-    if (case_words[0] !== 32'd1) fail($sformatf("case file %s missing or not of format 1", path));
+    if (case_words[0] !== CASE_FORMAT) fail($sformatf("case file %s missing or not of format %0d", path, CASE_FORMAT));
 
     // Header
     case_samples = case_words[1];
@@ -614,9 +630,14 @@
     profile_base = record_base + 3 * case_records;
     list_base = profile_base + (case_has_profile ? HYPOTHESES : 0);
     path_store_base = list_base + (case_has_list ? PATHS + 1 : 0);
-    if (path_store_base + (case_has_path_store ? 8 * PATHS : 0) > CASE_WORDS) fail("case file larger than its array");
-    if (case_words[path_store_base + (case_has_path_store ? 8 * PATHS : 0) - 1] === UNLOADED)
-      fail("case file shorter than its header says");
+    floor_base = path_store_base + (case_has_path_store ? 8 * PATHS : 0);
+    if (floor_base + MAX_TRIGGERS > CASE_WORDS) fail("case file larger than its array");
+    if (case_words[floor_base + MAX_TRIGGERS - 1] === UNLOADED) fail("case file shorter than its header says");
+    foreach (case_floor[i]) begin
+      case_floor[i] = case_words[floor_base + i];
+      if (case_floor[i] > 32'hffff) fail($sformatf("trigger %0d has a floor of 0x%08h, wider than SINR_MIN", i,
+                                                    case_floor[i]));
+    end
 
     // The profile and the list belong to the last search, so they go with the later triggers
     if (trigger_limit > 0 && (limit == 0 || trigger_limit < limit)) limit = trigger_limit;
@@ -712,8 +733,8 @@
     logic [31:0] value;
     note($sformatf("check register reset values (%s)", when));
     reg_read(CAP, value);
-    if (value[15:8] != FINGERS || value[23:16] != PATHS || value[31:24] != 0)
-      fail($sformatf("CAP reads 0x%08h, expected 12 fingers and 64 paths", value));
+    if (value[15:8] != FINGERS || value[23:16] != PATHS || value[31:24] != REVISION)
+      fail($sformatf("CAP reads 0x%08h, expected 12 fingers, 64 paths and revision %0d", value, REVISION));
     if (value[7:0] < 14 || value[7:0] > 24 || value[0])
       fail($sformatf("CAP lanes %0d outside 14 to 24 or odd", value[7:0]));
     lanes = value[7:0];
@@ -1694,7 +1715,7 @@
     refused = '{CAP, CANDIDATES, SEARCHES, DISCARDS, DROPS, SEARCH_CYCLES, SAMPLES,
                 EP_WINDOW, EP_WINDOW + 14'h7fc, PS0_WINDOW, PS0_WINDOW + 14'h3fc, PS1_WINDOW,
                 PS1_WINDOW + 14'h3fc, LIST_WINDOW, LIST_WINDOW + 14'h0fc,
-                14'h038, 14'h03c, 14'h0fc, 14'h800, 14'hffc, 14'h1800, 14'h1ffc, 14'h2800, 14'h2ffc,
+                14'h03c, 14'h0fc, 14'h800, 14'hffc, 14'h1800, 14'h1ffc, 14'h2800, 14'h2ffc,
                 14'h3100, 14'h3ffc};
     note($sformatf("writes to %0d read-only, window and unmapped addresses", refused.size()));
     foreach (refused[i]) reg_write_refused(refused[i], random_next() | 32'h1, "read-only or unmapped");
@@ -2593,7 +2614,7 @@
     else then = "read of CODE";
 
     // Leave another read's answer in the bridge, and time the access phase by it
-    reg_expect(CAP, {8'd0, 8'(PATHS), 8'(FINGERS), 8'(lanes)}, "CAP before a cut access", 1'b1);
+    reg_expect(CAP, {8'(REVISION), 8'(PATHS), 8'(FINGERS), 8'(lanes)}, "CAP before a cut access", 1'b1);
     note($sformatf("APB reset in the %s of a %s while %s, then a %s", where, what,
                    phases_busy ? "busy" : "idle", then));
     fork
@@ -2824,6 +2845,312 @@
   endtask
 
   // ----------------------------------------------------------------------------------------------
+  // SINR floor, added in 1.1. Each test follows the 1.0 test of its run, and the floor cases
+  // replay the last window of that test once for each floor.
+  // ----------------------------------------------------------------------------------------------
+
+  localparam logic [31:0] FLOOR_BEFORE_CORE_RESET = 32'h0000_7c01;
+  localparam logic [31:0] FLOOR_IN_FLIGHT = 32'h0000_83fe;
+  localparam int FLOOR_APB_RESETS = 3;
+  localparam int BUSY_FALL_WRITES = 16;
+
+  task automatic floor_write(logic [31:0] value, string what);
+    reg_write(SINR_MIN, value);
+    reg_expect(SINR_MIN, value & 32'hffff, what);
+  endtask
+
+  // Load a floor case whose first triggers the run's 1.0 test has already sent, so that its records
+  // and counters start after them
+  task automatic floor_case_start(string name, int sent);
+    int unsigned skipped;
+    load_case(name);
+    expect_case_records();
+    if (case_triggers <= sent) fail($sformatf("case %s has no trigger after the first %0d", name, sent));
+    skipped = 0;
+    for (int i = 0; i < sent; i++) begin
+      if (case_floor[i] != 0) fail($sformatf("case %s sets a floor for trigger %0d, which the 1.0 test sent", name, i));
+      if (trigger_records[i] != TRIGGER_DROPPED) skipped += trigger_records[i];
+      records_of_trigger[i] = trigger_records[i];
+      trigger_sent[i] = 1'b1;
+    end
+    records_checked = skipped;
+    triggers_sent = sent;
+
+    // The 1.0 test has compared the profile and path stores of this window
+    case_has_profile = 1'b0;
+    case_has_path_store = 1'b0;
+    reg_write(STATUS, STICKY);
+    searches_expected = 0;
+    drops_expected = 0;
+    take_counter_bases();
+    arm_watchdog((case_triggers - sent) * (CONTIGUOUS_NEEDED * 4 * fe_period + 2 * schedule_cycles() * core_period)
+                 + 3.0e6);
+  endtask
+
+  task automatic floor_trigger(int i);
+    note($sformatf("trigger %0d with SINR_MIN 0x%04h", i, case_floor[i]));
+    floor_write(case_floor[i], $sformatf("SINR_MIN for trigger %0d", i));
+    replay_trigger(i);
+  endtask
+
+  task automatic floor_write_refused(int i);
+    reg_write_refused(SINR_MIN, ~case_floor[i], "SINR_MIN while busy");
+    reg_expect(SINR_MIN, case_floor[i], "SINR_MIN read while busy, after a refused write");
+  endtask
+
+  // Write SINR_MIN back to back while the last record of the job is released, so that busy falls
+  // between two writes or during one. Writes answered before the record's transfer must be refused,
+  // writes set up after it must land, and the first that lands must be the value read back.
+  task automatic floor_writes_as_busy_falls(int k);
+    logic [31:0] value;
+    logic [31:0] landed;
+    logic [31:0] unused;
+    longint unsigned transfer_cycle;
+    longint unsigned setup_cycle;
+    int unsigned accesses_before;
+    int unsigned writes;
+    bit error;
+    bit taken;
+
+    wait_record_offered();
+    if (records_of_trigger[k] + 1 != trigger_records[k]) fail("the held record is not the job's last");
+    note($sformatf("write SINR_MIN back to back while the last record of trigger %0d is released", k));
+    transfer_cycle = 0;
+    landed = '0;
+    taken = 1'b0;
+    writes = 0;
+    u_apb.lock_bus();
+    accesses_before = u_apb.accesses;
+    fork
+      begin
+        // Release the record at a random point of the second write, and note its transfer
+        wait (u_apb.accesses == accesses_before + 1 && apb_psel === 1'b1);
+        #(random_offset(8 * apb_period));
+        ready_mode = READY_ALWAYS;
+        @(posedge record_accepted);
+        transfer_cycle = core_cycle;
+      end
+      begin
+        do begin
+          value = 32'h0000_4000 + writes;
+          setup_cycle = core_cycle;
+          apb_access(1'b1, SINR_MIN, value, unused, error, 1'b1);
+          writes++;
+          if (!error && transfer_cycle == 0)
+            fail($sformatf("SINR_MIN write %0d answered without apb_pslverr before the last record went", writes));
+          if (error && transfer_cycle != 0 && setup_cycle > transfer_cycle)
+            fail($sformatf("SINR_MIN write %0d set up %0d cycles after the last record went, answered with apb_pslverr",
+                           writes, setup_cycle - transfer_cycle));
+          taken = !error;
+          landed = value;
+        end while (!taken && writes < BUSY_FALL_WRITES);
+      end
+    join
+    if (!taken) fail($sformatf("%0d SINR_MIN writes after the last record all refused", writes));
+    note($sformatf("%0d SINR_MIN writes refused while busy, the next set up %0d core cycles %s the record went",
+                   writes - 1, setup_cycle > transfer_cycle ? setup_cycle - transfer_cycle : transfer_cycle - setup_cycle,
+                   setup_cycle > transfer_cycle ? "after" : "before"));
+    reg_expect(SINR_MIN, landed, "SINR_MIN after the first write that busy let through", 1'b1);
+    u_apb.unlock_bus();
+  endtask
+
+  // Floor above every result right after a search of twelve records, so that the ranker still holds
+  // twelve entries from it, then a floor that lets one record through
+  task automatic floor_ranks();
+    int k;
+    k = WORKLOAD_TRIGGERS;
+    floor_case_start("workload_floor", k);
+    if (case_triggers != k + 2 || trigger_records[k - 1] != FINGERS || trigger_records[k] != 0 ||
+        trigger_records[k + 1] != 1)
+      fail("the floor case must follow twelve records with a search of none and one of one");
+    reg_expect(SINR_MIN, 32'h0, "SINR_MIN before the first write");
+
+    // Set the floor above every result, right after twelve records
+    ready_mode = READY_ALWAYS;
+    floor_trigger(k);
+    wait_search_running($sformatf("trigger %0d", k));
+    floor_write_refused(k);
+    wait_job(32'hffff_ffff);
+    if (open_job >= 0) fail($sformatf("the job of trigger %0d did not end", k));
+
+    // Let one record through, and hold it while busy falls
+    ready_mode = READY_HOLD;
+    floor_trigger(k + 1);
+    floor_writes_as_busy_falls(k + 1);
+    finish_case();
+  endtask
+
+  // Register rules of SINR_MIN, and the unmapped word after it
+  task automatic floor_register();
+    logic [31:0] values [14];
+    logic [31:0] value;
+    logic [31:0] unused;
+    bit error;
+    note("SINR_MIN field and reset value, and 0x03c unmapped");
+    reg_expect(CAP, {8'(REVISION), 8'(PATHS), 8'(FINGERS), 8'(lanes)}, "CAP with the revision");
+    reg_expect(SINR_MIN, 32'h0, "SINR_MIN reset value");
+
+    // Write each bit both ways, touching no other register
+    snapshot(values);
+    reg_write(SINR_MIN, 32'hffff_ffff);
+    reg_expect(SINR_MIN, 32'h0000_ffff, "SINR_MIN field");
+    reg_write(SINR_MIN, 32'h5a5a_a5a5);
+    reg_expect(SINR_MIN, 32'h0000_a5a5, "SINR_MIN field");
+    reg_write(SINR_MIN, 32'ha5a5_5a5a);
+    reg_expect(SINR_MIN, 32'h0000_5a5a, "SINR_MIN field");
+    snapshot_expect(values, "SINR_MIN writes");
+
+    // Check that the word after SINR_MIN is still unmapped
+    reg_write_refused(14'h03c, 32'h0000_ffff, "unmapped");
+    apb_access(1'b0, 14'h03c, '0, value, error);
+    if (!error || value !== 32'h0)
+      fail($sformatf("read of 0x03c: apb_pslverr %0d, data 0x%08h; expected 1 and 0", error, value));
+    reg_expect(SINR_MIN, 32'h0000_5a5a, "SINR_MIN after accesses to 0x03c");
+    floor_write(32'h0, "SINR_MIN written back to 0");
+  endtask
+
+  // Core reset with a floor set and a SINR_MIN write in flight, then reads from the first APB cycle
+  task automatic floor_core_reset();
+    logic [31:0] value;
+    logic [31:0] unused;
+    bit error;
+    bit inflight_error;
+    int unsigned refused;
+    int unsigned served;
+
+    note($sformatf("set SINR_MIN to 0x%04h, stream samples, assert core_rst_n during a SINR_MIN write",
+                   FLOOR_BEFORE_CORE_RESET));
+    reg_expect(SINR_MIN, 32'h0, "SINR_MIN before the first write");
+    floor_write(FLOOR_BEFORE_CORE_RESET, "SINR_MIN before the core reset");
+
+    // Assert core_rst_n in the access phase of the write, with samples flowing
+    stream_start(0, case_samples);
+    pause_core_cycles(40);
+    fork
+      apb_access(1'b1, SINR_MIN, FLOOR_IN_FLIGHT, unused, inflight_error);
+      begin
+        while (apb_psel !== 1'b1 || apb_penable !== 1'b1) #(apb_period / 4.0);
+        @(posedge apb_pclk);
+        #(random_offset(apb_period));
+        if (!u_apb.in_access) fail("SINR_MIN write ended before the core reset");
+        core_rst_n = 1'b0;
+      end
+    join
+    pause_core_cycles(40);
+    #(random_offset(core_period));
+    core_rst_n = 1'b1;
+
+    // Read back to back from the first APB cycle, past the refusal window
+    refused = 0;
+    served = 0;
+    do begin
+      apb_access(1'b0, SINR_MIN, '0, value, error);
+      if (error && setup_edge > CORE_REFUSAL_EDGES)
+        fail($sformatf("SINR_MIN read set up at apb_pclk edge %0d after core_rst_n rose answered with apb_pslverr",
+                       setup_edge));
+      if (!error && value !== 32'h0) fail($sformatf("SINR_MIN reads 0x%08h after the core reset", value));
+      if (error) refused++;
+      else served++;
+    end while (setup_edge <= CORE_REFUSAL_EDGES);
+    note($sformatf("SINR_MIN reads from the first APB cycle after the core reset: %0d refused, %0d read 0",
+                   refused, served));
+    pause_core_cycles(100);
+    reg_expect(SINR_MIN, 32'h0, "SINR_MIN some cycles after the core reset");
+    stream_stop();
+  endtask
+
+  // Front-end reset while the records of a floored search wait, then a read in the first APB cycle
+  task automatic floor_fe_reset();
+    int k;
+    repeat (FE_DROPPED_EDGES + 2) @(posedge fe_clk);
+    floor_case_start("adjacent_peaks_floor", 2);
+    k = 2;
+    if (case_triggers != 3 || trigger_records[k] == 0 || trigger_records[k] >= FINGERS)
+      fail("the floor case must have a third trigger with fewer than twelve records");
+
+    ready_mode = READY_HOLD;
+    floor_trigger(k);
+    wait_search_running($sformatf("trigger %0d", k));
+    floor_write_refused(k);
+
+    // Reset the front end while the records wait and samples flow
+    wait_record_offered();
+    pause_core_cycles(20);
+    note($sformatf("assert fe_rst_n while the records of trigger %0d wait", k));
+    #(random_offset(fe_period));
+    fe_rst_n = 1'b0;
+    stream_junk_then(stream_index, case_samples);
+    pause_core_cycles(100);
+    status_expect((32'h1 << BUSY) | (32'h1 << ABORTED), 32'h1 << BUSY,
+                  "a front-end reset after a floored search must leave the job running");
+    release_fe_reset();
+    note("release fe_rst_n, read SINR_MIN in the first APB cycle");
+    reg_expect(SINR_MIN, case_floor[k], "SINR_MIN in the first APB cycle after the front-end reset");
+    ready_mode = READY_RANDOM;
+    finish_case();
+  endtask
+
+  // A SINR_MIN write cut by an APB reset, then an access in the first cycle after the release: the
+  // floor written while idle, or read back while busy, when the cut write is refused in any case
+  task automatic floor_cut_write(int point, logic [31:0] cut_value, logic [31:0] floor, bit busy);
+    logic [31:0] value;
+    logic [31:0] unused;
+    bit error;
+    bit aborted;
+    bit hung;
+    u_apb.lock_bus();
+    status_read(value, 1'b1);
+    if (value[BUSY] !== busy) fail($sformatf("engine %s at a cut SINR_MIN write", value[BUSY] ? "busy" : "idle"));
+    note($sformatf("APB reset at point %0d of a SINR_MIN write while %s, then a SINR_MIN %s", point,
+                   busy ? "busy" : "idle", busy ? "read" : "write"));
+    fork
+      begin
+        u_apb.access(1'b1, SINR_MIN, cut_value, unused, error, aborted, hung);
+        if (hung) fail("SINR_MIN write got no apb_pready before the APB reset");
+      end
+      apb_reset_during(point);
+    join
+    apb_release_after_cycles();
+    if (busy) begin
+      apb_access(1'b0, SINR_MIN, '0, value, error, 1'b1);
+      if (error || value !== floor)
+        fail($sformatf("SINR_MIN read in the first cycle after the APB reset gave 0x%08h%s, expected 0x%08h", value,
+                       error ? " with apb_pslverr" : "", floor));
+    end else begin
+      apb_access(1'b1, SINR_MIN, floor, unused, error, 1'b1);
+      if (error) fail("SINR_MIN write in the first cycle after the APB reset answered with apb_pslverr");
+    end
+    if (ready_edge > APB_RELEASE_CYCLES)
+      fail($sformatf("first access after the APB reset completed at apb_pclk edge %0d", ready_edge));
+    pause_core_cycles(60);
+    reg_expect(SINR_MIN, floor, "SINR_MIN some cycles after the APB reset", 1'b1);
+    u_apb.unlock_bus();
+  endtask
+
+  // APB resets alone around a floor of twelve records, idle before the trigger and busy in its search
+  task automatic floor_apb_resets();
+    int k;
+    int point;
+    floor_case_start("moving_paths_floor", 2);
+    k = 2;
+    if (case_triggers != 3 || trigger_records[k] != FINGERS)
+      fail("the floor case must have a third trigger with twelve records");
+
+    // Cut a write while idle, then cut refused writes during the search
+    ready_mode = READY_RANDOM;
+    point = random_range(0, 6);
+    floor_cut_write(point, ~case_floor[k] & 32'hffff, case_floor[k], 1'b0);
+    floor_trigger(k);
+    wait_search_running($sformatf("trigger %0d", k));
+    for (int i = 0; i < FLOOR_APB_RESETS; i++) begin
+      pause_core_cycles(random_range(50, 300));
+      point = (point + 1) % 7;
+      floor_cut_write(point, ~case_floor[k] & 32'hffff, case_floor[k], 1'b1);
+    end
+    finish_case();
+  endtask
+
+  // ----------------------------------------------------------------------------------------------
   // Run selection
   // ----------------------------------------------------------------------------------------------
 
@@ -2862,6 +3189,16 @@
         fail($sformatf("%s completed at apb_pclk edge %0d after apb_presetn rose, later than edge %0d",
                        slowest_release_what, slowest_release, APB_RELEASE_CYCLES));
     end
+
+    // SINR floor tests, after the 1.0 checks of the run
+    case (test_name)
+      "workload": floor_ranks();
+      "moving_paths": floor_apb_resets();
+      "frame_wrap": floor_register();
+      "core_reset": floor_core_reset();
+      "fe_reset": floor_fe_reset();
+      default: ;
+    endcase
   endtask
 
   // Put the bench back as it stands at time zero, so that the next test runs exactly as it does
@@ -2908,6 +3245,8 @@
     list_base = 0;
     case_has_path_store = 1'b0;
     path_store_base = 0;
+    floor_base = 0;
+    case_floor = '{default: '0};
 
     // Clear the expected records and counters
     expected_record.delete();
