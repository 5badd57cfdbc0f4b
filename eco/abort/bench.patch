diff -ruN a/tb/eliasite_srch_tb.sv b/tb/eliasite_srch_tb.sv
--- a/tb/eliasite_srch_tb.sv	2026-12-21 11:00:21.135464977 +0000
+++ b/tb/eliasite_srch_tb.sv	2026-12-21 11:31:58.810192200 +0000
@@ -42,7 +42,7 @@
   localparam int PATHS = 64;
   localparam int HYPOTHESES = 512;
   localparam int CONTIGUOUS_NEEDED = 1088;
-  localparam int REVISION = 1;
+  localparam int REVISION = 2;
 
   // Reset windows, in edges of the port's own clock
   localparam int CORE_REFUSAL_EDGES = 12;
@@ -3151,6 +3151,637 @@
   endtask
 
   // ----------------------------------------------------------------------------------------------
+  // Software abort, added in 1.3.1
+  // ----------------------------------------------------------------------------------------------
+
+  localparam logic [31:0] CMD_TRIGGER = 32'h1;
+  localparam logic [31:0] CMD_ABORT = 32'h2;
+
+  // Job states of the outcome table, with idle split by timing_valid
+  localparam int JOB_IDLE = 0;
+  localparam int JOB_IDLE_UNTIMED = 1;
+  localparam int JOB_WAITING = 2;
+  localparam int JOB_SEARCH = 3;
+  localparam int JOB_AFTER = 4;
+
+  // Outcome of a CMD write with the front end stopped, as STATUS[10:8, 2:0] and the DROPS
+  // increment read back once the write has been answered. tests/model/test_abort.py compares
+  // these rows with the model's table.
+  localparam int OUTCOME_ROWS = 15;
+  localparam int COMMAND_OUTCOME [OUTCOME_ROWS][5] = '{
+    // state           CMD  state after       STATUS  DROPS
+    '{JOB_IDLE,          1, JOB_WAITING,      'h007,  0},
+    '{JOB_IDLE,          2, JOB_IDLE,         'h004,  0},
+    '{JOB_IDLE,          3, JOB_WAITING,      'h007,  0},
+    '{JOB_IDLE_UNTIMED,  1, JOB_IDLE_UNTIMED, 'h400,  1},
+    '{JOB_IDLE_UNTIMED,  2, JOB_IDLE_UNTIMED, 'h000,  0},
+    '{JOB_IDLE_UNTIMED,  3, JOB_IDLE_UNTIMED, 'h400,  1},
+    '{JOB_WAITING,       1, JOB_WAITING,      'h407,  1},
+    '{JOB_WAITING,       2, JOB_IDLE_UNTIMED, 'h200,  0},
+    '{JOB_WAITING,       3, JOB_IDLE_UNTIMED, 'h600,  1},
+    '{JOB_SEARCH,        1, JOB_SEARCH,       'h405,  1},
+    '{JOB_SEARCH,        2, JOB_SEARCH,       'h005,  0},
+    '{JOB_SEARCH,        3, JOB_SEARCH,       'h405,  1},
+    '{JOB_AFTER,         1, JOB_AFTER,        'h405,  1},
+    '{JOB_AFTER,         2, JOB_AFTER,        'h005,  0},
+    '{JOB_AFTER,         3, JOB_AFTER,        'h405,  1}
+  };
+
+  // Abort against the cycle in which the search begins, from the model's start race: the cycle
+  // of the write less the cycle of the start, then whether the search starts (and swaps the
+  // lists), whether the job is aborted and whether it ends with done
+  localparam int START_RACE [3][4] = '{
+    '{-1, 0, 1, 0},
+    '{ 0, 1, 1, 0},
+    '{ 1, 1, 0, 1}
+  };
+
+  function automatic int outcome_row(int state, logic [31:0] value);
+    foreach (COMMAND_OUTCOME[i]) begin
+      if (COMMAND_OUTCOME[i][0] == state && COMMAND_OUTCOME[i][1] == value) return i;
+    end
+    return -1;
+  endfunction
+
+  function automatic string job_state_name(int state);
+    case (state)
+      JOB_IDLE: return "idle";
+      JOB_IDLE_UNTIMED: return "idle without timing";
+      JOB_WAITING: return "waiting";
+      JOB_SEARCH: return "searching";
+      default: return "after the search";
+    endcase
+  endfunction
+
+  // Check STATUS and DROPS against a row, for a CMD write that the caller has made
+  task automatic outcome_expect(int state, logic [31:0] value, string when, bit held = 1'b0);
+    int row;
+    row = outcome_row(state, value);
+    if (row < 0) fail($sformatf("no outcome for CMD %0d while %s", value, job_state_name(state)));
+    drops_expected += COMMAND_OUTCOME[row][4];
+    status_expect(32'h0000_0707, COMMAND_OUTCOME[row][3],
+                  $sformatf("CMD %0d while %s (%s)", value, job_state_name(state), when), held);
+    reg_expect(DROPS, (drops_base + drops_expected) & 32'hffff,
+               $sformatf("DROPS after CMD %0d while %s (%s)", value, job_state_name(state), when), held);
+  endtask
+
+  // Clear the sticky bits, write CMD and check the outcome. A trigger that the case counts passes
+  // its index, so that its job is followed.
+  task automatic command_expect(int state, logic [31:0] value, string when, int trigger = -1);
+    reg_write(STATUS, STICKY);
+    if (trigger >= 0) begin
+      trigger_cycle[trigger] = core_cycle;
+      trigger_sent[trigger] = 1'b1;
+      triggers_sent++;
+    end
+    note($sformatf("CMD %0d while %s (%s)", value, job_state_name(state), when));
+    reg_write(CMD, value);
+    outcome_expect(state, value, when);
+    if (trigger >= 0) begin
+      reg_read(DISCARDS, discards_at_trigger[trigger]);
+      samples_at_trigger[trigger] = samples_sent;
+      open_job = trigger;
+    end
+  endtask
+
+  // Registers that an abort must leave as they were
+  logic [13:0] kept_address [$] = '{CTRL, CODE, SCALE, LOAD, SINR_MIN, CANDIDATES, SEARCHES, SEARCH_CYCLES,
+                                    SAMPLES, FRAME_POS, DISCARDS};
+
+  task automatic kept_snapshot(output logic [31:0] values [11]);
+    foreach (kept_address[i]) reg_read(kept_address[i], values[i]);
+  endtask
+
+  task automatic kept_expect(logic [31:0] values [11], string what);
+    logic [31:0] now [11];
+    kept_snapshot(now);
+    foreach (kept_address[i]) begin
+      if (now[i] !== values[i])
+        fail($sformatf("%s changed register 0x%03h from 0x%08h to 0x%08h", what, kept_address[i], values[i],
+                       now[i]));
+    end
+  endtask
+
+  // ----------------------------------------------------------------------------------------------
+  // Abort against the search start
+  // ----------------------------------------------------------------------------------------------
+
+  // The 1,088th sample of a stream started just after an fe_clk edge is taken 4,350 edges later,
+  // and the start cycle is noted at the edge after it
+  localparam int START_NOTE_EDGES = 4 * (CONTIGUOUS_NEEDED - 1) + 3;
+  localparam int ALIGN_EDGES = 400;
+
+  // The lead counts from the core cycle of the apb_pclk edge that starts the write, and the sweep
+  // moves the write one core cycle later in each job. A write that starts 7 cycles ahead met the
+  // start at seed 1, and the latency differs by a cycle between apb_pclk phases, so the sweep
+  // begins 3 cycles before that.
+  localparam int RACE_FIRST_LEAD = 10;
+  localparam int RACE_LAST_LEAD = 0;
+  localparam int SOLVER_LEAD_CYCLES = 20;
+
+  typedef enum int {RACE_NOT_STARTED, RACE_STARTED_ABORTED, RACE_NO_EFFECT} race_outcome_t;
+
+  longint unsigned class_edge_ps = '0;
+  longint unsigned class_span_ps = '0;
+  int unsigned class_span_cycles = '0;
+  int race_begin_lead = -1;
+  int race_before_lead = -1;
+  int race_after_lead = -1;
+
+  function automatic longint unsigned core_edges_at(longint unsigned time_ps);
+    return (time_ps + core_half_ps()) / (2 * core_half_ps());
+  endfunction
+
+  // Take an apb_pclk edge as the class of every later write, and the span after which the APB and
+  // core clocks return to the same phase
+  task automatic take_write_class();
+    longint unsigned apb_ps;
+    longint unsigned core_ps;
+    apb_ps = longint'(apb_period * 1000.0);
+    core_ps = 2 * core_half_ps();
+    class_span_ps = 0;
+    for (int n = 1; n <= 1000 && class_span_ps == 0; n++) begin
+      if ((n * apb_ps) % core_ps == 0) class_span_ps = n * apb_ps;
+    end
+    if (class_span_ps == 0) fail("the APB and core clocks never return to the same phase");
+    class_span_cycles = class_span_ps / core_ps;
+    @(posedge apb_pclk);
+    class_edge_ps = clock_time_ps();
+    #1;
+    note($sformatf("writes start at apb_pclk edges of one phase, every %0d ns or %0d core cycles",
+                   class_span_ps / 1000, class_span_cycles));
+  endtask
+
+  // Start the stream at the first fe_clk edge from which the search begins lead core cycles after
+  // an apb_pclk edge of the class, and give that edge and the start cycle
+  task automatic stream_start_aligned(int unsigned first, int lead, output longint unsigned write_ps,
+                                      output longint unsigned begin_cycle);
+    longint unsigned fe_ps;
+    longint unsigned class_cycle;
+    longint unsigned offset;
+    fe_ps = longint'(fe_period * 1000.0);
+    class_cycle = core_edges_at(class_edge_ps);
+    for (int k = 0; k < ALIGN_EDGES; k++) begin
+      @(posedge fe_clk);
+      begin_cycle = core_edges_at(clock_time_ps() + START_NOTE_EDGES * fe_ps) + 1 + START_LATENCY_CYCLES;
+      offset = begin_cycle - longint'(lead) - class_cycle;
+      if (offset % class_span_cycles == 0) begin
+        write_ps = class_edge_ps + offset / class_span_cycles * class_span_ps;
+        if (core_edges_at(write_ps) != begin_cycle - longint'(lead)) fail("the write edge is not of its class");
+        #1;
+        start_known = 1'b0;
+        start_samples_left = CONTIGUOUS_NEEDED;
+        stream_start(first, case_samples);
+        return;
+      end
+    end
+    fail($sformatf("no stream start within %0d fe_clk edges puts the start %0d cycles after a write", ALIGN_EDGES,
+                   lead));
+  endtask
+
+  // Make a CMD write whose setup phase starts at the given apb_pclk edge
+  task automatic write_at_edge(longint unsigned edge_ps, logic [31:0] value);
+    logic [31:0] unused;
+    longint unsigned half_ps;
+    realtime delay;
+    bit error;
+    u_apb.lock_bus();
+    half_ps = longint'(apb_period * 500.0);
+    if (edge_ps < clock_time_ps() + 2 * half_ps) fail("the write edge has already passed");
+    delay = (edge_ps - half_ps - clock_time_ps()) / 1000.0;
+    #(delay);
+    apb_access(1'b1, CMD, value, unused, error, 1'b1);
+    if (error) fail($sformatf("CMD %0d write answered with apb_pslverr", value));
+    u_apb.unlock_bus();
+  endtask
+
+  // Trigger i waits with the stream stopped, 1,088 samples before its point
+  task automatic waiting_job(int i, logic [31:0] value);
+    int unsigned restart;
+    restart = trigger_point[i] - CONTIGUOUS_NEEDED;
+    stream_stop();
+    pause_core_cycles(40);
+    reg_write(FRAME_POS, frame_pos_of(restart));
+    reg_expect(SAMPLES, 32'h0, "SAMPLES after the FRAME_POS write");
+    samples_sent = restart;
+    command_expect(JOB_IDLE, value, $sformatf("trigger %0d", i), i);
+  endtask
+
+  // Stream trigger i's samples with a CMD write lead cycles before the search would begin, and tell
+  // what became of the job
+  task automatic race_iteration(int i, int lead, logic [31:0] value, output race_outcome_t outcome);
+    logic [31:0] status;
+    logic [31:0] count;
+    longint unsigned write_ps;
+    longint unsigned begin_cycle;
+    stream_start_aligned(trigger_point[i] - CONTIGUOUS_NEEDED, lead, write_ps, begin_cycle);
+    note($sformatf("trigger %0d: CMD %0d started at the apb_pclk edge of core cycle %0d, %0d cycles ahead of the start in %0d",
+                   i, value, core_edges_at(write_ps), lead, begin_cycle));
+    write_at_edge(write_ps, value);
+    wait (start_known);
+    if (start_cycle != begin_cycle)
+      fail($sformatf("the stream gives the start in cycle %0d, the alignment %0d", start_cycle, begin_cycle));
+    pause_core_cycles(40);
+
+    // Busy means the abort came too late, CANDIDATES tells whether the search started
+    status_read(status);
+    if (status[BUSY]) begin
+      outcome = RACE_NO_EFFECT;
+      return;
+    end
+    reg_read(CANDIDATES, count);
+    outcome = count == 0 ? RACE_NOT_STARTED : RACE_STARTED_ABORTED;
+  endtask
+
+  // Check the job after an abort before or in the cycle of the start
+  task automatic race_aborted_expect(int i, race_outcome_t outcome, logic [31:0] value, logic [31:0] cycles_before);
+    int row;
+    row = outcome == RACE_NOT_STARTED ? 0 : 1;
+    if (START_RACE[row][2] != 1 || START_RACE[row][3] != 0) fail("the start race table ends no job here");
+    outcome_expect(JOB_WAITING, value, outcome == RACE_NOT_STARTED ? "before the start" : "in the start cycle");
+    open_job = -1;
+    reg_expect(SEARCHES, (searches_base + searches_expected) & 32'hffff, "SEARCHES after the aborted job");
+    reg_expect(SEARCH_CYCLES, cycles_before, "SEARCH_CYCLES after the aborted job");
+    if (records_of_trigger[i] != 0) fail($sformatf("the aborted job of trigger %0d sent a record", i));
+    if (START_RACE[row][1] == 1) begin
+      compare_list("after the search aborted in its start cycle");
+    end else begin
+      reg_expect(CANDIDATES, 32'h0, "CANDIDATES after a job aborted before its start");
+      reg_expect(LIST_WINDOW, 32'h0, "candidate entry 0 after a job aborted before its start");
+    end
+  endtask
+
+  // Dropped triggers after an abort, with enough samples for a start, until FRAME_POS is written
+  task automatic untimed_triggers(int unsigned enough);
+    logic [31:0] count;
+    reg_read(SAMPLES, count);
+    if (count < enough) fail($sformatf("SAMPLES %0d after the abort, below %0d", count, enough));
+    note($sformatf("triggers without timing, SAMPLES %0d", count));
+    command_expect(JOB_IDLE_UNTIMED, CMD_TRIGGER, "after the abort");
+    command_expect(JOB_IDLE_UNTIMED, CMD_ABORT, "after the abort");
+    command_expect(JOB_IDLE_UNTIMED, CMD_TRIGGER | CMD_ABORT, "after the abort");
+    pause_core_cycles(200);
+    status_expect(32'h0000_0707, 32'h1 << DROPPED, "engine still idle some cycles after the dropped triggers");
+    reg_write(STATUS, STICKY);
+  endtask
+
+  // Wait for the end of the search of a running job, which leaves it in the selection and solver
+  task automatic wait_search_end(logic [31:0] cycles_before);
+    logic [31:0] value;
+    pause_core_cycles(schedule_cycles() - 600);
+    do reg_read(SEARCH_CYCLES, value); while (value == cycles_before);
+    note($sformatf("search ended, SEARCH_CYCLES %0d", value));
+  endtask
+
+  // Three searches of one window. Trigger 0 leaves a selection, trigger 1 meets aborts swept over
+  // its start, and trigger 2 follows an abort with the front end stopped and an abort that comes
+  // a cycle late, and sends its records.
+  task automatic run_sw_abort(string name);
+    race_outcome_t outcome;
+    longint unsigned solver_cycle;
+    logic [31:0] values [11];
+    logic [31:0] cycles_before;
+    logic [31:0] value;
+    int unsigned restart;
+    int lead;
+
+    ready_mode = READY_RANDOM;
+    load_case(chosen_case(name));
+    expect_case_records();
+    if (case_triggers != 3 || case_aborted != 8'h02 || trigger_point[2] != trigger_point[0] + 2 ||
+        trigger_records[2] == 0 || !case_has_list || !case_has_profile)
+      fail("the case must have three triggers a sample apart, abort the second and have a profile and a list");
+    configure_case(1'b0, trigger_point[0] - CONTIGUOUS_NEEDED);
+    arm_watchdog(6 * (CONTIGUOUS_NEEDED * 4 * fe_period + schedule_cycles() * core_period) +
+                 (RACE_FIRST_LEAD + 2) * CONTIGUOUS_NEEDED * 4 * fe_period);
+    take_write_class();
+
+    // Idle: the abort does nothing, and CMD 3 takes trigger 0
+    command_expect(JOB_IDLE, CMD_ABORT, "after configuration");
+    waiting_job(0, CMD_TRIGGER | CMD_ABORT);
+    command_expect(JOB_WAITING, CMD_TRIGGER, "trigger 0 waits");
+    reg_read(SEARCH_CYCLES, cycles_before);
+    start_known = 1'b0;
+    start_samples_left = CONTIGUOUS_NEEDED;
+    stream_start(samples_sent, case_samples);
+
+    // Searching, then in the selection and solver
+    wait_search_running("trigger 0");
+    command_expect(JOB_SEARCH, CMD_ABORT, "trigger 0");
+    command_expect(JOB_SEARCH, CMD_TRIGGER | CMD_ABORT, "trigger 0");
+    wait_search_end(cycles_before);
+    command_expect(JOB_AFTER, CMD_ABORT, "selection of trigger 0");
+    command_expect(JOB_AFTER, CMD_TRIGGER | CMD_ABORT, "selection of trigger 0");
+    if (records_of_trigger[0] != 0) fail("the first search after enabling sent a record");
+    wait_job(32'hffff_ffff);
+    if (open_job >= 0) fail("the job of trigger 0 did not end");
+    reg_read(SEARCH_CYCLES, cycles_before);
+
+    // Move the abort one cycle later in each job of trigger 1 until its search starts
+    race_begin_lead = -1;
+    race_before_lead = -1;
+    for (lead = RACE_FIRST_LEAD; lead >= RACE_LAST_LEAD && race_begin_lead < 0; lead--) begin
+      waiting_job(1, CMD_TRIGGER);
+      race_iteration(1, lead, CMD_ABORT, outcome);
+      note($sformatf("abort started %0d cycles ahead of the start: %s", lead, outcome.name()));
+      case (outcome)
+        RACE_NOT_STARTED: begin
+          race_aborted_expect(1, outcome, CMD_ABORT, cycles_before);
+          race_before_lead = lead;
+          if (lead == RACE_FIRST_LEAD) untimed_triggers(CONTIGUOUS_NEEDED);
+        end
+        RACE_STARTED_ABORTED: begin
+          if (lead == RACE_FIRST_LEAD) fail($sformatf("the sweep began inside the start race, %0d cycles early", lead));
+          race_aborted_expect(1, outcome, CMD_ABORT, cycles_before);
+          race_begin_lead = lead;
+        end
+        default: begin
+          if (lead == RACE_FIRST_LEAD) fail($sformatf("the sweep began after the start, %0d cycles early", lead));
+          fail($sformatf("no abort of trigger 1 met its start cycle: started %0d cycles ahead it ended the job before the start, %0d cycles ahead it came too late",
+                         lead + 1, lead));
+        end
+      endcase
+    end
+    if (race_begin_lead < 0) fail("no abort of trigger 1 met its start cycle");
+    if (race_before_lead != race_begin_lead + 1) fail("no abort of trigger 1 came in the cycle before its start");
+    stream_stop();
+
+    // Abort trigger 2 with the front end stopped, then drop triggers until FRAME_POS is written
+    waiting_job(2, CMD_TRIGGER);
+    restart = samples_sent;
+    stream_start(restart, case_samples);
+    wait_samples(restart + CONTIGUOUS_NEEDED - 100);
+    stream_stop();
+    pause_core_cycles(40);
+    reg_expect(SAMPLES, samples_sent - restart, "SAMPLES with the front end stopped");
+    status_expect(32'h0000_0707, 32'h0000_0007, "trigger 2 waits with the front end stopped");
+    kept_snapshot(values);
+    command_expect(JOB_WAITING, CMD_TRIGGER | CMD_ABORT, "front end stopped");
+    open_job = -1;
+    kept_expect(values, "an abort with the front end stopped");
+    compare_list("after an abort with the front end stopped");
+    note("stream 200 more samples without timing");
+    stream_start(samples_sent, case_samples);
+    wait_samples(samples_sent + 200);
+    stream_stop();
+    pause_core_cycles(40);
+    untimed_triggers(CONTIGUOUS_NEEDED);
+
+    // The count restarts at the FRAME_POS write, so trigger 2 waits again
+    waiting_job(2, CMD_TRIGGER);
+    pause_core_cycles(300);
+    status_expect(32'h0000_0707, 32'h0000_0007, "trigger 2 after the FRAME_POS write waits for new samples");
+
+    // An abort a cycle after the start has no effect, and the job sends its records
+    lead = race_begin_lead - 1;
+    ready_mode = READY_HOLD;
+    race_iteration(2, lead, CMD_ABORT, outcome);
+    note($sformatf("abort started %0d cycles ahead of the start of trigger 2: %s", lead, outcome.name()));
+    if (outcome != RACE_NO_EFFECT || START_RACE[2][2] != 0)
+      fail($sformatf("an abort in the cycle after the start of trigger 2 gave %s", outcome.name()));
+    race_after_lead = lead;
+    outcome_expect(JOB_SEARCH, CMD_ABORT, "in the cycle after the start");
+    command_expect(JOB_SEARCH, CMD_TRIGGER | CMD_ABORT, "trigger 2");
+
+    // The window's search has the length of trigger 0's, so the solver runs a little after it
+    solver_cycle = start_cycle + cycles_before[19:0] + SOLVER_LEAD_CYCLES;
+    if (core_cycle >= solver_cycle) fail("the search of trigger 2 ended before its solver could be reached");
+    pause_core_cycles(int'(solver_cycle - core_cycle));
+    command_expect(JOB_AFTER, CMD_ABORT, "solver of trigger 2");
+    command_expect(JOB_AFTER, CMD_TRIGGER | CMD_ABORT, "solver of trigger 2");
+    if (records_of_trigger[2] != 0 || fgr_valid === 1'b1) fail("the records of trigger 2 came before the solver's writes");
+    wait_record_offered();
+    command_expect(JOB_AFTER, CMD_ABORT, "records of trigger 2 wait");
+    command_expect(JOB_AFTER, CMD_TRIGGER | CMD_ABORT, "records of trigger 2 wait");
+    reg_write(STATUS, STICKY);
+    ready_mode = READY_RANDOM;
+    note($sformatf("covers: the abort started %0d cycles ahead ended the job before the start, %0d ahead met the start cycle and %0d ahead the cycle after",
+                   race_before_lead, race_begin_lead, race_after_lead));
+    finish_case();
+    reg_expect(SEARCH_CYCLES, cycles_before, "SEARCH_CYCLES of the same window");
+  endtask
+
+  // ----------------------------------------------------------------------------------------------
+  // Abort beside a front-end reset
+  // ----------------------------------------------------------------------------------------------
+
+  // The core sees the reset from 4 cycles before to 12 after the core cycle of the write's first
+  // apb_pclk edge, which brackets the cycle in which the write reaches the registers
+  localparam int FE_RACE_FIRST = -4;
+  localparam int FE_RACE_LAST = 12;
+  localparam int FE_RACE_LEAD_EDGES = 8;
+
+  typedef enum int {TIMING_IN_RESET, TIMING_AFTER_RESET, JOB_IN_RESET} fe_race_way_t;
+
+  // A job started in the same iteration must still wait a while later, so no abort came back
+  task automatic job_still_waiting(string when);
+    pause_core_cycles(200);
+    status_expect(32'h0000_0707, 32'h0000_0007, {"job still waiting ", when});
+  endtask
+
+  task automatic fe_race_iteration(int offset, logic [31:0] value, fe_race_way_t way);
+    longint unsigned write_ps;
+    longint unsigned write_cycle;
+    command_expect(JOB_IDLE, CMD_TRIGGER, "before a front-end reset");
+
+    // Start the write 8 apb_pclk edges on, far enough for the earliest reset, and time the reset from it
+    @(posedge apb_pclk);
+    write_ps = clock_time_ps() + FE_RACE_LEAD_EDGES * longint'(apb_period * 1000.0);
+    write_cycle = core_edges_at(write_ps);
+    note($sformatf("CMD %0d started at the apb_pclk edge of core cycle %0d, front-end reset seen from cycle %0d (%s)",
+                   value, write_cycle, write_cycle + longint'(offset), way.name()));
+    fork
+      write_at_edge(write_ps, value);
+      fe_reset_seen_at(write_cycle + longint'(offset));
+    join
+    pause_core_cycles(40);
+    outcome_expect(JOB_WAITING, value, $sformatf("front-end reset seen %0d cycles from the write", offset));
+    reg_expect(SAMPLES, 32'h0, "SAMPLES during the front-end reset");
+    reg_write(STATUS, STICKY);
+    pause_core_cycles(100);
+    status_expect(32'h0000_0707, 32'h0, "the job ended once, idle without timing");
+
+    // Give the timing back during the reset or after it
+    case (way)
+      TIMING_IN_RESET: begin
+        reg_write(FRAME_POS, case_frame_pos);
+        command_expect(JOB_IDLE, CMD_ABORT, "timing written during the front-end reset");
+        release_fe_reset();
+        command_expect(JOB_IDLE, CMD_TRIGGER, "first access after the front-end reset");
+      end
+      TIMING_AFTER_RESET: begin
+        release_fe_reset();
+        command_expect(JOB_IDLE_UNTIMED, CMD_TRIGGER, "first access after the front-end reset");
+        reg_write(FRAME_POS, case_frame_pos);
+        command_expect(JOB_IDLE, CMD_TRIGGER, "FRAME_POS written after the front-end reset");
+      end
+      default: begin
+        reg_write(FRAME_POS, case_frame_pos);
+        command_expect(JOB_IDLE, CMD_TRIGGER, "timing written during the front-end reset");
+        command_expect(JOB_WAITING, CMD_ABORT, "job taken during the front-end reset");
+        command_expect(JOB_IDLE_UNTIMED, CMD_TRIGGER, "abort during the front-end reset");
+        reg_write(FRAME_POS, case_frame_pos);
+        release_fe_reset();
+        command_expect(JOB_IDLE, CMD_TRIGGER, "first access after the front-end reset");
+      end
+    endcase
+    job_still_waiting("after the front-end reset");
+    command_expect(JOB_WAITING, CMD_ABORT, "end the job");
+    reg_write(FRAME_POS, case_frame_pos);
+  endtask
+
+  task automatic run_sw_abort_fe(string name);
+    int count;
+    ready_mode = READY_RANDOM;
+    load_case(chosen_case(name), 1);
+    expect_case_records();
+    configure_case();
+    arm_watchdog(2.0e6);
+    count = 0;
+    for (int offset = FE_RACE_FIRST; offset <= FE_RACE_LAST; offset++) begin
+      fe_race_iteration(offset, count % 2 ? CMD_TRIGGER | CMD_ABORT : CMD_ABORT, fe_race_way_t'(count % 3));
+      count++;
+    end
+    note($sformatf("%0d aborts beside a front-end reset, each ending its job once", count));
+  endtask
+
+  // ----------------------------------------------------------------------------------------------
+  // Abort write cut by an APB reset
+  // ----------------------------------------------------------------------------------------------
+
+  localparam int APB_CUT_POINTS = 7;
+
+  task automatic run_sw_abort_apb(string name);
+    logic [31:0] value;
+    logic [31:0] status;
+    logic [31:0] unused;
+    int unsigned landed;
+    bit error;
+    bit aborted;
+    bit hung;
+    bit taken;
+
+    ready_mode = READY_RANDOM;
+    load_case(chosen_case(name), 1);
+    expect_case_records();
+    configure_case();
+    arm_watchdog(2.0e6);
+    landed = 0;
+    for (int i = 0; i < 2 * APB_CUT_POINTS; i++) begin
+      value = i < APB_CUT_POINTS ? CMD_ABORT : CMD_TRIGGER | CMD_ABORT;
+      command_expect(JOB_IDLE, CMD_TRIGGER, "before an APB reset");
+
+      // Cut the write, then read STATUS in the first cycle after the release
+      u_apb.lock_bus();
+      note($sformatf("APB reset at point %0d of a CMD %0d write while the job waits", i % APB_CUT_POINTS, value));
+      fork
+        begin
+          u_apb.access(1'b1, CMD, value, unused, error, aborted, hung);
+          if (hung) fail("CMD write got no apb_pready before the APB reset");
+        end
+        apb_reset_during(i % APB_CUT_POINTS);
+      join
+      apb_release_after_cycles();
+      status_read(status, 1'b1);
+      release_latency_check("first access after an APB reset in a CMD write");
+
+      // Either all of the write landed or none of it
+      taken = !status[BUSY];
+      if (!aborted && !taken) fail("a CMD write that completed left the job waiting");
+      if (taken) begin
+        outcome_expect(JOB_WAITING, value, "write cut by an APB reset", 1'b1);
+      end else begin
+        status_expect(32'h0000_0707, 32'h0000_0007, "job after a cut write that was not taken", 1'b1);
+        reg_expect(DROPS, (drops_base + drops_expected) & 32'hffff, "DROPS after a cut write that was not taken",
+                   1'b1);
+      end
+      pause_core_cycles(random_range(100, 300));
+      status_expect(32'h0000_0707, status & 32'h0000_0707, "STATUS some cycles after the APB reset", 1'b1);
+      u_apb.unlock_bus();
+      landed += taken;
+
+      // A replayed abort would end the next job
+      if (taken) begin
+        reg_write(FRAME_POS, case_frame_pos);
+        command_expect(JOB_IDLE, CMD_TRIGGER, "after an abort cut by an APB reset");
+        job_still_waiting("after an abort cut by an APB reset");
+      end
+      command_expect(JOB_WAITING, CMD_ABORT, "end the job");
+      reg_write(FRAME_POS, case_frame_pos);
+    end
+    note($sformatf("%0d of %0d cut aborts landed", landed, 2 * APB_CUT_POINTS));
+  endtask
+
+  // ----------------------------------------------------------------------------------------------
+  // Abort write beside a core reset
+  // ----------------------------------------------------------------------------------------------
+
+  task automatic run_sw_abort_core(string name);
+    logic [31:0] unused;
+    int unsigned served;
+    int unsigned refused;
+    bit inflight_error;
+    bit error;
+
+    ready_mode = READY_RANDOM;
+    load_case(chosen_case(name), 1);
+    expect_case_records();
+    configure_case();
+    arm_watchdog(2.0e6);
+    command_expect(JOB_IDLE, CMD_TRIGGER, "before a core reset");
+
+    // Assert core_rst_n in the access phase of an abort
+    note("assert core_rst_n during an abort of a waiting job");
+    fork
+      apb_access(1'b1, CMD, CMD_ABORT, unused, inflight_error);
+      begin
+        while (apb_psel !== 1'b1 || apb_penable !== 1'b1) #(apb_period / 4.0);
+        @(posedge apb_pclk);
+        #(random_offset(apb_period));
+        if (!u_apb.in_access) fail("abort write ended before the core reset");
+        core_rst_n = 1'b0;
+      end
+    join
+    note($sformatf("the abort in flight ended %s apb_pslverr", inflight_error ? "with" : "without"));
+    open_job = -1;
+
+    // Writes while the core is in reset are refused
+    pause_core_cycles(20);
+    for (int i = 0; i < 4; i++) begin
+      apb_access(1'b1, CMD, i % 2 ? CMD_ABORT : CMD_TRIGGER | CMD_ABORT, unused, error);
+      if (!error) fail($sformatf("CMD write %0d while core_rst_n is low completed without apb_pslverr", i));
+    end
+    pause_core_cycles(40);
+
+    // Release, with CMD 3 back to back from the first APB cycle. A served one is a dropped trigger.
+    #(random_offset(core_period));
+    core_rst_n = 1'b1;
+    note("release core_rst_n, write CMD 3 back to back from the first APB cycle");
+    served = 0;
+    refused = 0;
+    do begin
+      apb_access(1'b1, CMD, CMD_TRIGGER | CMD_ABORT, unused, error);
+      if (error && setup_edge > CORE_REFUSAL_EDGES)
+        fail($sformatf("CMD write set up at apb_pclk edge %0d after core_rst_n rose answered with apb_pslverr",
+                       setup_edge));
+      if (error) refused++;
+      else served++;
+    end while (setup_edge <= CORE_REFUSAL_EDGES);
+    note($sformatf("%0d CMD writes refused after the release, %0d served", refused, served));
+    status_expect(32'h0000_0707, served > 0 ? 32'h1 << DROPPED : 32'h0, "STATUS after the core reset");
+    reg_expect(DROPS, served, "DROPS after the core reset, one for each served trigger");
+    reg_expect(SEARCHES, 32'h0, "SEARCHES after the core reset");
+    reg_expect(CTRL, 32'h0, "CTRL after the core reset");
+    reg_expect(SAMPLES, 32'h0, "SAMPLES after the core reset");
+    reg_expect(CANDIDATES, 32'h0, "CANDIDATES after the core reset");
+
+    // The abort works as before on the next job
+    configure_case();
+    command_expect(JOB_IDLE, CMD_TRIGGER, "after the core reset");
+    command_expect(JOB_WAITING, CMD_ABORT, "after the core reset");
+  endtask
+
+  // ----------------------------------------------------------------------------------------------
   // Run selection
   // ----------------------------------------------------------------------------------------------
 
@@ -3180,6 +3811,10 @@
       "end_abort": run_end_abort("aborted_end");
       "fe_release_edge": run_fe_release_edge("zeros");
       "apb_reset_phases": run_apb_reset_phases("plateau");
+      "sw_abort": run_sw_abort("aborted_end");
+      "sw_abort_fe": run_sw_abort_fe("zeros");
+      "sw_abort_apb": run_sw_abort_apb("zeros");
+      "sw_abort_core": run_sw_abort_core("zeros");
       default: fail($sformatf("no run named %s", test_name));
     endcase
     if (releases > 0) begin
@@ -3321,6 +3956,12 @@
     accesses_at_short_reset = 0;
     access_phase_edges = 0;
     last_access_wait = 0;
+    class_edge_ps = 0;
+    class_span_ps = 0;
+    class_span_cycles = 0;
+    race_begin_lead = -1;
+    race_before_lead = -1;
+    race_after_lead = -1;
 
     // Clear the APB master and the record sink. A cleared seed_taken makes the sink take the
     // seed again at its first edge.
