// Eliasite-SRCH top-level testbench

`timescale 1ns/1ps

module eliasite_srch_tb;

  // Register map
  localparam logic [13:0] CAP = 14'h000;
  localparam logic [13:0] CTRL = 14'h004;
  localparam logic [13:0] CMD = 14'h008;
  localparam logic [13:0] STATUS = 14'h00c;
  localparam logic [13:0] CODE = 14'h010;
  localparam logic [13:0] FRAME_POS = 14'h014;
  localparam logic [13:0] SCALE = 14'h018;
  localparam logic [13:0] LOAD = 14'h01c;
  localparam logic [13:0] CANDIDATES = 14'h020;
  localparam logic [13:0] SEARCHES = 14'h024;
  localparam logic [13:0] DISCARDS = 14'h028;
  localparam logic [13:0] DROPS = 14'h02c;
  localparam logic [13:0] SEARCH_CYCLES = 14'h030;
  localparam logic [13:0] SAMPLES = 14'h034;
  localparam logic [13:0] SINR_MIN = 14'h038;
  localparam logic [13:0] EP_WINDOW = 14'h1000;
  localparam logic [13:0] PS0_WINDOW = 14'h2000;
  localparam logic [13:0] PS1_WINDOW = 14'h2400;
  localparam logic [13:0] LIST_WINDOW = 14'h3000;

  // STATUS bits
  localparam int BUSY = 0;
  localparam int WAITING = 1;
  localparam int TIMING_VALID = 2;
  localparam int DONE = 8;
  localparam int ABORTED = 9;
  localparam int DROPPED = 10;
  localparam logic [31:0] STICKY = 32'h0000_0700;

  // Reset values and sizes
  localparam logic [31:0] SCALE_RESET = 32'h0000_0210;
  localparam logic [31:0] LOAD_RESET = 32'h0001_0000;
  localparam int FRAME_SAMPLES = 76800;
  localparam int FINGERS = 12;
  localparam int PATHS = 64;
  localparam int HYPOTHESES = 512;
  localparam int CONTIGUOUS_NEEDED = 1088;
  localparam int REVISION = 1;

  // Reset windows, in edges of the port's own clock
  localparam int CORE_REFUSAL_EDGES = 12;
  localparam int APB_RELEASE_CYCLES = 30;
  localparam int FE_DROPPED_EDGES = 32;
  localparam int CORE_DROPPED_EDGES = 16;

  // Case file layout
  localparam int CASE_FORMAT = 2;
  localparam int CASE_WORDS = 65536;
  localparam int HEADER_WORDS = 32;
  localparam int MAX_TRIGGERS = 8;
  localparam logic [31:0] TRIGGER_DROPPED = 32'hffff_ffff;
  localparam logic [31:0] UNLOADED = 32'hdead_beef;

  // Finger ready modes
  localparam logic [1:0] READY_ALWAYS = 2'd0;
  localparam logic [1:0] READY_RANDOM = 2'd1;
  localparam logic [1:0] READY_HOLD = 2'd2;

  // Clocks, resets and ports
  real core_period = 12.8;
  real fe_period = 32.552;
  real apb_period = 20.0;

  logic core_clk = 1'b0;
  logic fe_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic core_rst_n;
  logic fe_rst_n;
  logic apb_presetn;

  logic fe_valid = 1'b0;
  logic [31:0] fe_data = '0;
  logic fgr_valid;
  logic [79:0] fgr_data;
  logic fgr_ready;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [13:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

  logic [1:0] ready_mode = READY_HOLD;
  logic [31:0] monitor_seed = 32'd1;
  logic record_accepted;
  logic [79:0] record_data;
  logic [3:0] record_violation;

  eliasite_srch dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .fe_clk      (fe_clk),
    .fe_rst_n    (fe_rst_n),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .fe_valid    (fe_valid),
    .fe_data     (fe_data),
    .fgr_valid   (fgr_valid),
    .fgr_data    (fgr_data),
    .fgr_ready   (fgr_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  srch_tb_apb_master u_apb (
    .pclk    (apb_pclk),
    .presetn (apb_presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  srch_tb_finger_monitor u_fingers (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .fgr_valid     (fgr_valid),
    .fgr_data      (fgr_data),
    .fgr_ready     (fgr_ready),
    .ready_mode    (ready_mode),
    .seed          (monitor_seed),
    .accepted      (record_accepted),
    .accepted_data (record_data),
    .violation     (record_violation)
  );

  // Run state
  string test_name = "workload";
  string case_override = "";
  int unsigned trigger_limit = '0;
  int unsigned seed = 1;
  int unsigned random_state = 1;
  bit failed = '0;
  string step = "start";
  realtime watchdog_limit = 2.0e6;
  longint unsigned core_cycle = '0;

  // Case contents
  logic [31:0] case_words [0:CASE_WORDS-1];
  string case_name = "";
  int unsigned case_samples = '0;
  logic [31:0] case_code = '0;
  logic [31:0] case_frame_pos = '0;
  logic [31:0] case_scale = '0;
  logic [31:0] case_load = '0;
  int unsigned case_triggers = '0;
  int unsigned trigger_point [MAX_TRIGGERS] = '{default: '0};
  logic [31:0] trigger_records [MAX_TRIGGERS] = '{default: '0};
  int unsigned case_records = '0;
  bit case_has_profile = '0;
  bit case_has_list = '0;
  int unsigned case_lanes = '0;
  logic [MAX_TRIGGERS-1:0] case_aborted = '0;
  int unsigned record_base = '0;
  int unsigned profile_base = '0;
  int unsigned list_base = '0;
  bit case_has_path_store = '0;
  int unsigned path_store_base = '0;
  int unsigned floor_base = '0;
  logic [31:0] case_floor [MAX_TRIGGERS] = '{default: '0};

  // Expected records and their check
  logic [79:0] expected_record [$];
  int expected_trigger [$];
  int unsigned records_checked = '0;
  int unsigned records_of_trigger [MAX_TRIGGERS] = '{default: '0};
  longint unsigned trigger_cycle [MAX_TRIGGERS] = '{default: '0};
  bit trigger_sent [MAX_TRIGGERS] = '{default: '0};
  logic [31:0] discards_at_trigger [MAX_TRIGGERS] = '{default: '0};
  int unsigned samples_at_trigger [MAX_TRIGGERS] = '{default: '0};
  int unsigned triggers_sent = '0;
  int open_job = -1;

  // Counters the engine must match
  int unsigned searches_expected = '0;
  int unsigned drops_expected = '0;
  int unsigned searches_base = '0;
  int unsigned drops_base = '0;

  // Figures
  int unsigned lanes = '0;
  int unsigned max_search_cycles = '0;
  longint unsigned max_slot_cycles = '0;

  // Sample stream
  typedef enum int {STREAM_IDLE, STREAM_RUN, STREAM_JUNK} stream_state_t;
  stream_state_t stream_state = STREAM_IDLE;
  int stream_index = '0;
  int stream_end = '0;
  int stream_gap = '0;
  int stream_driven = -1;
  int junk_edges_after_release = '0;
  int unsigned samples_sent = '0;
  longint unsigned valid_edges = '0;

  // Edges since each reset rose, and the valid edges past its dropped ones
  int unsigned apb_edges_after_core = '0;
  int unsigned apb_edges_after_apb = '0;
  int unsigned setup_edge = '0;
  int unsigned ready_edge = '0;
  int unsigned fe_edges_after_core = '0;
  int unsigned fe_edges_after_fe = '0;
  longint unsigned late_valid_edges = '0;
  longint unsigned valid_after_fe_window = '0;

  // ----------------------------------------------------------------------------------------------
  // Messages
  // ----------------------------------------------------------------------------------------------

  function automatic void note(string text);
    step = text;
    $display("[%t] %s: %s", $realtime, test_name, text);
  endfunction

  // The first failure is reported at once and ends the run
  string fail_reason = "";

  event never;

  function automatic void report_failure(string reason);
    if (!failed) begin
      failed = 1'b1;
      fail_reason = reason;
      $display("BENCH FAIL [%t] %s: %s (step: %s)", $realtime, test_name, fail_reason, step);
      $finish;
    end
  endfunction

  // Stop the caller for good, so that nothing runs on from a failed check
  task automatic fail(string reason);
    report_failure(reason);
    @(never);
  endtask

  function automatic string record_text(logic [79:0] record);
    return $sformatf("last=%0d delay=%0d sinr=%04h exp=%0d w0=(%0d,%0d) w1=(%0d,%0d) raw=%020h",
                     record[79], record[78:70], record[69:54], $signed(record[53:48]),
                     $signed(record[47:36]), $signed(record[35:24]), $signed(record[23:12]),
                     $signed(record[11:0]), record);
  endfunction

  // ----------------------------------------------------------------------------------------------
  // Random numbers
  // ----------------------------------------------------------------------------------------------

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return low + random_next() % (high - low + 1);
  endfunction

  // Picosecond offset inside a clock period, to land events away from edges
  function automatic realtime random_offset(real period);
    return (1 + random_next() % $rtoi(period * 1000.0 - 2)) / 1000.0;
  endfunction

  // ----------------------------------------------------------------------------------------------
  // Clocks and watchdog
  // ----------------------------------------------------------------------------------------------

  realtime clock_origin = 0.0;

  task automatic start_clocks();
    realtime fe_phase;
    realtime apb_phase;
    fe_phase = random_offset(fe_period);
    apb_phase = random_offset(apb_period);
    clock_origin = $realtime;
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(fe_phase);
        forever #(fe_period / 2.0) fe_clk = ~fe_clk;
      end
      begin
        #(apb_phase);
        forever #(apb_period / 2.0) apb_pclk = ~apb_pclk;
      end
    join_none
  endtask

  always @(posedge core_clk) core_cycle++;

  task automatic arm_watchdog(realtime span);
    watchdog_limit = $realtime + span;
  endtask

  localparam realtime WATCHDOG_POLL_NS = 20000.0;

  initial begin
    forever begin
      #(WATCHDOG_POLL_NS);
      if ($realtime > watchdog_limit) report_failure("watchdog expired, the run did not progress");
    end
  end

  // Protocol checks that hold in every run
  always @(posedge core_clk) begin
    case (record_violation)
      4'd1: report_failure("fgr_valid high while core_rst_n is low");
      4'd2: report_failure("fgr_valid fell before the record was transferred");
      4'd3: report_failure("fgr_data changed while the record waited for fgr_ready");
      4'd4: report_failure("fgr_valid unknown out of reset");
      default: ;
    endcase
  end

  always @(posedge apb_pclk) begin
    if (!apb_presetn && apb_pready === 1'b1) report_failure("apb_pready high while apb_presetn is low");
  end

  // Note the edges at which the bridge sees each setup phase and each response
  always @(negedge core_rst_n) begin
    apb_edges_after_core = 0;
    fe_edges_after_core = 0;
    late_valid_edges = 0;
  end

  always @(negedge apb_presetn) apb_edges_after_apb = 0;

  always @(negedge fe_rst_n) begin
    fe_edges_after_fe = 0;
    valid_after_fe_window = 0;
  end

  always @(posedge apb_pclk) begin
    if (core_rst_n === 1'b1) apb_edges_after_core++;
    if (apb_presetn === 1'b1) apb_edges_after_apb++;
    if (apb_psel === 1'b1 && apb_penable === 1'b0) setup_edge = apb_edges_after_core;
    if (apb_pready === 1'b1) ready_edge = apb_edges_after_apb;
  end

  // ----------------------------------------------------------------------------------------------
  // Sample stream: one valid every fourth fe_clk cycle
  // ----------------------------------------------------------------------------------------------

  always @(posedge fe_clk) begin
    // Count what this edge takes
    if (core_rst_n === 1'b1) fe_edges_after_core++;
    if (fe_rst_n === 1'b1) fe_edges_after_fe++;
    if (fe_valid) begin
      valid_edges++;
      if (fe_edges_after_core > CORE_DROPPED_EDGES) late_valid_edges++;
      if (fe_edges_after_fe > FE_DROPPED_EDGES) valid_after_fe_window++;
      if (stream_driven >= 0) samples_sent = stream_driven + 1;
    end

    // Drive the next edge
    case (stream_state)
      STREAM_RUN: begin
        if (stream_gap > 0) begin
          stream_gap--;
          fe_valid <= 1'b0;
          stream_driven = -1;
        end else if (stream_index >= stream_end) begin
          stream_state = STREAM_IDLE;
          fe_valid <= 1'b0;
          stream_driven = -1;
        end else begin
          fe_valid <= 1'b1;
          fe_data <= case_words[HEADER_WORDS + stream_index];
          stream_driven = stream_index;
          stream_index++;
          stream_gap = 3;
        end
      end
      STREAM_JUNK: begin
        // Junk at every edge, then the case samples from the first edge after the dropped ones
        if (fe_rst_n) junk_edges_after_release++;
        if (junk_edges_after_release >= FE_DROPPED_EDGES && stream_index >= stream_end) begin
          stream_state = STREAM_IDLE;
          fe_valid <= 1'b0;
          stream_driven = -1;
        end else if (junk_edges_after_release >= FE_DROPPED_EDGES) begin
          stream_state = STREAM_RUN;
          fe_valid <= 1'b1;
          fe_data <= case_words[HEADER_WORDS + stream_index];
          stream_driven = stream_index;
          stream_index++;
          stream_gap = 3;
        end else begin
          fe_valid <= 1'b1;
          fe_data <= random_next();
          stream_driven = -1;
        end
      end
      default: begin
        fe_valid <= 1'b0;
        stream_driven = -1;
      end
    endcase
  end

  task automatic stream_start(int first, int last);
    samples_sent = first;
    stream_index = first;
    stream_end = last;
    stream_gap = 0;
    stream_state = STREAM_RUN;
  endtask

  // Junk at every edge that fe_rst_n drops, then the case from sample first
  task automatic stream_junk_then(int first, int last);
    samples_sent = first;
    stream_index = first;
    stream_end = last;
    junk_edges_after_release = 0;
    stream_state = STREAM_JUNK;
  endtask

  task automatic stream_stop();
    stream_state = STREAM_IDLE;
    #(2 * fe_period);
  endtask

  task automatic wait_samples(int unsigned count);
    while (samples_sent < count && stream_state != STREAM_IDLE) #(4 * fe_period);
    if (samples_sent < count) fail($sformatf("stream ended before sample %0d", count));
  endtask

  // ----------------------------------------------------------------------------------------------
  // APB
  // ----------------------------------------------------------------------------------------------

  typedef enum int {OP_ACCESS, OP_WRITE, OP_WRITE_REFUSED, OP_READ, OP_EXPECT} op_kind_t;

  // Every register access runs in this one process, so that each call site stays small
  op_kind_t op_kind = OP_ACCESS;
  bit op_write = '0;
  logic [13:0] op_address = '0;
  logic [31:0] op_data = '0;
  logic [31:0] op_mask = '0;
  string op_what = "";
  logic [31:0] op_result = '0;
  bit op_error = '0;
  bit op_go = '0;
  event op_finished;

  initial forever begin
    bit aborted;
    bit hung;
    wait (op_go);
    op_go = 1'b0;
    u_apb.access(op_write, op_address, op_data, op_result, op_error, aborted, hung);
    if (hung) fail($sformatf("APB %s of 0x%04h got no apb_pready", op_write ? "write" : "read", op_address));
    if (aborted) fail($sformatf("APB access to 0x%04h cut by an APB reset", op_address));
    case (op_kind)
      OP_WRITE: begin
        if (op_error)
          fail($sformatf("write of 0x%08h to 0x%04h answered with apb_pslverr", op_data, op_address));
      end
      OP_WRITE_REFUSED: begin
        if (!op_error)
          fail($sformatf("write of 0x%08h to 0x%04h (%s) completed without apb_pslverr", op_data,
                         op_address, op_what));
      end
      OP_READ: begin
        if (op_error) fail($sformatf("read of 0x%04h answered with apb_pslverr", op_address));
      end
      OP_EXPECT: begin
        if (op_error) fail($sformatf("%s: read of 0x%04h answered with apb_pslverr", op_what, op_address));
        if ((op_result & op_mask) !== (op_data & op_mask)) begin
          if (op_mask == 32'hffff_ffff)
            fail($sformatf("%s: read 0x%08h from 0x%04h, expected 0x%08h", op_what, op_result, op_address,
                           op_data));
          else
            fail($sformatf("%s: read 0x%08h from 0x%04h, expected 0x%08h under mask 0x%08h", op_what,
                           op_result, op_address, op_data, op_mask));
        end
      end
      default: ;
    endcase
    -> op_finished;
  end

  // Callers that already own the bus pass held
  task automatic reg_op(op_kind_t kind, bit write, logic [13:0] address, logic [31:0] data, logic [31:0] mask,
                        string what, bit held, output logic [31:0] result, output bit error);
    if (!held) u_apb.lock_bus();
    op_kind = kind;
    op_write = write;
    op_address = address;
    op_data = data;
    op_mask = mask;
    op_what = what;
    op_go = 1'b1;
    @(op_finished);
    result = op_result;
    error = op_error;
    if (!held) u_apb.unlock_bus();
  endtask

  task automatic apb_access(input bit write, input logic [13:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error, input bit held = 1'b0);
    reg_op(OP_ACCESS, write, address, write_data, '0, "", held, read_data, error);
  endtask

  task automatic reg_write(logic [13:0] address, logic [31:0] value, bit held = 1'b0);
    logic [31:0] unused;
    bit error;
    reg_op(OP_WRITE, 1'b1, address, value, '0, "", held, unused, error);
  endtask

  task automatic reg_write_refused(logic [13:0] address, logic [31:0] value, string why);
    logic [31:0] unused;
    bit error;
    reg_op(OP_WRITE_REFUSED, 1'b1, address, value, '0, why, 1'b0, unused, error);
  endtask

  task automatic reg_read(logic [13:0] address, output logic [31:0] value, input bit held = 1'b0);
    bit error;
    reg_op(OP_READ, 1'b0, address, '0, '0, "", held, value, error);
  endtask

  task automatic reg_expect(logic [13:0] address, logic [31:0] expected, string what, bit held = 1'b0);
    logic [31:0] value;
    bit error;
    reg_op(OP_EXPECT, 1'b0, address, expected, 32'hffff_ffff, what, held, value, error);
  endtask

  task automatic status_read(output logic [31:0] value, input bit held = 1'b0);
    reg_read(STATUS, value, held);
  endtask

  task automatic status_expect(logic [31:0] mask, logic [31:0] expected, string what, bit held = 1'b0);
    logic [31:0] value;
    bit error;
    reg_op(OP_EXPECT, 1'b0, STATUS, expected, mask, what, held, value, error);
  endtask

  // Sleep on time rather than on edges, which is far cheaper to simulate
  task automatic pause_core_cycles(int cycles);
    #(cycles * core_period);
    @(posedge core_clk);
  endtask

  // ----------------------------------------------------------------------------------------------
  // Case files
  // ----------------------------------------------------------------------------------------------

  // Find the cases beside the bench's own source rather than in the working folder, which is the
  // 1.0 tree's root when sign-off runs a patched copy of the bench
  function automatic string case_folder();
    string file;
    file = `__FILE__;
    for (int i = file.len() - 1; i >= 0; i--) begin
      if (file[i] == "/") return {file.substr(0, i), "../tests/cases/"};
    end
    return "../tests/cases/";
  endfunction

  // Load a case, keeping only its first triggers when the run asks for fewer
  task automatic load_case(string name, int unsigned limit = 0);
    string path;
    int unsigned total;
    path = {case_folder(), name, ".hex"};
    case_name = name;
    note($sformatf("load case %s", path));
    foreach (case_words[i]) case_words[i] = UNLOADED;
    $readmemh(path, case_words);
    if (case_words[0] !== CASE_FORMAT) fail($sformatf("case file %s missing or not of format %0d", path, CASE_FORMAT));

    // Header
    case_samples = case_words[1];
    case_code = case_words[2];
    case_frame_pos = case_words[3];
    case_scale = case_words[4];
    case_load = case_words[5];
    case_triggers = case_words[6];
    case_records = case_words[23];
    case_has_profile = case_words[24] == 1;
    case_has_list = case_words[25] == 1;
    case_lanes = case_words[26];
    case_aborted = case_words[27][MAX_TRIGGERS-1:0];
    case_has_path_store = case_words[28] == 1;
    if (case_triggers > MAX_TRIGGERS) fail("case has more than eight triggers");
    if (case_words[27] >> case_triggers != 0) fail("case aborts a trigger that it does not have");
    if (case_has_path_store && !case_has_list) fail("case has path stores but no candidate list");
    if (case_code > 32'h1fff || case_frame_pos >= FRAME_SAMPLES || (case_scale & ~32'h31f) != 0)
      fail("case registers out of their fields");
    total = 0;
    for (int i = 0; i < case_triggers; i++) begin
      trigger_point[i] = case_words[7 + i];
      trigger_records[i] = case_words[15 + i];
      if (trigger_records[i] != TRIGGER_DROPPED) begin
        if (trigger_records[i] > FINGERS) fail($sformatf("trigger %0d expects %0d records", i, trigger_records[i]));
        total += trigger_records[i];
      end
      if (i > 0 && trigger_point[i] <= trigger_point[i - 1]) fail("trigger points out of order");
      if (case_aborted[i] && (trigger_records[i] != 0 || i == 0))
        fail($sformatf("aborted trigger %0d must be a later one and expect no records", i));
      if (trigger_point[i] > case_samples) fail("trigger point past the last sample");
    end
    if (total != case_records) fail("record table does not add up to the trigger counts");

    // Tables
    record_base = HEADER_WORDS + case_samples;
    profile_base = record_base + 3 * case_records;
    list_base = profile_base + (case_has_profile ? HYPOTHESES : 0);
    path_store_base = list_base + (case_has_list ? PATHS + 1 : 0);
    floor_base = path_store_base + (case_has_path_store ? 8 * PATHS : 0);
    if (floor_base + MAX_TRIGGERS > CASE_WORDS) fail("case file larger than its array");
    if (case_words[floor_base + MAX_TRIGGERS - 1] === UNLOADED) fail("case file shorter than its header says");
    foreach (case_floor[i]) begin
      case_floor[i] = case_words[floor_base + i];
      if (case_floor[i] > 32'hffff) fail($sformatf("trigger %0d has a floor of 0x%08h, wider than SINR_MIN", i,
                                                    case_floor[i]));
    end

    // The profile and the list belong to the last search, so they go with the later triggers
    if (trigger_limit > 0 && (limit == 0 || trigger_limit < limit)) limit = trigger_limit;
    if (limit > 0 && limit < case_triggers) begin
      case_triggers = limit;
      case_records = 0;
      for (int i = 0; i < case_triggers; i++) begin
        if (trigger_records[i] != TRIGGER_DROPPED) case_records += trigger_records[i];
      end
      case_has_profile = 1'b0;
      case_has_list = 1'b0;
      case_has_path_store = 1'b0;
    end

    case_aborted &= (1 << case_triggers) - 1;
    note($sformatf("case %s: %0d samples, %0d triggers, %0d records, profile %0d, list %0d, path stores %0d, lanes %0d, aborted 0x%02h",
                   name, case_samples, case_triggers, case_records, case_has_profile, case_has_list,
                   case_has_path_store, case_lanes, case_aborted));
  endtask

  function automatic logic [79:0] case_record(int unsigned index);
    int unsigned base;
    base = record_base + 3 * index;
    return {case_words[base][15:0], case_words[base + 1], case_words[base + 2]};
  endfunction

  // Put the expected records in order and clear the per-trigger state
  function automatic void expect_case_records();
    int unsigned index;
    expected_record.delete();
    expected_trigger.delete();
    records_checked = 0;
    index = 0;
    for (int i = 0; i < MAX_TRIGGERS; i++) begin
      records_of_trigger[i] = 0;
      trigger_sent[i] = 1'b0;
    end
    for (int i = 0; i < case_triggers; i++) begin
      if (trigger_records[i] != TRIGGER_DROPPED) begin
        for (int k = 0; k < trigger_records[i]; k++) begin
          expected_record.push_back(case_record(index));
          expected_trigger.push_back(i);
          index++;
        end
      end
    end
    triggers_sent = 0;
    open_job = -1;
  endfunction

  // Take away what is still expected, so that any further record fails
  function automatic void expect_no_more_records();
    while (expected_record.size() > records_checked) begin
      void'(expected_record.pop_back());
      void'(expected_trigger.pop_back());
    end
  endfunction

  // ----------------------------------------------------------------------------------------------
  // Record check
  // ----------------------------------------------------------------------------------------------

  always @(posedge core_clk) begin
    if (record_accepted) begin
      if (records_checked >= expected_record.size()) begin
        report_failure($sformatf("unexpected record %s", record_text(record_data)));
      end else if (record_data !== expected_record[records_checked]) begin
        report_failure($sformatf("record %0d (trigger %0d, record %0d of it) differs from the model\n  seen     %s\n  expected %s",
                                 records_checked, expected_trigger[records_checked],
                                 records_of_trigger[expected_trigger[records_checked]],
                                 record_text(record_data), record_text(expected_record[records_checked])));
      end else begin
        int trigger;
        trigger = expected_trigger[records_checked];
        records_of_trigger[trigger]++;
        if (records_of_trigger[trigger] == trigger_records[trigger]) begin
          longint unsigned slot;
          slot = core_cycle - 1 - trigger_cycle[trigger];
          if (slot > max_slot_cycles) max_slot_cycles = slot;
          $display("[%t] %s: trigger %0d sent its %0d records, %0d core cycles after its CMD write",
                   $realtime, test_name, trigger, trigger_records[trigger], slot);
        end
        records_checked++;
      end
    end
  end

  // ----------------------------------------------------------------------------------------------
  // Engine steps
  // ----------------------------------------------------------------------------------------------

  task automatic check_reset_values(string when);
    logic [31:0] value;
    note($sformatf("check register reset values (%s)", when));
    reg_read(CAP, value);
    if (value[15:8] != FINGERS || value[23:16] != PATHS || value[31:24] != REVISION)
      fail($sformatf("CAP reads 0x%08h, expected 12 fingers, 64 paths and revision %0d", value, REVISION));
    if (value[7:0] < 14 || value[7:0] > 24 || value[0])
      fail($sformatf("CAP lanes %0d outside 14 to 24 or odd", value[7:0]));
    lanes = value[7:0];
    reg_expect(CTRL, 32'h0, "CTRL reset value");
    reg_expect(CMD, 32'h0, "CMD reads 0");
    reg_expect(STATUS, 32'h0, "STATUS reset value");
    reg_expect(CODE, 32'h0, "CODE reset value");
    reg_expect(FRAME_POS, 32'h0, "FRAME_POS reset value");
    reg_expect(SCALE, SCALE_RESET, "SCALE reset value");
    reg_expect(LOAD, LOAD_RESET, "LOAD reset value");
    reg_expect(CANDIDATES, 32'h0, "CANDIDATES reset value");
    reg_expect(SEARCHES, 32'h0, "SEARCHES reset value");
    reg_expect(DISCARDS, 32'h0, "DISCARDS reset value");
    reg_expect(DROPS, 32'h0, "DROPS reset value");
    reg_expect(SEARCH_CYCLES, 32'h0, "SEARCH_CYCLES reset value");
    reg_expect(SAMPLES, 32'h0, "SAMPLES reset value");
  endtask

  // Fewest cycles the schedule allows for one search at these lanes
  function automatic int unsigned schedule_cycles();
    return 4 * (((HYPOTHESES + lanes - 1) / lanes) * 256 + lanes / 2);
  endfunction

  // Sample at which trigger 0's window is reached when the stream starts there
  function automatic int unsigned late_start();
    return trigger_point[0] > CONTIGUOUS_NEEDED ? trigger_point[0] - CONTIGUOUS_NEEDED : 0;
  endfunction

  function automatic logic [31:0] frame_pos_of(int unsigned sample);
    return (case_frame_pos + sample) % FRAME_SAMPLES;
  endfunction

  // Write the case's registers with FRAME_POS for stream sample start. With keep_enable the
  // engine stays enabled, so the lists that the last search selected stay in place.
  task automatic configure_case(bit keep_enable = 1'b0, int unsigned start = 0);
    logic [31:0] value;
    note($sformatf("configure case %s: CODE %0d, FRAME_POS %0d, SCALE 0x%03h, LOAD 0x%08h, enable %s",
                   case_name, case_code, frame_pos_of(start), case_scale, case_load,
                   keep_enable ? "kept" : "set again"));
    if (case_lanes != lanes) fail($sformatf("case made for %0d lanes, CAP reads %0d", case_lanes, lanes));
    if (!keep_enable) reg_write(CTRL, 32'h0);
    reg_write(CODE, case_code);
    reg_expect(CODE, case_code, "CODE after write");
    reg_write(SCALE, case_scale);
    reg_expect(SCALE, case_scale, "SCALE after write");
    reg_write(LOAD, case_load);
    reg_expect(LOAD, case_load, "LOAD after write");
    reg_write(FRAME_POS, frame_pos_of(start));
    reg_expect(FRAME_POS, frame_pos_of(start), "FRAME_POS after write");
    reg_expect(SAMPLES, 32'h0, "SAMPLES after a FRAME_POS write");
    if (!keep_enable) begin
      reg_write(CTRL, 32'h1);
      reg_expect(CANDIDATES, 32'h0, "CANDIDATES after enable");
    end
    reg_expect(CTRL, 32'h1, "CTRL after configuration");
    reg_write(STATUS, STICKY);
    status_expect(32'h0000_0707, 32'h0000_0004, "STATUS after configuration");
    reg_read(SEARCHES, value);
    searches_base = value[15:0];
    searches_expected = 0;
    reg_read(DROPS, value);
    drops_base = value[15:0];
    drops_expected = 0;
  endtask

  // Write CMD.trigger and check that it is taken or dropped as the case says
  task automatic send_trigger(int i);
    logic [31:0] value;
    trigger_cycle[i] = core_cycle;
    trigger_sent[i] = 1'b1;
    reg_write(CMD, 32'h1);
    triggers_sent++;
    if (trigger_records[i] == TRIGGER_DROPPED) begin
      drops_expected++;
      note($sformatf("trigger %0d at sample %0d, expected to be dropped", i, samples_sent));
      status_read(value);
      if (!value[DROPPED]) fail($sformatf("trigger %0d: STATUS.dropped not set (STATUS 0x%08h)", i, value));
      reg_expect(DROPS, (drops_base + drops_expected) & 32'hffff, "DROPS after a dropped trigger");
      reg_write(STATUS, 32'h1 << DROPPED);
    end else begin
      note($sformatf("trigger %0d at sample %0d, expecting %0d records", i, samples_sent, trigger_records[i]));
      status_read(value);
      if (!value[BUSY])
        fail($sformatf("trigger %0d not taken: STATUS 0x%08h%s", i, value,
                       value[ABORTED] ? ", taken and aborted at once" : ""));
      if (value[DROPPED]) fail($sformatf("trigger %0d counted as dropped: STATUS 0x%08h", i, value));
      reg_read(DISCARDS, discards_at_trigger[i]);
      samples_at_trigger[i] = samples_sent;
    end
  endtask

  // The paused writer discards what arrives while the search holds its window, and counts each sample
  // once. The writer's limit stays below W + 3,008 until the last segment's reads end, so a search
  // longer than that many samples meets a pause when the stream runs on to its end.
  task automatic check_discards(int job);
    logic [31:0] value;
    int unsigned sent;
    int unsigned counted;
    int unsigned search_samples;
    reg_read(DISCARDS, value);
    sent = samples_sent - samples_at_trigger[job];
    counted = value[15:0] - discards_at_trigger[job][15:0];
    search_samples = $rtoi(schedule_cycles() * core_period / (4.0 * fe_period));
    if (value[31:16] != 0) fail($sformatf("DISCARDS reads 0x%08h, bits above 15 set", value));
    if (counted > sent + 4)
      fail($sformatf("DISCARDS rose by %0d while %0d samples were sent", counted, sent));
    if (search_samples > 3108 && samples_sent >= trigger_point[job] + search_samples && counted == 0)
      fail($sformatf("no sample discarded while %0d samples arrived during the job of trigger %0d", sent, job));
  endtask

  // Close the open job when the engine is idle again; returns whether it closed
  task automatic poll_job(output bit closed);
    logic [31:0] value;
    int job;
    closed = 1'b0;
    if (open_job < 0) begin
      closed = 1'b1;
      return;
    end
    job = open_job;
    status_read(value);
    if (value[BUSY]) return;

    if (records_of_trigger[job] != trigger_records[job])
      fail($sformatf("job of trigger %0d ended after %0d of %0d records", job, records_of_trigger[job],
                     trigger_records[job]));
    if (!value[DONE] || value[ABORTED])
      fail($sformatf("job of trigger %0d ended with STATUS 0x%08h, expected done and not aborted", job, value));
    searches_expected++;
    reg_expect(SEARCHES, (searches_base + searches_expected) & 32'hffff, "SEARCHES after a job");
    reg_read(SEARCH_CYCLES, value);
    if (value[19:0] < schedule_cycles())
      fail($sformatf("SEARCH_CYCLES %0d below the schedule's %0d at %0d lanes", value[19:0],
                     schedule_cycles(), lanes));
    if (value[19:0] > core_cycle - trigger_cycle[job])
      fail($sformatf("SEARCH_CYCLES %0d longer than the %0d cycles since the trigger", value[19:0],
                     core_cycle - trigger_cycle[job]));
    if (value[19:0] > max_search_cycles) max_search_cycles = value[19:0];
    check_discards(job);
    reg_write(STATUS, 32'h1 << DONE);
    note($sformatf("job of trigger %0d done: SEARCH_CYCLES %0d, %0d records checked", job, value[19:0],
                   records_of_trigger[job]));
    open_job = -1;
    closed = 1'b1;
  endtask

  // Wait for the open job to end, giving up at the given sample count. One process polls for every
  // caller, so that the poll is compiled once.
  int unsigned job_until = '0;
  bit job_go = '0;
  event job_waited;

  initial forever begin
    bit closed;
    wait (job_go);
    job_go = 1'b0;
    forever begin
      poll_job(closed);
      if (closed || samples_sent >= job_until) break;
      pause_core_cycles(80);
    end
    -> job_waited;
  end

  task automatic wait_job(int unsigned until_sample);
    job_until = until_sample;
    job_go = 1'b1;
    @(job_waited);
  endtask

  // Send the case's triggers from the given one, closing each job on the way
  task automatic run_triggers_body(int first, int last);
    for (int i = first; i <= last; i++) begin
      wait_job(trigger_point[i]);
      wait_samples(trigger_point[i]);
      if (trigger_records[i] != TRIGGER_DROPPED && open_job >= 0) begin
        wait_job(0);
        if (open_job >= 0) fail($sformatf("job of trigger %0d still busy at trigger %0d", open_job, i));
      end
      send_trigger(i);
      if (trigger_records[i] != TRIGGER_DROPPED) open_job = i;
    end
  endtask

  task automatic finish_case_body();
    arm_watchdog(3.0e6);
    note("wait for the last job");
    wait_job(32'hffff_ffff);
    if (records_checked != expected_record.size())
      fail($sformatf("%0d of %0d records arrived", records_checked, expected_record.size()));

    // Nothing more may come
    pause_core_cycles(1000);
    reg_expect(SEARCHES, (searches_base + searches_expected) & 32'hffff, "SEARCHES at the end of the case");
    reg_expect(DROPS, (drops_base + drops_expected) & 32'hffff, "DROPS at the end of the case");
    status_expect(32'h0000_0703, 32'h0, "STATUS at the end of the case");
    if (case_has_profile) compare_profile();
    if (case_has_list) compare_list("after the last search");
    if (case_has_path_store) compare_path_stores();
    stream_stop();
    note($sformatf("case %s passed: %0d records, %0d searches", case_name, records_checked,
                   searches_expected));
  endtask

  // Steps with many callers run in processes of their own, so that each is compiled once
  int step_first = '0;
  int step_last = '0;
  bit triggers_go = '0;
  bit finish_go = '0;
  event step_finished;

  initial forever begin
    wait (triggers_go);
    triggers_go = 1'b0;
    run_triggers_body(step_first, step_last < 0 ? case_triggers - 1 : step_last);
    -> step_finished;
  end

  initial forever begin
    wait (finish_go);
    finish_go = 1'b0;
    finish_case_body();
    -> step_finished;
  end

  task automatic run_triggers(int first, int last = -1);
    step_first = first;
    step_last = last;
    triggers_go = 1'b1;
    @(step_finished);
  endtask

  task automatic finish_case();
    finish_go = 1'b1;
    @(step_finished);
  endtask

  task automatic compare_profile();
    logic [31:0] value;
    note("compare the energy profile window with the model");
    for (int h = 0; h < HYPOTHESES; h++) begin
      reg_read(EP_WINDOW + 14'(4 * h), value);
      if (value !== case_words[profile_base + h])
        fail($sformatf("energy profile word %0d reads 0x%08h, model 0x%08h", h, value,
                       case_words[profile_base + h]));
    end
  endtask

  task automatic compare_list(string when);
    logic [31:0] value;
    if (!case_has_list) fail("the case holds no candidate list to compare with");
    note($sformatf("compare the candidate list with the model (%s)", when));
    reg_expect(CANDIDATES, case_words[list_base], $sformatf("CANDIDATES %s", when));
    for (int i = 0; i < PATHS; i++) begin
      reg_read(LIST_WINDOW + 14'(4 * i), value);
      if (value !== case_words[list_base + 1 + i])
        fail($sformatf("candidate entry %0d reads 0x%08h, model 0x%08h (%s)", i, value,
                       case_words[list_base + 1 + i], when));
    end
  endtask

  // Model's word of a path-store window address, for the words of the last search's candidates only
  function automatic bit path_store_word(logic [13:0] address, output logic [31:0] expected);
    int unsigned word;
    int unsigned store;
    store = address >= PS1_WINDOW;
    word = (address - (store ? PS1_WINDOW : PS0_WINDOW)) / 4;
    expected = case_words[path_store_base + store * 4 * PATHS + word];
    return case_has_path_store && word < 4 * case_words[list_base];
  endfunction

  task automatic path_store_expect(logic [13:0] address, logic [31:0] value, string when);
    logic [31:0] expected;
    if (path_store_word(address, expected) && value !== expected)
      fail($sformatf("path store %0d word %0d reads 0x%08h %s, model 0x%08h", address >= PS1_WINDOW,
                     (address & 14'h3ff) / 4, value, when, expected));
  endtask

  task automatic compare_path_stores();
    logic [31:0] value;
    int unsigned words;
    words = 4 * case_words[list_base];
    note($sformatf("compare the path store windows with the model (%0d words each)", words));
    for (int w = 0; w < words; w++) begin
      reg_read(PS0_WINDOW + 14'(4 * w), value);
      path_store_expect(PS0_WINDOW + 14'(4 * w), value, "after the last search");
      reg_read(PS1_WINDOW + 14'(4 * w), value);
      path_store_expect(PS1_WINDOW + 14'(4 * w), value, "after the last search");
    end
  endtask

  // Whole case from configuration to the final checks, the stream starting where trigger 0's window needs it
  task automatic run_loaded_case(bit keep_enable = 1'b0);
    int unsigned start;
    expect_case_records();
    start = late_start();
    configure_case(keep_enable, start);
    arm_watchdog(case_samples * 4 * fe_period + 3.0e6);
    stream_start(start, case_samples);
    run_triggers(0);
    finish_case();
  endtask

  // First trigger of the case that sends records, or the last when last is set
  function automatic int trigger_with_records(bit last);
    int found;
    found = -1;
    for (int i = 0; i < case_triggers; i++) begin
      if (trigger_records[i] != TRIGGER_DROPPED && trigger_records[i] > 0) begin
        if (found < 0 || last) found = i;
      end
    end
    return found;
  endfunction

  task automatic take_counter_bases();
    logic [31:0] value;
    reg_read(SEARCHES, value);
    searches_base = value[15:0] - searches_expected;
    reg_read(DROPS, value);
    drops_base = value[15:0] - drops_expected;
  endtask

  task automatic wait_search_running(string what);
    logic [31:0] value;
    status_read(value);
    while (value[BUSY] && value[WAITING]) begin
      pause_core_cycles(40);
      status_read(value);
    end
    if (!value[BUSY]) fail($sformatf("%s: engine left waiting but is not busy (STATUS 0x%08h)", what, value));
  endtask

  task automatic wait_trigger_sent(int k);
    while (!trigger_sent[k]) pause_core_cycles(20);
  endtask

  task automatic wait_record_offered();
    while (fgr_valid !== 1'b1) pause_core_cycles(4);
  endtask

  // ----------------------------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------------------------

  // Assert every reset through the test_mode bypass, so that each asynchronous reset sees a falling edge
  // before the first clock edge, whatever state the simulator starts in. test_mode then returns to 0
  // while the synchronizers hold their resets.
  task automatic power_on_reset();
    test_mode = 1'b1;
    core_rst_n = 1'b1;
    fe_rst_n = 1'b1;
    apb_presetn = 1'b1;
    #1;
    core_rst_n = 1'b0;
    fe_rst_n = 1'b0;
    apb_presetn = 1'b0;
    #1;
    test_mode = 1'b0;
    #50;
    fork
      begin
        #(100.0 + random_offset(core_period));
        core_rst_n = 1'b1;
      end
      begin
        #(100.0 + random_offset(fe_period));
        fe_rst_n = 1'b1;
      end
      begin
        #(100.0 + random_offset(apb_period));
        apb_presetn = 1'b1;
      end
    join

    // Start the first access at the first edge that must be served
    while (apb_edges_after_core < CORE_REFUSAL_EDGES - 1) begin
      @(posedge apb_pclk);
      #1;
    end
  endtask

  // Release fe_rst_n at a random phase but at least 1 ns from an fe_clk edge. A release within
  // the setup time of an edge drops the samples of one more edge.
  task automatic release_fe_reset();
    @(posedge fe_clk);
    #(1.0 + random_offset(fe_period - 2.0));
    fe_rst_n = 1'b1;
  endtask

  // ----------------------------------------------------------------------------------------------
  // Runs
  // ----------------------------------------------------------------------------------------------

  bit side_check_done = '0;
  int unsigned busy_iterations = '0;
  int unsigned idle_iterations = '0;

  function automatic string chosen_case(string fallback);
    return case_override != "" ? case_override : fallback;
  endfunction

  // ----------------------------------------------------------------------------------------------
  // Workload: back-to-back slots and the throughput figures
  // ----------------------------------------------------------------------------------------------

  // Five triggers: the first search after enabling has no candidates, so four slots send records
  localparam int WORKLOAD_TRIGGERS = 5;

  task automatic run_workload();
    int with_records;
    ready_mode = READY_ALWAYS;
    load_case(chosen_case("workload"), WORKLOAD_TRIGGERS);
    with_records = 0;
    for (int i = 0; i < case_triggers; i++) begin
      if (trigger_records[i] != TRIGGER_DROPPED && trigger_records[i] > 0) with_records++;
    end
    if (case_triggers < 5 || with_records < 4)
      fail($sformatf("workload case has %0d triggers, %0d with records; five and four are needed",
                     case_triggers, with_records));
    run_loaded_case();
    $display("FIGURE search_cycles %0d", max_search_cycles);
    $display("FIGURE slot_cycles %0d", max_slot_cycles);
    $display("FIGURE lanes %0d", lanes);
    note($sformatf("search_cycles x lanes / 524288 = %0.4f, slot_cycles %0d against 52083",
                   real'(max_search_cycles) * lanes / 524288.0, max_slot_cycles));
  endtask

  // ----------------------------------------------------------------------------------------------
  // Long finger backpressure
  // ----------------------------------------------------------------------------------------------

  localparam int HOLD_CYCLES = 6000;

  task automatic hold_records(int k);
    longint unsigned start;
    logic [31:0] value;
    logic [31:0] unused;
    bit error;
    wait_trigger_sent(k);
    ready_mode = READY_HOLD;
    note($sformatf("hold fgr_ready low for the records of trigger %0d", k));
    wait_record_offered();
    start = core_cycle;
    pause_core_cycles(200);

    // Trigger while records wait
    note("trigger while the records wait");
    reg_write(CMD, 32'h1);
    drops_expected++;
    status_read(value);
    if (!value[BUSY] || !value[DROPPED])
      fail($sformatf("trigger while records wait: STATUS 0x%08h, expected busy and dropped", value));
    reg_expect(DROPS, (drops_base + drops_expected) & 32'hffff, "DROPS after a trigger while records wait");
    reg_write(STATUS, 32'h1 << DROPPED);
    status_expect((32'h1 << BUSY) | (32'h1 << DROPPED), 32'h1 << BUSY, "STATUS.dropped cleared while busy");
    reg_write_refused(CODE, case_code ^ 32'h5, "config write while records wait");
    reg_expect(CODE, case_code, "CODE after a refused write");
    apb_access(1'b0, EP_WINDOW + 14'h10, '0, value, error);
    if (!error || value !== 32'h0)
      fail($sformatf("profile window read while records wait: apb_pslverr %0d, data 0x%08h", error, value));

    // Hold on, then let the rake block take the records at random
    while (core_cycle - start < HOLD_CYCLES) pause_core_cycles(250);
    if (fgr_valid !== 1'b1) fail("fgr_valid fell while fgr_ready was held low");
    if (records_of_trigger[k] != 0) fail("a record went through while fgr_ready was held low");
    note($sformatf("release fgr_ready after %0d cycles", core_cycle - start));
    ready_mode = READY_RANDOM;
    side_check_done = 1'b1;
  endtask

  // The case's second trigger is its first with records
  task automatic run_backpressure(string name);
    int k;
    ready_mode = READY_RANDOM;
    load_case(chosen_case(name), 2);
    k = trigger_with_records(1'b1);
    if (k < 0) fail("case has no trigger with records");
    side_check_done = 1'b0;
    fork
      hold_records(k);
    join_none
    run_loaded_case();
    if (!side_check_done) fail("long backpressure did not run");
    if (u_fingers.longest_wait < HOLD_CYCLES) fail($sformatf("no record waited %0d cycles", HOLD_CYCLES));
  endtask

  // ----------------------------------------------------------------------------------------------
  // Core reset alone in mid-traffic, after the zero and plateau cases
  // ----------------------------------------------------------------------------------------------

  task automatic run_core_reset();
    int k;
    logic [31:0] value;
    logic [31:0] code_after;
    bit error;
    bit inflight_error;
    bit first_error;
    int unsigned refused;
    int unsigned refused_edge;
    int unsigned start;
    longint unsigned edges_at_release;
    longint unsigned taken;

    // One search of zeros, whose selection must be empty
    ready_mode = READY_RANDOM;
    load_case("zeros", 1);
    run_loaded_case();

    // The plateau case with the engine left enabled, so that its first search runs on the zeros' list
    load_case("plateau");
    expect_case_records();
    k = case_triggers - 1;
    if (case_triggers != 2 || trigger_records[0] != 0 || trigger_records[k] < 8)
      fail("the plateau case must have two triggers, the second with at least eight records");
    start = late_start();
    configure_case(1'b1, start);
    arm_watchdog(case_samples * 4 * fe_period + 3.0e6);
    stream_start(start, case_samples);
    run_triggers(0, 0);
    wait_search_running("trigger 0");
    reg_expect(CANDIDATES, 32'h0, "CANDIDATES in a search after a zero profile");
    reg_expect(LIST_WINDOW, 32'h0, "candidate entry 0 in a search after a zero profile");
    run_triggers(1);
    wait_search_running("trigger 1");
    compare_list("while the last search runs");

    // Let six records through, then hold the rest
    note($sformatf("let six records of trigger %0d through, then hold the rest", k));
    while (records_of_trigger[k] < 6) pause_core_cycles(2);
    ready_mode = READY_HOLD;
    pause_core_cycles(4);
    wait_record_offered();
    pause_core_cycles(40);

    // Assert core_rst_n with a write in flight, records waiting and samples flowing
    if (stream_state == STREAM_IDLE) stream_start(0, case_samples);
    pause_core_cycles(40);
    note("assert core_rst_n during a LOAD write, with a record waiting and samples flowing");
    fork
      begin
        logic [31:0] unused;
        apb_access(1'b1, LOAD, 32'h1234_5678, unused, inflight_error);
      end
      begin
        while (apb_psel !== 1'b1 || apb_penable !== 1'b1) #(apb_period / 4.0);
        @(posedge apb_pclk);
        #(random_offset(apb_period));
        if (!u_apb.in_access) fail("LOAD write ended before the core reset");
        core_rst_n = 1'b0;
        #1;
        if (fgr_valid !== 1'b0) fail("fgr_valid still high 1 ns after core_rst_n fell");
      end
    join
    note($sformatf("the LOAD write in flight ended %s apb_pslverr", inflight_error ? "with" : "without"));
    expect_no_more_records();
    open_job = -1;

    // Accesses while the core is in reset
    pause_core_cycles(20);
    begin
      logic [31:0] unused;
      apb_access(1'b1, SCALE, 32'h1f, unused, error);
      if (!error) fail("SCALE write while the core is in reset completed without apb_pslverr");
      apb_access(1'b0, CAP, '0, unused, error);
      if (!error) fail("CAP read while the core is in reset completed without apb_pslverr");
    end
    pause_core_cycles(40);

    // Release, with CODE writes back to back from the first APB cycle and the rake block ready.
    // Only a write set up within the refusal window may be refused, and a refused one must not land.
    #(random_offset(core_period));
    core_rst_n = 1'b1;
    edges_at_release = valid_edges;
    ready_mode = READY_ALWAYS;
    note("release core_rst_n, write CODE back to back from the first APB cycle");
    code_after = 32'h0;
    refused = 0;
    refused_edge = 0;
    do begin
      logic [31:0] unused;
      value = 32'h1000 | random_range(1, 32'hfff);
      apb_access(1'b1, CODE, value, unused, first_error);
      if (first_error && setup_edge > CORE_REFUSAL_EDGES)
        fail($sformatf("CODE write set up at apb_pclk edge %0d after core_rst_n rose answered with apb_pslverr",
                       setup_edge));
      if (first_error) begin
        refused++;
        refused_edge = setup_edge;
      end else begin
        code_after = value;
      end
    end while (setup_edge <= CORE_REFUSAL_EDGES);
    note($sformatf("%0d CODE writes refused after the release, the last refused set up at edge %0d", refused,
                   refused_edge));

    // Reset values, and no refused write performed later
    reg_expect(CODE, code_after, "CODE after the first write");
    reg_expect(LOAD, LOAD_RESET, "LOAD after the core reset (the write in flight must not land)");
    reg_expect(SCALE, SCALE_RESET, "SCALE after the core reset (the write in reset must not land)");
    reg_expect(CTRL, 32'h0, "CTRL after the core reset");
    status_expect(32'h0000_0707, 32'h0, "STATUS after the core reset");
    reg_expect(CANDIDATES, 32'h0, "CANDIDATES after the core reset");
    reg_expect(SEARCHES, 32'h0, "SEARCHES after the core reset");
    reg_expect(DROPS, 32'h0, "DROPS after the core reset");
    reg_expect(DISCARDS, 32'h0, "DISCARDS after the core reset");
    reg_expect(SEARCH_CYCLES, 32'h0, "SEARCH_CYCLES after the core reset");
    for (int i = 0; i < 4; i++) begin
      pause_core_cycles(50);
      reg_expect(CODE, code_after, "CODE some cycles after the core reset");
      reg_expect(LOAD, LOAD_RESET, "LOAD some cycles after the core reset");
    end

    // Samples after the early edges are taken, each with the next frame position
    stream_stop();
    pause_core_cycles(40);
    taken = valid_edges - edges_at_release;
    reg_read(FRAME_POS, value);
    reg_expect(SAMPLES, value, "SAMPLES against FRAME_POS after the core reset");
    if (value > taken || value < late_valid_edges)
      fail($sformatf("%0d samples sent after core_rst_n rose, %0d of them after fe_clk edge %0d, FRAME_POS advanced by %0d",
                     taken, late_valid_edges, CORE_DROPPED_EDGES, value));
    note($sformatf("%0d samples sent after the release, %0d of them after fe_clk edge %0d, %0d taken", taken,
                   late_valid_edges, CORE_DROPPED_EDGES, value));
    if (fgr_valid !== 1'b0) fail("a record is offered after the core reset");

    // The energy profile macro keeps its contents through the core reset
    compare_profile();
    reg_expect(LIST_WINDOW, 32'h0, "candidate entry 0 after the core reset");
  endtask

  // ----------------------------------------------------------------------------------------------
  // Front-end reset alone in mid-capture, in mid-search and after a search
  // ----------------------------------------------------------------------------------------------

  task automatic fe_reset_after_search(int k);
    wait_trigger_sent(k);
    ready_mode = READY_HOLD;
    wait_record_offered();
    pause_core_cycles(20);
    note($sformatf("assert fe_rst_n while the records of trigger %0d wait", k));
    #(random_offset(fe_period));
    fe_rst_n = 1'b0;
    stream_junk_then(stream_index, case_samples);
    pause_core_cycles(100);
    status_expect((32'h1 << BUSY) | (32'h1 << ABORTED), 32'h1 << BUSY,
                  "a front-end reset after the search must leave the job running");
    release_fe_reset();
    pause_core_cycles(50);
    ready_mode = READY_RANDOM;
    side_check_done = 1'b1;
  endtask

  task automatic run_fe_reset(string name);
    logic [31:0] value;
    logic [31:0] position;
    logic [31:0] cycles_before;
    int unsigned restart;
    int last;

    ready_mode = READY_RANDOM;
    load_case(chosen_case(name));
    expect_case_records();
    configure_case();
    arm_watchdog(case_samples * 8 * fe_period + 4.0e6);
    last = case_triggers - 1;
    if (case_triggers != 2 || trigger_records[0] != 0 || trigger_records[last] == 0 ||
        trigger_records[last] == TRIGGER_DROPPED || !case_has_list || !case_has_profile)
      fail("the case must have two triggers, records from the second, a profile and a list");

    // Mid-capture: a job waiting for samples is aborted
    stream_start(0, case_samples);
    reg_write(CMD, 32'h1);
    status_expect(32'h0000_0003, 32'h0000_0003, "trigger before enough samples waits");
    wait_samples(300);
    note("assert fe_rst_n while the job waits for samples");
    #(random_offset(fe_period));
    fe_rst_n = 1'b0;
    stream_junk_then(0, 1);
    pause_core_cycles(120);
    status_expect(32'h0000_0707, 32'h1 << ABORTED, "front-end reset in mid-capture");
    reg_expect(SAMPLES, 32'h0, "SAMPLES during the front-end reset");
    reg_expect(SEARCHES, 32'h0, "SEARCHES after the aborted capture");
    reg_read(FRAME_POS, position);
    reg_write(STATUS, STICKY);

    // First cycle after: the trigger is dropped for want of timing, and of samples at every edge only
    // the one after the dropped edges is taken
    release_fe_reset();
    note($sformatf("release fe_rst_n, trigger in the first APB cycle, samples at the first %0d fe_clk edges",
                   FE_DROPPED_EDGES + 1));
    reg_write(CMD, 32'h1);
    while (stream_state != STREAM_IDLE) pause_core_cycles(20);
    pause_core_cycles(40);
    status_expect(32'h0000_0707, 32'h1 << DROPPED,
                  "trigger after a front-end reset, before FRAME_POS is written, is dropped");
    reg_expect(DROPS, 32'h1, "DROPS after the dropped trigger");
    reg_expect(FRAME_POS, (position + 1) % FRAME_SAMPLES,
               $sformatf("FRAME_POS after samples at the first %0d fe_clk edges after the reset",
                         FE_DROPPED_EDGES + 1));
    reg_expect(SAMPLES, 32'h1, $sformatf("SAMPLES after samples at the first %0d fe_clk edges after the reset",
                                         FE_DROPPED_EDGES + 1));
    reg_write(STATUS, STICKY);

    // Both searches of the case from the sample that gives trigger 0 its window
    searches_expected = 0;
    drops_expected = 0;
    take_counter_bases();
    reg_write(FRAME_POS, frame_pos_of(late_start()));
    stream_start(late_start(), case_samples);
    run_triggers(0);
    wait_search_running("trigger 1");
    compare_list("while the last search runs");
    reg_read(SEARCH_CYCLES, cycles_before);
    pause_core_cycles(random_range(200, 3000));
    status_expect(32'h0000_0003, 32'h0000_0001, "search running before the front-end reset");

    // Mid-search: the search is aborted, and nothing of it is kept
    restart = trigger_point[last] - CONTIGUOUS_NEEDED;
    note("assert fe_rst_n in mid-search");
    #(random_offset(fe_period));
    fe_rst_n = 1'b0;
    stream_junk_then(restart, case_samples);
    pause_core_cycles(120);
    status_expect(32'h0000_0707, 32'h1 << ABORTED, "front-end reset in mid-search");
    reg_expect(SEARCHES, (searches_base + searches_expected) & 32'hffff, "SEARCHES after the aborted search");
    reg_expect(SEARCH_CYCLES, cycles_before, "SEARCH_CYCLES after the aborted search");
    reg_expect(SAMPLES, 32'h0, "SAMPLES during the front-end reset");
    compare_list("after the aborted search");

    // FRAME_POS during the reset, then the same trigger again in the first APB cycle after it
    reg_write(STATUS, STICKY);
    reg_write(FRAME_POS, frame_pos_of(restart));
    status_expect(32'h0000_0707, 32'h1 << TIMING_VALID,
                  "FRAME_POS written while fe_rst_n is low sets timing_valid");
    release_fe_reset();
    note($sformatf("released fe_rst_n, trigger %0d in the first APB cycle, samples from %0d", last, restart));
    trigger_sent[last] = 1'b0;
    send_trigger(last);
    open_job = last;
    status_expect(32'h0000_0003, 32'h0000_0003, "trigger in the first APB cycle after a front-end reset waits");
    side_check_done = 1'b0;
    fork
      fe_reset_after_search(last);
    join_none
    finish_case();
    if (!side_check_done) fail("the front-end reset after the search did not run");

    // Timing from a FRAME_POS write during a reset while idle, then a trigger in the first cycle after it
    note("assert fe_rst_n while idle and write FRAME_POS during it");
    #(random_offset(fe_period));
    fe_rst_n = 1'b0;
    pause_core_cycles(40);
    reg_write(STATUS, STICKY);
    reg_write(FRAME_POS, case_frame_pos);
    status_expect(32'h1 << TIMING_VALID, 32'h1 << TIMING_VALID,
                  "FRAME_POS written while fe_rst_n is low sets timing_valid");
    release_fe_reset();
    note("release fe_rst_n, trigger in the first APB cycle");
    reg_write(CMD, 32'h1);
    status_expect(32'h0000_0403, 32'h0000_0003, "trigger in the first APB cycle after a front-end reset");

    // End the waiting job with one more reset
    #(random_offset(fe_period));
    fe_rst_n = 1'b0;
    pause_core_cycles(40);
    status_expect(32'h0000_0203, 32'h1 << ABORTED, "front-end reset while the job waits");
    release_fe_reset();
  endtask

  // ----------------------------------------------------------------------------------------------
  // APB reset alone in mid-access
  // ----------------------------------------------------------------------------------------------

  // Keep the slowest first access after an APB reset. It is judged at the end of the run, so that
  // a slow release does not hide the checks that follow it.
  int unsigned slowest_release = '0;
  int unsigned releases = '0;
  string slowest_release_what = "";

  function automatic void release_latency_check(string what);
    releases++;
    if (ready_edge > slowest_release) begin
      slowest_release = ready_edge;
      slowest_release_what = what;
    end
  endfunction

  // Assert apb_presetn at the given point of the access in flight
  task automatic apb_reset_during(int point);
    if (point == 0) begin
      while (apb_psel !== 1'b1) #(apb_period / 4.0);
    end else begin
      while (apb_psel !== 1'b1 || apb_penable !== 1'b1) #(apb_period / 4.0);
      repeat (point - 1) @(posedge apb_pclk);
    end
    #(random_offset(apb_period));
    apb_presetn = 1'b0;
  endtask

  // One in-flight access cut by an APB reset, then an access in the first cycle after it
  task automatic apb_reset_iteration(int point, logic [13:0] address, logic [31:0] first_value,
                                     logic [31:0] second_value, output bit second_error);
    logic [31:0] unused;
    bit error;
    bit aborted;
    bit hung;
    fork
      begin
        u_apb.access(1'b1, address, first_value, unused, error, aborted, hung);
        if (hung) fail("APB access got no apb_pready before the APB reset");
      end
      apb_reset_during(point);
    join
    #(random_range(2, 6) * apb_period);
    @(posedge apb_pclk);
    #(random_offset(apb_period));
    apb_presetn = 1'b1;
    apb_access(1'b1, address, second_value, unused, second_error, 1'b1);
    release_latency_check("access in the first cycle after the APB reset");
  endtask

  localparam int APB_RESET_ITERATIONS = 7;

  // Idle: a CODE write cut by the reset must not land after the next one
  task automatic apb_reset_idle(ref int point);
    logic [31:0] first_code;
    logic [31:0] second_code;
    bit error;
    for (int i = 0; i < APB_RESET_ITERATIONS; i++) begin
      pause_core_cycles(random_range(50, 300));
      u_apb.lock_bus();
      first_code = (case_code ^ 32'h0aaa ^ i) & 32'h1fff;
      second_code = (case_code ^ 32'h1555 ^ (i << 4)) & 32'h1fff;
      note($sformatf("APB reset at point %0d of a CODE write while idle, CODE write in the first cycle after",
                     point));
      apb_reset_iteration(point, CODE, first_code, second_code, error);
      if (error) fail("CODE write in the first cycle after the APB reset answered with apb_pslverr");
      for (int j = 0; j < 3; j++) begin
        reg_expect(CODE, second_code, "CODE after the APB reset and the next write", 1'b1);
        pause_core_cycles(40);
      end
      reg_write(CODE, case_code, 1'b1);
      reg_expect(CODE, case_code, "CODE restored", 1'b1);
      u_apb.unlock_bus();
      idle_iterations++;
      point = (point + 1) % 7;
    end
  endtask

  // Busy: CMD writes are dropped and counted, so each write shows in DROPS
  task automatic apb_reset_busy(ref int point);
    logic [31:0] value;
    logic [31:0] drops_before;
    bit error;
    for (int i = 0; i < APB_RESET_ITERATIONS; i++) begin
      pause_core_cycles(random_range(50, 300));
      u_apb.lock_bus();
      status_read(value, 1'b1);
      if (!value[BUSY]) fail($sformatf("engine idle during the APB resets while busy (STATUS 0x%08h)", value));
      reg_read(DROPS, drops_before, 1'b1);
      note($sformatf("APB reset at point %0d of a CMD write while busy, CMD write in the first cycle after",
                     point));
      apb_reset_iteration(point, CMD, 32'h1, 32'h1, error);
      if (error) fail("CMD write in the first cycle after the APB reset answered with apb_pslverr");
      pause_core_cycles(100);
      reg_read(DROPS, value, 1'b1);
      if (value != drops_before + 1 && value != drops_before + 2)
        fail($sformatf("DROPS went from %0d to %0d over the cut write and the next one", drops_before, value));
      pause_core_cycles(150);
      reg_expect(DROPS, value, "DROPS some cycles after the APB reset", 1'b1);
      drops_expected += value - drops_before;
      reg_write(STATUS, 32'h1 << DROPPED, 1'b1);
      u_apb.unlock_bus();
      busy_iterations++;
      point = (point + 1) % 7;
    end
  endtask

  // Resets while idle before the case, then while trigger 0 waits for samples and searches
  task automatic run_apb_reset(string name);
    int unsigned start;
    int point;
    ready_mode = READY_RANDOM;
    load_case(chosen_case(name), 2);
    expect_case_records();
    start = late_start();
    configure_case(1'b0, start);
    arm_watchdog(case_samples * 4 * fe_period + 3.0e6);
    point = 0;
    apb_reset_idle(point);
    send_trigger(0);
    open_job = 0;
    stream_start(start, case_samples);
    apb_reset_busy(point);
    note($sformatf("%0d APB resets while busy, %0d while idle", busy_iterations, idle_iterations));
    run_triggers(1);
    finish_case();
  endtask

  // ----------------------------------------------------------------------------------------------
  // APB errors and windows
  // ----------------------------------------------------------------------------------------------

  logic [13:0] snapshot_address [$] = '{CAP, CTRL, CMD, STATUS, CODE, FRAME_POS, SCALE, LOAD, CANDIDATES,
                                        SEARCHES, DISCARDS, DROPS, SEARCH_CYCLES, SAMPLES};

  task automatic snapshot(output logic [31:0] values [14]);
    foreach (snapshot_address[i]) reg_read(snapshot_address[i], values[i]);
  endtask

  task automatic snapshot_expect(logic [31:0] values [14], string what);
    logic [31:0] now [14];
    snapshot(now);
    foreach (snapshot_address[i]) begin
      if (now[i] !== values[i])
        fail($sformatf("%s changed register 0x%03h from 0x%08h to 0x%08h", what, snapshot_address[i],
                       values[i], now[i]));
    end
  endtask

  // FRAME_POS follows the stream, give or take the samples still crossing
  task automatic frame_pos_expect(string what);
    logic [31:0] value;
    int unsigned sent_before;
    int unsigned low;
    int unsigned high;
    sent_before = samples_sent;
    reg_read(FRAME_POS, value);
    high = (case_frame_pos + samples_sent) % FRAME_SAMPLES;
    low = (case_frame_pos + sent_before + FRAME_SAMPLES - 3) % FRAME_SAMPLES;
    if (low <= high ? (value < low || value > high) : (value < low && value > high))
      fail($sformatf("%s: FRAME_POS %0d, expected %0d to %0d", what, value, low, high));
  endtask

  task automatic busy_refusals(string phase);
    logic [31:0] value;
    bit error;
    note($sformatf("config writes and window reads while busy (%s)", phase));
    reg_write_refused(CTRL, 32'h0, {"CTRL while ", phase});
    reg_write_refused(CODE, case_code ^ 32'h3, {"CODE while ", phase});
    reg_write_refused(FRAME_POS, 32'd1234, {"FRAME_POS while ", phase});
    reg_write_refused(SCALE, case_scale ^ 32'h101, {"SCALE while ", phase});
    reg_write_refused(LOAD, case_load ^ 32'h8000, {"LOAD while ", phase});
    reg_expect(CTRL, 32'h1, "CTRL after a refused write");
    reg_expect(CODE, case_code, "CODE after a refused write");
    reg_expect(SCALE, case_scale, "SCALE after a refused write");
    reg_expect(LOAD, case_load, "LOAD after a refused write");
    frame_pos_expect({"FRAME_POS after a refused write while ", phase});
    for (int i = 0; i < 6; i++) begin
      logic [13:0] address;
      address = i < 2 ? EP_WINDOW + 14'(i * 4 * 511) : i < 4 ? PS0_WINDOW + 14'((i - 2) * 4 * 255) :
                PS1_WINDOW + 14'((i - 4) * 4 * 255);
      apb_access(1'b0, address, '0, value, error);
      if (!error || value !== 32'h0)
        fail($sformatf("window read of 0x%04h while %s: apb_pslverr %0d, data 0x%08h; expected 1 and 0",
                       address, phase, error, value));
    end
    reg_expect(CANDIDATES, 32'h0, {"CANDIDATES in the first search after enabling, while ", phase});
    reg_expect(LIST_WINDOW, 32'h0, {"candidate entry 0 in the first search after enabling, while ", phase});
    reg_write(CMD, 32'h1);
    drops_expected++;
    status_expect((32'h1 << BUSY) | (32'h1 << DROPPED), (32'h1 << BUSY) | (32'h1 << DROPPED),
                  {"trigger while ", phase});
    reg_expect(DROPS, (drops_base + drops_expected) & 32'hffff, {"DROPS after a trigger while ", phase});
    reg_write(STATUS, 32'h1 << DROPPED);
    status_expect(32'h1 << DROPPED, 32'h0, {"STATUS write while ", phase});
  endtask

  task automatic run_apb_errors(string name);
    logic [31:0] values [14];
    logic [31:0] value;
    logic [13:0] refused [$];
    int unsigned start;

    // Read-only registers, windows and unmapped addresses refuse writes
    snapshot(values);
    refused = '{CAP, CANDIDATES, SEARCHES, DISCARDS, DROPS, SEARCH_CYCLES, SAMPLES,
                EP_WINDOW, EP_WINDOW + 14'h7fc, PS0_WINDOW, PS0_WINDOW + 14'h3fc, PS1_WINDOW,
                PS1_WINDOW + 14'h3fc, LIST_WINDOW, LIST_WINDOW + 14'h0fc,
                14'h03c, 14'h0fc, 14'h800, 14'hffc, 14'h1800, 14'h1ffc, 14'h2800, 14'h2ffc,
                14'h3100, 14'h3ffc};
    note($sformatf("writes to %0d read-only, window and unmapped addresses", refused.size()));
    foreach (refused[i]) reg_write_refused(refused[i], random_next() | 32'h1, "read-only or unmapped");
    snapshot_expect(values, "a refused write");

    // FRAME_POS range
    note("FRAME_POS writes past 76,799");
    reg_write_refused(FRAME_POS, 32'd76800, "FRAME_POS 76,800");
    reg_write_refused(FRAME_POS, 32'h1ffff, "FRAME_POS 131,071");
    snapshot_expect(values, "a refused FRAME_POS write");
    reg_write(FRAME_POS, 32'd76799);
    reg_expect(FRAME_POS, 32'd76799, "FRAME_POS 76,799");
    status_expect(32'h1 << TIMING_VALID, 32'h1 << TIMING_VALID, "FRAME_POS write sets timing_valid");

    // Field widths
    note("field widths of the config registers");
    reg_write(CODE, 32'hffff_ffff);
    reg_expect(CODE, 32'h1fff, "CODE field");
    reg_write(SCALE, 32'hffff_ffff);
    reg_expect(SCALE, 32'h31f, "SCALE fields");
    reg_write(LOAD, 32'hffff_ffff);
    reg_expect(LOAD, 32'hffff_ffff, "LOAD field");
    reg_write(CTRL, 32'hffff_fffe);
    reg_expect(CTRL, 32'h0, "CTRL field");
    reg_write(CMD, 32'hffff_fffe);
    pause_core_cycles(50);
    status_expect(32'h0000_0703, 32'h0, "CMD write without the trigger bit");
    reg_expect(DROPS, 32'h0, "DROPS after a CMD write without the trigger bit");

    // Busy while waiting for samples, then while searching
    ready_mode = READY_RANDOM;
    load_case(chosen_case(name));
    expect_case_records();
    if (case_triggers != 2 || !case_has_list || !case_has_profile)
      fail("the case must have two triggers, a profile and a list");
    start = late_start();
    configure_case(1'b0, start);
    arm_watchdog(case_samples * 4 * fe_period + 4.0e6);
    samples_sent = start;
    send_trigger(0);
    open_job = 0;
    status_expect(32'h0000_0003, 32'h0000_0003, "trigger before any sample waits");
    busy_refusals("waiting");
    stream_start(start, case_samples);
    wait_search_running("trigger 0");
    busy_refusals("searching");
    run_triggers(1);
    wait_search_running("trigger 1");
    compare_list("while the last search runs");
    finish_case();

    // Windows while idle
    note("path store windows while idle");
    for (int w = 0; w < 256; w += 5) begin
      bit error;
      apb_access(1'b0, PS0_WINDOW + 14'(4 * w), '0, value, error);
      if (error) fail($sformatf("path store 0 word %0d read while idle answered with apb_pslverr", w));
      path_store_expect(PS0_WINDOW + 14'(4 * w), value, "while idle");
      apb_access(1'b0, PS1_WINDOW + 14'(4 * w), '0, value, error);
      if (error) fail($sformatf("path store 1 word %0d read while idle answered with apb_pslverr", w));
      path_store_expect(PS1_WINDOW + 14'(4 * w), value, "while idle");
    end
    reg_read(EP_WINDOW + 14'(4 * 7), value);
    reg_write_refused(EP_WINDOW + 14'(4 * 7), ~value, "energy profile window");
    reg_expect(EP_WINDOW + 14'(4 * 7), value, "energy profile after a refused write");
  endtask

  // ----------------------------------------------------------------------------------------------
  // Front-end reset while idle with valid timing
  // ----------------------------------------------------------------------------------------------

  localparam realtime IDLE_RESET_NS = 2000.0;
  localparam int SAMPLES_AFTER_RESET = 1200;

  task automatic run_fe_idle_reset(string name);
    logic [31:0] position;
    logic [31:0] drops_before;
    realtime asserted_at;
    int unsigned start;
    int unsigned restart;
    int unsigned taken;
    int last;

    ready_mode = READY_RANDOM;
    load_case(chosen_case(name));
    expect_case_records();
    last = case_triggers - 1;
    if (case_triggers != 2 || trigger_records[last] == 0 || trigger_records[last] == TRIGGER_DROPPED ||
        !case_has_list)
      fail("the case must have two triggers, records from the second and a list");

    // Run the first search, which leaves the list for the second
    start = late_start();
    configure_case(1'b0, start);
    arm_watchdog(case_samples * 8 * fe_period + 4.0e6);
    stream_start(start, case_samples);
    run_triggers(0, 0);
    wait_job(32'hffff_ffff);
    if (open_job >= 0) fail("the first job did not end");
    status_expect(32'h0000_0707, 32'h1 << TIMING_VALID, "idle with valid timing before the front-end reset");

    // Hold the reset for 2 us while samples keep coming
    reg_read(DROPS, drops_before);
    note("assert fe_rst_n for 2 us while idle, with timing valid and samples flowing");
    #(random_offset(fe_period));
    fe_rst_n = 1'b0;
    asserted_at = $realtime;
    stream_start(0, case_samples);
    pause_core_cycles(40);
    status_expect(32'h0000_0707, 32'h0, "front-end reset while idle clears timing_valid and aborts nothing");
    reg_expect(SAMPLES, 32'h0, "SAMPLES during the front-end reset");
    reg_read(FRAME_POS, position);
    #(asserted_at + IDLE_RESET_NS - $realtime);
    release_fe_reset();

    // Check that every sample past the dropped edges is taken and counted
    note($sformatf("released fe_rst_n, stream %0d more samples", SAMPLES_AFTER_RESET));
    wait_samples(samples_sent + SAMPLES_AFTER_RESET);
    stream_stop();
    pause_core_cycles(40);
    taken = valid_after_fe_window;
    if (taken <= CONTIGUOUS_NEEDED) fail($sformatf("only %0d samples sent after the dropped edges", taken));
    reg_expect(SAMPLES, taken, $sformatf("SAMPLES after %0d samples past fe_clk edge %0d", taken, FE_DROPPED_EDGES));
    reg_expect(FRAME_POS, (position + taken) % FRAME_SAMPLES, "FRAME_POS runs on from its value in the reset");
    status_expect(32'h0000_0707, 32'h0, "STATUS with enough samples but no FRAME_POS write since the reset");

    // Trigger without writing FRAME_POS
    note($sformatf("trigger with %0d contiguous samples and no FRAME_POS write since the reset", taken));
    reg_write(CMD, 32'h1);
    drops_expected++;
    pause_core_cycles(40);
    status_expect(32'h0000_0707, 32'h1 << DROPPED,
                  "trigger after a front-end reset without a FRAME_POS write is dropped, the engine idle");
    reg_expect(DROPS, (drops_before + 1) & 32'hffff, "DROPS after the trigger without timing");
    pause_core_cycles(300);
    status_expect(32'h0000_0707, 32'h1 << DROPPED, "engine still idle some cycles after the dropped trigger");
    reg_expect(SEARCHES, (searches_base + searches_expected) & 32'hffff, "SEARCHES after the dropped trigger");
    reg_write(STATUS, STICKY);

    // Write FRAME_POS, then trigger again, which must run on the first search's list
    restart = trigger_point[last] - CONTIGUOUS_NEEDED;
    note($sformatf("write FRAME_POS for sample %0d and trigger %0d", restart, last));
    reg_write(FRAME_POS, frame_pos_of(restart));
    status_expect(32'h0000_0707, 32'h1 << TIMING_VALID, "FRAME_POS write after the reset sets timing_valid");
    stream_start(restart, case_samples);
    send_trigger(last);
    open_job = last;
    status_expect(32'h0000_0707, 32'h0000_0007, "trigger after the FRAME_POS write waits for samples");
    wait_search_running($sformatf("trigger %0d", last));
    compare_list("while the search after the front-end reset runs");
    finish_case();
  endtask

  // ----------------------------------------------------------------------------------------------
  // APB reset alone between accesses
  // ----------------------------------------------------------------------------------------------

  localparam int ALONE_ITERATIONS = 20;
  localparam int REPLAY_GAP_CYCLES = 30;

  logic [13:0] config_address [5] = '{CTRL, CODE, FRAME_POS, SCALE, LOAD};
  logic [31:0] expect_ctrl = '0;
  logic [31:0] expect_code = '0;
  logic [31:0] expect_scale = SCALE_RESET;
  logic [31:0] expect_load = LOAD_RESET;
  logic [31:0] frame_pos_written = '0;
  longint unsigned frame_pos_edges_before = '0;
  longint unsigned frame_pos_edges_after = '0;
  bit frame_pos_known = '0;
  bit waiting_phase = '0;
  bit dropped_pending = '0;
  int unsigned accesses_at_apb_reset = '0;
  int unsigned alone_start = '0;

  // The count restarts at a FRAME_POS write, so a replayed write shows as a shortfall
  task automatic samples_since_write_expect(string when);
    logic [31:0] count;
    logic [31:0] position;
    longint unsigned edges_first;
    longint unsigned edges_last;
    longint unsigned low;
    longint unsigned high;
    edges_first = valid_edges;
    reg_read(SAMPLES, count);
    reg_read(FRAME_POS, position);
    edges_last = valid_edges;
    low = edges_first > frame_pos_edges_after + 2 ? edges_first - frame_pos_edges_after - 2 : 0;
    high = edges_last - frame_pos_edges_before;
    if (count < low || count > high)
      fail($sformatf("%s: SAMPLES %0d, expected %0d to %0d since the FRAME_POS write", when, count, low, high));
    if ((position + FRAME_SAMPLES - frame_pos_written - count) % FRAME_SAMPLES > edges_last - edges_first + 1)
      fail($sformatf("%s: FRAME_POS %0d with SAMPLES %0d after writing %0d", when, position, count,
                     frame_pos_written));
  endtask

  task automatic alone_registers_expect(string when);
    logic [31:0] status;
    status = dropped_pending ? 32'h1 << DROPPED : 32'h0;
    if (waiting_phase) status |= 32'h0000_0007;
    else if (frame_pos_known) status |= 32'h1 << TIMING_VALID;
    status_expect(32'h0000_0707, status, {"STATUS ", when});
    reg_expect(DROPS, (drops_base + drops_expected) & 32'hffff, {"DROPS ", when});
    reg_expect(SEARCHES, searches_base & 32'hffff, {"SEARCHES ", when});
    reg_expect(CTRL, expect_ctrl, {"CTRL ", when});
    reg_expect(CODE, expect_code, {"CODE ", when});
    reg_expect(SCALE, expect_scale, {"SCALE ", when});
    reg_expect(LOAD, expect_load, {"LOAD ", when});
    reg_expect(CANDIDATES, 32'h0, {"CANDIDATES ", when});
    if (waiting_phase) begin
      reg_expect(SAMPLES, 32'h0, {"SAMPLES ", when});
      reg_expect(FRAME_POS, frame_pos_of(alone_start), {"FRAME_POS ", when});
    end else begin
      samples_since_write_expect(when);
    end
  endtask

  task automatic alone_frame_pos_write(logic [31:0] value);
    frame_pos_edges_before = valid_edges;
    reg_write(FRAME_POS, value);
    frame_pos_edges_after = valid_edges;
    frame_pos_written = value;
    frame_pos_known = 1'b1;
  endtask

  task automatic alone_trigger();
    reg_write(CMD, 32'h1);
    drops_expected++;
    dropped_pending = 1'b1;
  endtask

  // One APB reset after an odd or even count of accesses, the last a trigger or a config write
  task automatic alone_iteration(int i);
    bit odd;
    bit last_trigger;
    bit first_write;
    int unsigned count;
    logic [31:0] value;
    logic [13:0] address;
    string what;
    string phase;

    odd = i % 2;
    phase = waiting_phase ? "job waiting" : "idle";
    last_trigger = (i / 2) % 2;
    first_write = (i / 4) % 2;

    // Make the count since the last APB reset end up odd or even
    count = u_apb.accesses - accesses_at_apb_reset + 1;
    if (count % 2 != odd) reg_read(CAP, value);
    count = u_apb.accesses - accesses_at_apb_reset + 1;

    // Make the last access before the reset
    address = config_address[random_range(0, 4)];
    if (last_trigger) begin
      what = "a trigger";
      alone_trigger();
    end else if (waiting_phase) begin
      what = $sformatf("a refused write of 0x%03h", address);
      reg_write_refused(address, random_next() & 32'h1_ffff, "config write while a job waits");
    end else if (i % 3 != 2) begin
      what = "a FRAME_POS write";
      alone_frame_pos_write(random_range(0, FRAME_SAMPLES - 1));
    end else begin
      what = "a LOAD write";
      expect_load = random_next();
      reg_write(LOAD, expect_load);
    end
    if (u_apb.accesses - accesses_at_apb_reset != count) fail("the access count went astray");

    // Leave a replayed FRAME_POS write far enough behind to show in SAMPLES
    if (!last_trigger && !waiting_phase) repeat (REPLAY_GAP_CYCLES) @(posedge apb_pclk);
    repeat (random_range(0, 5)) @(posedge apb_pclk);
    @(posedge core_clk);
    #(random_offset(core_period));
    note($sformatf("APB reset alone after %0d accesses ending with %s (%s)", count, what, phase));
    apb_presetn = 1'b0;
    #(random_range(2, 6) * apb_period);
    @(posedge apb_pclk);
    #(random_offset(apb_period));
    apb_presetn = 1'b1;
    accesses_at_apb_reset = u_apb.accesses;

    // Start the first access in the first cycle after the release
    if (!first_write) begin
      reg_expect(DROPS, (drops_base + drops_expected) & 32'hffff, "DROPS in the first access after the APB reset");
    end else if (waiting_phase) begin
      alone_trigger();
    end else begin
      expect_code = random_next() & 32'h1fff;
      reg_write(CODE, expect_code);
    end
    release_latency_check("first access after the APB reset");

    // Check that nothing changed, now and a little later
    alone_registers_expect("after the APB reset");
    pause_core_cycles(random_range(100, 300));
    reg_expect(DROPS, (drops_base + drops_expected) & 32'hffff, "DROPS some cycles after the APB reset");
    status_expect(32'h0000_0003, waiting_phase ? 32'h3 : 32'h0, "busy and waiting some cycles after the APB reset");
    reg_write(STATUS, STICKY);
    dropped_pending = 1'b0;
  endtask

  task automatic run_apb_reset_alone(string name);
    ready_mode = READY_RANDOM;
    load_case(chosen_case(name), 1);
    expect_case_records();
    arm_watchdog(case_samples * 4 * fe_period + 4.0e6);

    // Reset the bridge while idle and disabled, so that every trigger is dropped and counted
    note($sformatf("%0d APB resets alone while idle", ALONE_ITERATIONS));
    waiting_phase = 1'b0;
    searches_base = 0;
    drops_base = 0;
    drops_expected = 0;
    stream_start(0, case_samples);
    alone_frame_pos_write(case_frame_pos);
    for (int i = 0; i < ALONE_ITERATIONS; i++) alone_iteration(i);
    stream_stop();

    // Repeat with a job that waits for samples that do not come
    alone_start = late_start();
    configure_case(1'b0, alone_start);
    expect_ctrl = 32'h1;
    expect_code = case_code;
    expect_scale = case_scale;
    expect_load = case_load;
    send_trigger(0);
    open_job = 0;
    waiting_phase = 1'b1;
    status_expect(32'h0000_0707, 32'h0000_0007, "job waiting for samples");
    note($sformatf("%0d APB resets alone while a job waits", ALONE_ITERATIONS));
    for (int i = 0; i < ALONE_ITERATIONS; i++) alone_iteration(i);

    // Let the job run as if nothing had happened
    note("stream the samples of the waiting job");
    waiting_phase = 1'b0;
    stream_start(alone_start, case_samples);
    finish_case();
  endtask

  // ----------------------------------------------------------------------------------------------
  // Candidate lists around an aborted search
  // ----------------------------------------------------------------------------------------------

  localparam int ABORT_LATEST_CYCLES = 3000;

  task automatic abort_search(int k);
    logic [31:0] cycles_before;
    int unsigned restart;
    bit list_kept;

    // The search after an aborted one keeps its list, so the case's list is this one's too
    list_kept = k == case_triggers - 2 && case_has_list;
    wait_search_running($sformatf("trigger %0d", k));
    if (list_kept) compare_list($sformatf("while the search of trigger %0d runs", k));
    reg_read(SEARCH_CYCLES, cycles_before);
    pause_core_cycles(random_range(200, ABORT_LATEST_CYCLES));
    status_expect(32'h0000_0003, 32'h0000_0001, "search running before the front-end reset");

    // Abort the search, and write FRAME_POS for the next trigger's samples during the reset
    restart = trigger_point[k + 1] - CONTIGUOUS_NEEDED;
    note($sformatf("assert fe_rst_n in the search of trigger %0d, samples from %0d after it", k, restart));
    #(random_offset(fe_period));
    fe_rst_n = 1'b0;
    stream_junk_then(restart, case_samples);
    pause_core_cycles(120);
    status_expect(32'h0000_0707, 32'h1 << ABORTED, $sformatf("front-end reset in the search of trigger %0d", k));
    open_job = -1;
    reg_expect(SEARCHES, (searches_base + searches_expected) & 32'hffff, "SEARCHES after the aborted search");
    reg_expect(SEARCH_CYCLES, cycles_before, "SEARCH_CYCLES after the aborted search");
    if (records_of_trigger[k] != 0) fail($sformatf("the aborted search of trigger %0d sent a record", k));
    if (list_kept) compare_list("after the aborted search");
    reg_write(STATUS, STICKY);
    reg_write(FRAME_POS, frame_pos_of(restart));
    release_fe_reset();
  endtask

  task automatic run_aborted_search(string name);
    int unsigned start;
    ready_mode = READY_RANDOM;
    load_case(chosen_case(name));
    expect_case_records();
    if (case_aborted == 0 || case_aborted[case_triggers - 1] || !case_has_list || !case_has_profile)
      fail("the case must abort a trigger before its last and have a profile and a list");
    start = late_start();
    configure_case(1'b0, start);
    arm_watchdog(case_samples * 4 * fe_period + 4.0e6);
    stream_start(start, case_samples);
    for (int i = 0; i < case_triggers; i++) begin
      run_triggers(i, i);
      if (case_aborted[i]) abort_search(i);
    end
    wait_search_running($sformatf("trigger %0d", case_triggers - 1));
    compare_list("while the search after the aborted one runs");
    finish_case();
  endtask

  // ----------------------------------------------------------------------------------------------
  // Window reads between the end of a search and the end of its job
  // ----------------------------------------------------------------------------------------------

  localparam int MIN_REFUSED_READS = 30;
  localparam int READS_AS_BUSY_FALLS = 24;

  // Read the profile window back to back from the cycle that busy falls in a job without records.
  // Its solver ends at once, so a busy that fell with the solver would leave the selection reading
  // the profile, and a window read then would be lost.
  task automatic profile_reads_as_busy_falls(int k);
    logic [31:0] value;
    bit error;
    wait_search_running($sformatf("trigger %0d", k));
    pause_core_cycles(schedule_cycles() - 600);
    note($sformatf("poll STATUS for the end of the job of trigger %0d, which sends no records", k));
    do status_read(value); while (value[BUSY]);
    note($sformatf("read %0d profile words as busy falls", READS_AS_BUSY_FALLS));
    for (int i = 0; i < READS_AS_BUSY_FALLS; i++) begin
      int h;
      h = (i * 61) % HYPOTHESES;
      apb_access(1'b0, EP_WINDOW + 14'(4 * h), '0, value, error);
      if (error) fail($sformatf("profile word %0d read as busy fell answered with apb_pslverr", h));
    end
  endtask

  task automatic run_windows_after_search(string name);
    logic [31:0] value;
    logic [31:0] busy_status;
    logic [31:0] cycles_before;
    logic [13:0] address;
    logic [13:0] window_address [$];
    longint unsigned running_at;
    int unsigned start;
    int unsigned refused;
    int unsigned served;
    int unsigned polls;
    bit error;
    bit busy;
    int last;

    ready_mode = READY_RANDOM;
    load_case(chosen_case(name));
    expect_case_records();
    last = case_triggers - 1;
    if (case_triggers != 2 || trigger_records[0] != 0 || trigger_records[last] == 0 ||
        trigger_records[last] == TRIGGER_DROPPED || !case_has_profile)
      fail("the case must have two triggers, records from the second only and a profile");
    start = late_start();
    configure_case(1'b0, start);
    arm_watchdog(case_samples * 4 * fe_period + 4.0e6);
    stream_start(start, case_samples);
    run_triggers(0, 0);
    profile_reads_as_busy_falls(0);
    run_triggers(1);
    wait_search_running($sformatf("trigger %0d", last));
    running_at = core_cycle;
    reg_read(SEARCH_CYCLES, cycles_before);

    // Poll SEARCH_CYCLES back to back over the last cycles of the schedule
    pause_core_cycles(schedule_cycles() - 600);
    note($sformatf("poll SEARCH_CYCLES (now %0d) for the end of the search", cycles_before));
    polls = 0;
    do begin
      reg_read(SEARCH_CYCLES, value);
      status_read(busy_status);
      polls++;
      if (!busy_status[BUSY]) fail("the job ended before SEARCH_CYCLES changed");
    end while (value == cycles_before);
    note($sformatf("search ended after %0d polls, %0d cycles after it was seen running: SEARCH_CYCLES %0d",
                   polls, core_cycle - running_at, value));

    // Read the windows until busy falls. A read may be served only once busy has fallen.
    refused = 0;
    served = 0;
    busy = 1'b1;
    for (int i = 0; busy; i++) begin
      for (int j = 0; j < 3; j++) begin
        address = j == 0 ? EP_WINDOW + 14'(4 * ((i * 37) % HYPOTHESES)) :
                  j == 1 ? PS0_WINDOW + 14'(4 * ((i * 13) % 256)) : PS1_WINDOW + 14'(4 * ((i * 29 + 7) % 256));
        apb_access(1'b0, address, '0, value, error);
        window_address.push_back(address);
        if (error && value !== 32'h0)
          fail($sformatf("window read of 0x%04h refused with data 0x%08h", address, value));
        if (error) refused++;
        else served++;
      end
      status_read(value);
      busy = value[BUSY];
      if (busy && served > 0) fail("a window read was served while the job was busy");
    end
    note($sformatf("%0d window reads refused while busy, %0d served once busy fell", refused, served));
    if (refused < MIN_REFUSED_READS)
      fail($sformatf("only %0d window reads fell between the end of the search and the end of the job", refused));

    // Finish the job, whose records were checked as they came, then read the same words while idle
    finish_case();
    note($sformatf("read the same %0d window words while idle", window_address.size()));
    foreach (window_address[i]) begin
      apb_access(1'b0, window_address[i], '0, value, error);
      if (error) fail($sformatf("window read of 0x%04h while idle answered with apb_pslverr", window_address[i]));
      if (window_address[i] < PS0_WINDOW && value !== case_words[profile_base + (window_address[i] - EP_WINDOW) / 4])
        fail($sformatf("energy profile word %0d reads 0x%08h while idle, model 0x%08h",
                       (window_address[i] - EP_WINDOW) / 4, value,
                       case_words[profile_base + (window_address[i] - EP_WINDOW) / 4]));
      if (window_address[i] >= PS0_WINDOW) path_store_expect(window_address[i], value, "while idle");
    end
  endtask

  // ----------------------------------------------------------------------------------------------
  // Front-end reset at the end of a search
  // ----------------------------------------------------------------------------------------------

  // The engine leaves waiting six core cycles after the first core edge that follows the fe_clk
  // edge after the one taking the 1,088th sample: four pointer stages, the pop and the write.
  // The core sees a front-end reset from the second core edge after fe_rst_n falls.
  localparam int START_LATENCY_CYCLES = 6;
  localparam int NOTICE_EDGES = 2;

  int unsigned start_samples_left = '0;
  bit start_next_edge = '0;
  bit start_known = '0;
  longint unsigned start_cycle = '0;

  // Casts to an integer round to the nearest picosecond
  function automatic longint unsigned core_half_ps();
    return longint'(core_period * 500.0);
  endfunction

  function automatic longint unsigned clock_time_ps();
    return longint'(($realtime - clock_origin) * 1000.0);
  endfunction

  // Core edges up to now, counted as core_cycle counts them
  function automatic longint unsigned core_edges_by_now();
    return (clock_time_ps() + core_half_ps()) / (2 * core_half_ps());
  endfunction

  // Note the core cycle in which a search started by the stream leaves waiting
  always @(posedge fe_clk) begin
    if (start_next_edge) begin
      start_next_edge = 1'b0;
      start_cycle = core_edges_by_now() + 1 + START_LATENCY_CYCLES;
      start_known = 1'b1;
    end
    if (start_samples_left > 0 && fe_valid === 1'b1) begin
      start_samples_left--;
      if (start_samples_left == 0) start_next_edge = 1'b1;
    end
  end

  // Restart the stream 1,088 samples before trigger i, sending the trigger while the job waits
  task automatic replay_trigger(int i);
    int unsigned restart;
    restart = trigger_point[i] - CONTIGUOUS_NEEDED;
    stream_stop();
    pause_core_cycles(40);
    reg_write(FRAME_POS, frame_pos_of(restart));
    samples_sent = restart;
    send_trigger(i);
    open_job = i;
    status_expect(32'h0000_0003, 32'h0000_0003, $sformatf("trigger %0d waits for samples", i));
    start_known = 1'b0;
    start_samples_left = CONTIGUOUS_NEEDED;
    stream_start(restart, case_samples);
    wait (start_known);
  endtask

  // Assert fe_rst_n so that the core sees it from the given core cycle on
  task automatic fe_reset_seen_at(longint unsigned cycle);
    longint unsigned edge_ps;
    longint unsigned half_ps;
    half_ps = core_half_ps();
    edge_ps = (2 * (cycle - NOTICE_EDGES) - 1) * half_ps;
    if (edge_ps <= clock_time_ps()) fail($sformatf("core cycle %0d already passed", cycle));
    #((edge_ps + 1 + random_next() % (2 * half_ps - 2) - clock_time_ps()) / 1000.0);
    fe_rst_n = 1'b0;
  endtask

  // Three searches of one window: the first gives the length, the second is aborted in its last
  // cycle and the third, on the list kept, meets the reset in the cycle after its end
  task automatic run_end_abort(string name);
    logic [31:0] value;
    longint unsigned end_cycle;
    int unsigned search_cycles;

    ready_mode = READY_RANDOM;
    load_case(chosen_case(name));
    expect_case_records();
    if (case_triggers != 3 || case_aborted != 8'h02 || trigger_point[2] != trigger_point[0] + 2 ||
        trigger_records[2] == 0 || !case_has_list || !case_has_profile)
      fail("the case must have three triggers a sample apart, abort the second and have a profile and a list");
    configure_case(1'b0, trigger_point[0] - CONTIGUOUS_NEEDED);
    arm_watchdog(6 * (CONTIGUOUS_NEEDED * 4 * fe_period + schedule_cycles() * core_period));

    // Take the window's search length
    replay_trigger(0);
    wait_job(32'hffff_ffff);
    if (open_job >= 0) fail("the job of trigger 0 did not end");
    reg_read(SEARCH_CYCLES, value);
    search_cycles = value[19:0];

    // Abort the second search in its last cycle
    replay_trigger(1);
    end_cycle = start_cycle + search_cycles;
    note($sformatf("the search of trigger 1 leaves waiting in core cycle %0d and ends in %0d, reset seen in %0d",
                   start_cycle, end_cycle, end_cycle - 1));
    fe_reset_seen_at(end_cycle - 1);
    pause_core_cycles(120);
    status_expect(32'h0000_0707, 32'h1 << ABORTED, "front-end reset seen in the last cycle of the search");
    open_job = -1;
    reg_expect(SEARCHES, (searches_base + searches_expected) & 32'hffff, "SEARCHES after the aborted search");
    reg_expect(SEARCH_CYCLES, search_cycles, "SEARCH_CYCLES after the aborted search");
    if (records_of_trigger[1] != 0) fail("the aborted search of trigger 1 sent a record");
    compare_list("after the search aborted in its last cycle");
    reg_write(STATUS, STICKY);
    release_fe_reset();
    repeat (FE_DROPPED_EDGES + 2) @(posedge fe_clk);

    // Let the third search end just before the core sees the reset
    replay_trigger(2);
    end_cycle = start_cycle + search_cycles;
    note($sformatf("the search of trigger 2 leaves waiting in core cycle %0d and ends in %0d, reset seen in %0d",
                   start_cycle, end_cycle, end_cycle));
    fe_reset_seen_at(end_cycle);
    pause_core_cycles(100);
    status_expect((32'h1 << BUSY) | (32'h1 << ABORTED), 32'h1 << BUSY,
                  "front-end reset seen in the cycle after the search leaves the job running");
    release_fe_reset();
    finish_case();
    reg_expect(SEARCH_CYCLES, search_cycles, "SEARCH_CYCLES of the same window");
  endtask

  // ----------------------------------------------------------------------------------------------
  // Front-end release at an fe_clk edge
  // ----------------------------------------------------------------------------------------------

  // Zero-delay simulation has no recovery or removal time, so only a release at the instant of the
  // edge met may leave the sample at its 33rd edge either dropped or taken
  localparam int RELEASE_LEAD_EDGES = 10;
  localparam int RELEASE_LAST_EDGE = 45;
  localparam int DOUBTFUL_EDGE = FE_DROPPED_EDGES + 1;

  // Release phases against the edge met, in picoseconds, the last half an fe_clk period
  int release_phase_ps [$] = '{0, -1, 1, -400, 400, -16276};

  int release_edge = '0;
  bit release_counting = '0;
  bit release_valid [1:RELEASE_LAST_EDGE];

  // Index the fe_clk edges from the edge met, which is 1, and note the edges with a sample
  always @(posedge fe_clk) begin
    if (release_counting) begin
      release_edge++;
      if (release_edge >= 1 && release_edge <= RELEASE_LAST_EDGE) release_valid[release_edge] = fe_valid === 1'b1;
    end
  end

  task automatic release_edge_wait(int index);
    while (release_edge < index) begin
      @(posedge fe_clk);
      #1;
    end
  endtask

  // One release at the given phase from an edge, with samples at every fourth edge from the first
  task automatic release_at_edge(int phase_ps, int first, output bit doubtful, output bit doubtful_taken);
    logic [31:0] position;
    logic [31:0] count;
    realtime anchor;
    int unsigned taken;
    string outcome;

    // Name the first sample taken during the reset
    #(random_offset(fe_period));
    fe_rst_n = 1'b0;
    pause_core_cycles(20);
    position = random_range(0, FRAME_SAMPLES - 1);
    reg_write(FRAME_POS, position);
    status_expect(32'h0000_0707, 32'h1 << TIMING_VALID, "FRAME_POS written during the front-end reset");
    reg_expect(SAMPLES, 32'h0, "SAMPLES during the front-end reset");

    // Release at the phase, the stream starting a few edges before
    @(posedge fe_clk);
    anchor = $realtime;
    #1;
    foreach (release_valid[i]) release_valid[i] = 1'b0;
    release_edge = 1 - RELEASE_LEAD_EDGES;
    release_counting = 1'b1;
    fork
      begin
        #(anchor + RELEASE_LEAD_EDGES * fe_period + phase_ps / 1000.0 - $realtime);
        fe_rst_n = 1'b1;
      end
    join_none
    // Start the stream so that its samples fall at edge first and every fourth edge before it
    release_edge_wait(first - 2 - 4 * ((first - 3 + RELEASE_LEAD_EDGES) / 4));
    stream_start(0, case_samples);
    release_edge_wait(RELEASE_LAST_EDGE - 1);
    stream_state = STREAM_IDLE;
    release_edge_wait(RELEASE_LAST_EDGE);
    release_counting = 1'b0;
    pause_core_cycles(40);

    // Count the samples that must be taken, from the 33rd edge for a release before the edge met and
    // from the 34th for a release at or after it
    taken = 0;
    for (int i = phase_ps < 0 ? DOUBTFUL_EDGE : DOUBTFUL_EDGE + 1; i <= RELEASE_LAST_EDGE; i++)
      taken += release_valid[i];
    doubtful = phase_ps == 0 && release_valid[DOUBTFUL_EDGE];
    reg_read(SAMPLES, count);
    if (count < taken || count > taken + doubtful)
      fail($sformatf("release %0d ps from an edge, samples at every fourth edge from edge %0d: SAMPLES %0d, expected %0d%s",
                     phase_ps, first, count, taken, doubtful ? $sformatf(" or %0d", taken + 1) : ""));
    doubtful_taken = doubtful && count == taken + 1;
    reg_expect(FRAME_POS, (position + count) % FRAME_SAMPLES,
               $sformatf("FRAME_POS after %0d samples from the one it named", count));
    outcome = !doubtful ? "" : doubtful_taken ? ", the 33rd edge's among them" : ", the 33rd edge's dropped";
    note($sformatf("release %0d ps from an edge, samples at every fourth edge from edge %0d: %0d taken%s", phase_ps,
                   first, count, outcome));
  endtask

  task automatic run_fe_release_edge(string name);
    bit doubtful;
    bit doubtful_taken;
    int unsigned met;
    int unsigned met_taken;
    load_case(chosen_case(name), 1);
    met = 0;
    met_taken = 0;
    foreach (release_phase_ps[p]) begin
      for (int first = 1; first <= 4; first++) begin
        release_at_edge(release_phase_ps[p], first, doubtful, doubtful_taken);
        met += doubtful;
        met_taken += doubtful_taken;
      end
    end
    note($sformatf("%0d releases met the edge with a sample at the 33rd, which was taken %0d times", met, met_taken));
  endtask

  // ----------------------------------------------------------------------------------------------
  // APB reset in the setup and access phases, shorter than three core cycles, and in a core reset
  // ----------------------------------------------------------------------------------------------

  typedef enum int {CUT_CMD, CUT_FRAME_POS, CUT_LOAD, CUT_READ} cut_target_t;

  localparam int CUT_COMBINATIONS = 16;
  localparam int SHORT_RESET_PHASES = 8;
  localparam int SHORT_RESET_ROUNDS = 4;

  logic [31:0] kept_ctrl = '0;
  logic [31:0] kept_code = '0;
  logic [31:0] kept_scale = SCALE_RESET;
  logic [31:0] kept_load = LOAD_RESET;
  logic [31:0] kept_frame_pos = '0;
  logic [31:0] kept_samples = '0;
  bit phases_busy = '0;
  int unsigned accesses_at_short_reset = '0;

  // Access-phase edges of the last access that completed, to place a reset before its response
  int unsigned access_phase_edges = '0;
  int unsigned last_access_wait = '0;

  always @(posedge apb_pclk) begin
    if (apb_psel === 1'b1 && apb_penable === 1'b1) begin
      if (apb_pready === 1'b1) last_access_wait = access_phase_edges;
      access_phase_edges++;
    end else begin
      access_phase_edges = 0;
    end
  end

  // Assert apb_presetn in the setup phase of the access just started, or in its access phase
  // after the given edges. The signals are looked at 1 ns after each edge, when they have settled.
  task automatic apb_reset_in_access(bit in_setup, int unsigned edges);
    do begin
      @(posedge apb_pclk);
      #1;
    end while (apb_psel !== 1'b1 || apb_penable !== !in_setup);
    repeat (edges) begin
      @(posedge apb_pclk);
      #1;
    end
    if (apb_pready !== 1'b0) fail($sformatf("apb_pready already high %0d edges into the access phase", edges));
    #(random_offset(apb_period - 2.0));
    apb_presetn = 1'b0;
  endtask

  task automatic apb_release_after_cycles();
    #(random_range(2, 6) * apb_period);
    @(posedge apb_pclk);
    #(random_offset(apb_period));
    apb_presetn = 1'b1;
  endtask

  // FRAME_POS follows the stream while busy, read with the bus held
  task automatic phases_frame_pos_expect(string what);
    logic [31:0] value;
    int unsigned sent_before;
    int unsigned low;
    int unsigned high;
    sent_before = samples_sent;
    reg_read(FRAME_POS, value, 1'b1);
    high = (case_frame_pos + samples_sent) % FRAME_SAMPLES;
    low = (case_frame_pos + sent_before + FRAME_SAMPLES - 3) % FRAME_SAMPLES;
    if (low <= high ? (value < low || value > high) : (value < low && value > high))
      fail($sformatf("%s: FRAME_POS %0d, expected %0d to %0d", what, value, low, high));
  endtask

  task automatic phases_registers_expect(string when);
    reg_expect(CTRL, kept_ctrl, {"CTRL ", when}, 1'b1);
    reg_expect(CODE, kept_code, {"CODE ", when}, 1'b1);
    reg_expect(SCALE, kept_scale, {"SCALE ", when}, 1'b1);
    reg_expect(LOAD, kept_load, {"LOAD ", when}, 1'b1);
    reg_expect(DROPS, (drops_base + drops_expected) & 32'hffff, {"DROPS ", when}, 1'b1);
    reg_expect(SEARCHES, (searches_base + searches_expected) & 32'hffff, {"SEARCHES ", when}, 1'b1);
    if (phases_busy) begin
      status_expect(32'h0000_0301, 32'h0000_0001, {"busy, not done or aborted, ", when}, 1'b1);
      phases_frame_pos_expect({"FRAME_POS ", when});
    end else begin
      status_expect(32'h0000_0307, 32'h1 << TIMING_VALID, {"idle with timing ", when}, 1'b1);
      reg_expect(FRAME_POS, kept_frame_pos, {"FRAME_POS ", when}, 1'b1);
      reg_expect(SAMPLES, kept_samples, {"SAMPLES ", when}, 1'b1);
    end
  endtask

  // A written value of a cut write is either all old or all new
  function automatic logic [31:0] resolved(logic [31:0] value, logic [31:0] old_value, logic [31:0] cut_value,
                                           string what);
    if (value !== old_value && value !== cut_value)
      report_failure($sformatf("%s reads 0x%08h after a cut write of 0x%08h over 0x%08h", what, value, cut_value,
                               old_value));
    return value;
  endfunction

  // One access cut by an APB reset in its setup or access phase, then an access in the first
  // apb_pclk cycle after the release. Idle config writes land, busy ones are refused.
  task automatic cut_iteration(cut_target_t target, bit in_setup, bit first_write);
    logic [13:0] address;
    logic [13:0] first_address;
    logic [31:0] cut_value;
    logic [31:0] first_value;
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] drops_before;
    logic [31:0] delta;
    int unsigned edges;
    bit cut_write;
    bit refused;
    bit error;
    bit aborted;
    bit hung;
    string what;
    string where;
    string then;

    u_apb.lock_bus();
    status_read(value, 1'b1);
    if (value[BUSY] !== phases_busy)
      fail($sformatf("engine %s at a cut access (STATUS 0x%08h)", value[BUSY] ? "busy" : "idle", value));
    reg_read(DROPS, drops_before, 1'b1);
    edges = in_setup ? 0 : random_range(0, last_access_wait > 3 ? last_access_wait - 3 : 0);

    // Pick the cut access and a first access that differs from it
    cut_write = target != CUT_READ;
    case (target)
      CUT_CMD: begin
        address = CMD;
        old_value = '0;
        cut_value = 32'h1;
        first_value = 32'h1;
      end
      CUT_FRAME_POS: begin
        address = FRAME_POS;
        old_value = kept_frame_pos;
        cut_value = ~kept_frame_pos & 32'hffff;
        first_value = (kept_frame_pos + FRAME_SAMPLES / 3 + random_range(1, 1000)) % FRAME_SAMPLES;
      end
      CUT_LOAD: begin
        address = LOAD;
        old_value = kept_load;
        cut_value = ~kept_load;
        first_value = kept_load ^ (random_next() | 32'h0001_0001);
        if (first_value == cut_value) first_value ^= 32'h2;
      end
      default: begin
        address = !phases_busy && !in_setup ? EP_WINDOW + 14'(4 * random_range(0, HYPOTHESES - 1)) : LOAD;
        old_value = '0;
        cut_value = '0;
        first_value = kept_load ^ (random_next() | 32'h0001_0001);
      end
    endcase
    first_address = target == CUT_READ ? LOAD : address;
    if (cut_write) what = $sformatf("write of 0x%04h", address);
    else what = $sformatf("read of 0x%04h", address);
    if (in_setup) where = "setup phase";
    else where = $sformatf("access phase at edge %0d", edges + 1);
    if (first_write) then = $sformatf("write of 0x%04h", first_address);
    else then = "read of CODE";

    // Leave another read's answer in the bridge, and time the access phase by it
    reg_expect(CAP, {8'(REVISION), 8'(PATHS), 8'(FINGERS), 8'(lanes)}, "CAP before a cut access", 1'b1);
    note($sformatf("APB reset in the %s of a %s while %s, then a %s", where, what,
                   phases_busy ? "busy" : "idle", then));
    fork
      begin
        logic [31:0] unused;
        u_apb.access(cut_write, address, cut_value, unused, error, aborted, hung);
      end
      apb_reset_in_access(in_setup, edges);
    join
    if (!aborted) fail($sformatf("the %s completed before the APB reset cut it", what));
    apb_release_after_cycles();

    // Make the first access in the first cycle after the release
    if (first_write) begin
      logic [31:0] unused;
      refused = phases_busy && target != CUT_CMD;
      apb_access(1'b1, first_address, first_value, unused, error, 1'b1);
      if (error != refused)
        fail($sformatf("write of 0x%08h to 0x%04h in the first cycle after the APB reset %s apb_pslverr",
                       first_value, first_address, error ? "answered with" : "completed without"));
    end else begin
      apb_access(1'b0, CODE, '0, value, error, 1'b1);
      if (error || value !== kept_code)
        fail($sformatf("read of CODE in the first cycle after the APB reset gave 0x%08h%s, expected 0x%08h",
                       value, error ? " with apb_pslverr" : "", kept_code));
    end
    release_latency_check($sformatf("first access after a reset in a %s", what));

    // Check that the cut write landed once or not at all, and never in part
    reg_read(DROPS, value, 1'b1);
    delta = value - drops_before;
    if (delta > (target == CUT_CMD ? 1 : 0) + (first_write && target == CUT_CMD ? 1 : 0) ||
        delta < (first_write && target == CUT_CMD ? 1 : 0))
      fail($sformatf("DROPS went from %0d to %0d over the cut %s and the first access", drops_before, value, what));
    drops_expected += delta;
    if (!phases_busy) begin
      if (target == CUT_FRAME_POS) begin
        reg_read(FRAME_POS, value, 1'b1);
        kept_frame_pos = first_write ? first_value : resolved(value, old_value, cut_value, "FRAME_POS");
      end else if (target == CUT_LOAD) begin
        reg_read(LOAD, value, 1'b1);
        kept_load = first_write ? first_value : resolved(value, old_value, cut_value, "LOAD");
      end else if (target == CUT_READ && first_write) begin
        kept_load = first_value;
      end
    end
    phases_registers_expect($sformatf("after a reset in a %s", what));

    // Check again once anything late would have landed
    pause_core_cycles(random_range(60, 160));
    phases_registers_expect($sformatf("some cycles after a reset in a %s", what));
    reg_write(STATUS, 32'h1 << DROPPED, 1'b1);
    u_apb.unlock_bus();
  endtask

  // Targets, phases and first accesses, in turn from a random start
  task automatic cut_round(int count);
    int first;
    first = random_range(0, CUT_COMBINATIONS - 1);
    for (int i = 0; i < count; i++) begin
      int k;
      k = (first + i) % CUT_COMBINATIONS;
      pause_core_cycles(random_range(10, 60));
      cut_iteration(cut_target_t'(k % 4), (k / 4) % 2, (k / 8) % 2);
    end
  endtask

  // An APB reset shorter than three core cycles, asserted at the given eighth of the core period
  // and after an odd or even count of accesses, then an access in the first cycle after it. An odd
  // count leaves the core's acknowledge at 1, which the bridge must not take for the next access.
  task automatic short_reset_iteration(int phase, bit odd, bit first_write);
    logic [31:0] value;
    logic [31:0] unused;
    realtime width;
    int unsigned count;
    bit error;

    u_apb.lock_bus();

    // Make the count odd or even, ending with a read of LOAD
    count = u_apb.accesses - accesses_at_short_reset + 1;
    if (count % 2 != odd) reg_read(CAP, value, 1'b1);
    count = u_apb.accesses - accesses_at_short_reset + 1;
    reg_expect(LOAD, kept_load, "LOAD before a short APB reset", 1'b1);

    // Assert at the chosen phase of core_clk
    width = 1.0 + random_offset(2.5 * core_period - 1.0);
    @(posedge core_clk);
    #(phase * core_period / SHORT_RESET_PHASES + random_offset(core_period / SHORT_RESET_PHASES));
    note($sformatf("APB reset of %0.3f ns at %0d/%0d of the core period after %0d accesses, then a %s", width,
                   phase, SHORT_RESET_PHASES, count, first_write ? "trigger" : "SCALE read"));
    apb_presetn = 1'b0;
    #(width);
    apb_presetn = 1'b1;
    accesses_at_short_reset = u_apb.accesses;

    // Make the first access in the first cycle after the release
    if (first_write) begin
      apb_access(1'b1, CMD, 32'h1, unused, error, 1'b1);
      if (error) fail("trigger in the first cycle after a short APB reset answered with apb_pslverr");
      drops_expected++;
    end else begin
      apb_access(1'b0, SCALE, '0, value, error, 1'b1);
      if (error || value !== kept_scale)
        fail($sformatf("read of SCALE in the first cycle after a short APB reset gave 0x%08h%s, expected 0x%08h",
                       value, error ? " with apb_pslverr" : "", kept_scale));
    end
    release_latency_check("first access after a short APB reset");

    // Check that nothing else changed, now and a little later
    phases_registers_expect("after a short APB reset");
    pause_core_cycles(random_range(30, 90));
    reg_expect(DROPS, (drops_base + drops_expected) & 32'hffff, "DROPS some cycles after a short APB reset", 1'b1);
    if (first_write) reg_write(STATUS, 32'h1 << DROPPED, 1'b1);
    u_apb.unlock_bus();
  endtask

  // Accesses during a core reset that an APB reset has joined must still be refused, and promptly,
  // although the core cannot see the APB reset's notice until it leaves its own reset
  localparam int REFUSED_IN_CORE_RESET = 6;
  localparam int CORE_RESET_HOLD_CYCLES = 400;

  task automatic apb_reset_in_core_reset();
    logic [31:0] unused;
    int unsigned answered;
    bit error;

    note("assert core_rst_n, then apb_presetn during it, then accesses while the core stays in reset");
    #(random_offset(core_period));
    core_rst_n = 1'b0;
    pause_core_cycles(random_range(10, 40));
    u_apb.lock_bus();
    @(posedge apb_pclk);
    #(random_offset(apb_period));
    apb_presetn = 1'b0;
    apb_release_after_cycles();

    // Hold the core in reset until the accesses are answered, or for a bounded time
    answered = 0;
    fork
      begin
        for (int i = 0; i < REFUSED_IN_CORE_RESET; i++) begin
          apb_access(i % 2, i % 2 ? SCALE : CAP, 32'h1f, unused, error, 1'b1);
          if (!error) fail($sformatf("access %0d while core_rst_n is low completed without apb_pslverr", i));
          answered++;
        end
      end
      begin
        repeat (CORE_RESET_HOLD_CYCLES) @(posedge apb_pclk);
        if (answered < REFUSED_IN_CORE_RESET)
          fail($sformatf("%0d of %0d accesses answered in %0d apb_pclk cycles while core_rst_n was low", answered,
                         REFUSED_IN_CORE_RESET, CORE_RESET_HOLD_CYCLES));
      end
    join
    note($sformatf("%0d accesses refused while core_rst_n was low, release it", answered));

    // Release the core, then check that no refused write landed
    #(random_offset(core_period));
    core_rst_n = 1'b1;
    repeat (CORE_REFUSAL_EDGES + 1) @(posedge apb_pclk);
    reg_expect(SCALE, SCALE_RESET, "SCALE after writes refused in the core reset", 1'b1);
    reg_expect(CTRL, 32'h0, "CTRL after the core reset", 1'b1);
    u_apb.unlock_bus();
  endtask

  task automatic run_apb_reset_phases(string name);
    int unsigned start;
    int last;

    ready_mode = READY_RANDOM;
    load_case(chosen_case(name));
    expect_case_records();
    last = case_triggers - 1;
    if (case_triggers != 2 || trigger_records[0] != 0 || trigger_records[last] == 0 ||
        trigger_records[last] == TRIGGER_DROPPED || !case_has_list)
      fail("the case must have two triggers, records from the second only and a list");
    arm_watchdog(case_samples * 4 * fe_period + 4.0e6);

    // Cut accesses while idle and disabled, so that a cut trigger is dropped and counted
    note($sformatf("%0d APB resets in accesses while idle", CUT_COMBINATIONS));
    phases_busy = 1'b0;
    drops_base = 0;
    drops_expected = 0;
    searches_base = 0;
    searches_expected = 0;
    kept_ctrl = 32'h0;
    kept_code = 32'h1000 | random_range(1, 32'hfff);
    kept_scale = SCALE_RESET;
    kept_load = 32'h8000_0000 | random_next();
    kept_frame_pos = random_range(0, FRAME_SAMPLES - 1);
    kept_samples = 32'h0;
    reg_write(CODE, kept_code);
    reg_write(LOAD, kept_load);
    reg_write(FRAME_POS, kept_frame_pos);
    cut_round(CUT_COMBINATIONS);

    // Run both jobs of the case, with cut accesses in each
    start = late_start();
    configure_case(1'b0, start);
    kept_ctrl = 32'h1;
    kept_code = case_code;
    kept_scale = case_scale;
    kept_load = case_load;
    stream_start(start, case_samples);
    run_triggers(0, 0);
    phases_busy = 1'b1;
    note($sformatf("%0d APB resets in accesses during the job of trigger 0", CUT_COMBINATIONS));
    cut_round(CUT_COMBINATIONS);
    phases_busy = 1'b0;
    run_triggers(1);
    wait_search_running($sformatf("trigger %0d", last));
    compare_list("while the last search runs");
    phases_busy = 1'b1;
    note($sformatf("%0d APB resets in accesses during the search of trigger %0d", CUT_COMBINATIONS / 2, last));
    cut_round(CUT_COMBINATIONS / 2);

    // Drive short resets in the same search, with a trigger as the write, which a busy engine counts
    accesses_at_short_reset = u_apb.accesses;
    note($sformatf("%0d APB resets shorter than three core cycles during the search of trigger %0d",
                   SHORT_RESET_ROUNDS * SHORT_RESET_PHASES, last));
    for (int i = 0; i < SHORT_RESET_ROUNDS * SHORT_RESET_PHASES; i++) begin
      pause_core_cycles(random_range(10, 60));
      short_reset_iteration(i % SHORT_RESET_PHASES, (i / SHORT_RESET_PHASES) % 2, i / (2 * SHORT_RESET_PHASES));
    end
    phases_busy = 1'b0;
    finish_case();
    apb_reset_in_core_reset();
  endtask

  // ----------------------------------------------------------------------------------------------
  // SINR floor, added in 1.1. Each test follows the 1.0 test of its run, and the floor cases
  // replay the last window of that test once for each floor.
  // ----------------------------------------------------------------------------------------------

  localparam logic [31:0] FLOOR_BEFORE_CORE_RESET = 32'h0000_7c01;
  localparam logic [31:0] FLOOR_IN_FLIGHT = 32'h0000_83fe;
  localparam int FLOOR_APB_RESETS = 3;
  localparam int BUSY_FALL_WRITES = 16;

  task automatic floor_write(logic [31:0] value, string what);
    reg_write(SINR_MIN, value);
    reg_expect(SINR_MIN, value & 32'hffff, what);
  endtask

  // Load a floor case whose first triggers the run's 1.0 test has already sent, so that its records
  // and counters start after them
  task automatic floor_case_start(string name, int sent);
    int unsigned skipped;
    load_case(name);
    expect_case_records();
    if (case_triggers <= sent) fail($sformatf("case %s has no trigger after the first %0d", name, sent));
    skipped = 0;
    for (int i = 0; i < sent; i++) begin
      if (case_floor[i] != 0) fail($sformatf("case %s sets a floor for trigger %0d, which the 1.0 test sent", name, i));
      if (trigger_records[i] != TRIGGER_DROPPED) skipped += trigger_records[i];
      records_of_trigger[i] = trigger_records[i];
      trigger_sent[i] = 1'b1;
    end
    records_checked = skipped;
    triggers_sent = sent;

    // The 1.0 test has compared the profile and path stores of this window
    case_has_profile = 1'b0;
    case_has_path_store = 1'b0;
    reg_write(STATUS, STICKY);
    searches_expected = 0;
    drops_expected = 0;
    take_counter_bases();
    arm_watchdog((case_triggers - sent) * (CONTIGUOUS_NEEDED * 4 * fe_period + 2 * schedule_cycles() * core_period)
                 + 3.0e6);
  endtask

  task automatic floor_trigger(int i);
    note($sformatf("trigger %0d with SINR_MIN 0x%04h", i, case_floor[i]));
    floor_write(case_floor[i], $sformatf("SINR_MIN for trigger %0d", i));
    replay_trigger(i);
  endtask

  task automatic floor_write_refused(int i);
    reg_write_refused(SINR_MIN, ~case_floor[i], "SINR_MIN while busy");
    reg_expect(SINR_MIN, case_floor[i], "SINR_MIN read while busy, after a refused write");
  endtask

  // Write SINR_MIN back to back while the last record of the job is released, so that busy falls
  // between two writes or during one. Writes answered before the record's transfer must be refused,
  // writes set up after it must land, and the first that lands must be the value read back.
  task automatic floor_writes_as_busy_falls(int k);
    logic [31:0] value;
    logic [31:0] landed;
    logic [31:0] unused;
    longint unsigned transfer_cycle;
    longint unsigned setup_cycle;
    int unsigned accesses_before;
    int unsigned writes;
    bit error;
    bit taken;

    wait_record_offered();
    if (records_of_trigger[k] + 1 != trigger_records[k]) fail("the held record is not the job's last");
    note($sformatf("write SINR_MIN back to back while the last record of trigger %0d is released", k));
    transfer_cycle = 0;
    landed = '0;
    taken = 1'b0;
    writes = 0;
    u_apb.lock_bus();
    accesses_before = u_apb.accesses;
    fork
      begin
        // Release the record at a random point of the second write, and note its transfer
        wait (u_apb.accesses == accesses_before + 1 && apb_psel === 1'b1);
        #(random_offset(8 * apb_period));
        ready_mode = READY_ALWAYS;
        @(posedge record_accepted);
        transfer_cycle = core_cycle;
      end
      begin
        do begin
          value = 32'h0000_4000 + writes;
          setup_cycle = core_cycle;
          apb_access(1'b1, SINR_MIN, value, unused, error, 1'b1);
          writes++;
          if (!error && transfer_cycle == 0)
            fail($sformatf("SINR_MIN write %0d answered without apb_pslverr before the last record went", writes));
          if (error && transfer_cycle != 0 && setup_cycle > transfer_cycle)
            fail($sformatf("SINR_MIN write %0d set up %0d cycles after the last record went, answered with apb_pslverr",
                           writes, setup_cycle - transfer_cycle));
          taken = !error;
          landed = value;
        end while (!taken && writes < BUSY_FALL_WRITES);
      end
    join
    if (!taken) fail($sformatf("%0d SINR_MIN writes after the last record all refused", writes));
    note($sformatf("%0d SINR_MIN writes refused while busy, the next set up %0d core cycles %s the record went",
                   writes - 1, setup_cycle > transfer_cycle ? setup_cycle - transfer_cycle : transfer_cycle - setup_cycle,
                   setup_cycle > transfer_cycle ? "after" : "before"));
    reg_expect(SINR_MIN, landed, "SINR_MIN after the first write that busy let through", 1'b1);
    u_apb.unlock_bus();
  endtask

  // Floor above every result right after a search of twelve records, so that the ranker still holds
  // twelve entries from it, then a floor that lets one record through
  task automatic floor_ranks();
    int k;
    k = WORKLOAD_TRIGGERS;
    floor_case_start("workload_floor", k);
    if (case_triggers != k + 2 || trigger_records[k - 1] != FINGERS || trigger_records[k] != 0 ||
        trigger_records[k + 1] != 1)
      fail("the floor case must follow twelve records with a search of none and one of one");
    reg_expect(SINR_MIN, 32'h0, "SINR_MIN before the first write");

    // Set the floor above every result, right after twelve records
    ready_mode = READY_ALWAYS;
    floor_trigger(k);
    wait_search_running($sformatf("trigger %0d", k));
    floor_write_refused(k);
    wait_job(32'hffff_ffff);
    if (open_job >= 0) fail($sformatf("the job of trigger %0d did not end", k));

    // Let one record through, and hold it while busy falls
    ready_mode = READY_HOLD;
    floor_trigger(k + 1);
    floor_writes_as_busy_falls(k + 1);
    finish_case();
  endtask

  // Register rules of SINR_MIN, and the unmapped word after it
  task automatic floor_register();
    logic [31:0] values [14];
    logic [31:0] value;
    logic [31:0] unused;
    bit error;
    note("SINR_MIN field and reset value, and 0x03c unmapped");
    reg_expect(CAP, {8'(REVISION), 8'(PATHS), 8'(FINGERS), 8'(lanes)}, "CAP with the revision");
    reg_expect(SINR_MIN, 32'h0, "SINR_MIN reset value");

    // Write each bit both ways, touching no other register
    snapshot(values);
    reg_write(SINR_MIN, 32'hffff_ffff);
    reg_expect(SINR_MIN, 32'h0000_ffff, "SINR_MIN field");
    reg_write(SINR_MIN, 32'h5a5a_a5a5);
    reg_expect(SINR_MIN, 32'h0000_a5a5, "SINR_MIN field");
    reg_write(SINR_MIN, 32'ha5a5_5a5a);
    reg_expect(SINR_MIN, 32'h0000_5a5a, "SINR_MIN field");
    snapshot_expect(values, "SINR_MIN writes");

    // Check that the word after SINR_MIN is still unmapped
    reg_write_refused(14'h03c, 32'h0000_ffff, "unmapped");
    apb_access(1'b0, 14'h03c, '0, value, error);
    if (!error || value !== 32'h0)
      fail($sformatf("read of 0x03c: apb_pslverr %0d, data 0x%08h; expected 1 and 0", error, value));
    reg_expect(SINR_MIN, 32'h0000_5a5a, "SINR_MIN after accesses to 0x03c");
    floor_write(32'h0, "SINR_MIN written back to 0");
  endtask

  // Core reset with a floor set and a SINR_MIN write in flight, then reads from the first APB cycle
  task automatic floor_core_reset();
    logic [31:0] value;
    logic [31:0] unused;
    bit error;
    bit inflight_error;
    int unsigned refused;
    int unsigned served;

    note($sformatf("set SINR_MIN to 0x%04h, stream samples, assert core_rst_n during a SINR_MIN write",
                   FLOOR_BEFORE_CORE_RESET));
    reg_expect(SINR_MIN, 32'h0, "SINR_MIN before the first write");
    floor_write(FLOOR_BEFORE_CORE_RESET, "SINR_MIN before the core reset");

    // Assert core_rst_n in the access phase of the write, with samples flowing
    stream_start(0, case_samples);
    pause_core_cycles(40);
    fork
      apb_access(1'b1, SINR_MIN, FLOOR_IN_FLIGHT, unused, inflight_error);
      begin
        while (apb_psel !== 1'b1 || apb_penable !== 1'b1) #(apb_period / 4.0);
        @(posedge apb_pclk);
        #(random_offset(apb_period));
        if (!u_apb.in_access) fail("SINR_MIN write ended before the core reset");
        core_rst_n = 1'b0;
      end
    join
    pause_core_cycles(40);
    #(random_offset(core_period));
    core_rst_n = 1'b1;

    // Read back to back from the first APB cycle, past the refusal window
    refused = 0;
    served = 0;
    do begin
      apb_access(1'b0, SINR_MIN, '0, value, error);
      if (error && setup_edge > CORE_REFUSAL_EDGES)
        fail($sformatf("SINR_MIN read set up at apb_pclk edge %0d after core_rst_n rose answered with apb_pslverr",
                       setup_edge));
      if (!error && value !== 32'h0) fail($sformatf("SINR_MIN reads 0x%08h after the core reset", value));
      if (error) refused++;
      else served++;
    end while (setup_edge <= CORE_REFUSAL_EDGES);
    note($sformatf("SINR_MIN reads from the first APB cycle after the core reset: %0d refused, %0d read 0",
                   refused, served));
    pause_core_cycles(100);
    reg_expect(SINR_MIN, 32'h0, "SINR_MIN some cycles after the core reset");
    stream_stop();
  endtask

  // Front-end reset while the records of a floored search wait, then a read in the first APB cycle
  task automatic floor_fe_reset();
    int k;
    repeat (FE_DROPPED_EDGES + 2) @(posedge fe_clk);
    floor_case_start("adjacent_peaks_floor", 2);
    k = 2;
    if (case_triggers != 3 || trigger_records[k] == 0 || trigger_records[k] >= FINGERS)
      fail("the floor case must have a third trigger with fewer than twelve records");

    ready_mode = READY_HOLD;
    floor_trigger(k);
    wait_search_running($sformatf("trigger %0d", k));
    floor_write_refused(k);

    // Reset the front end while the records wait and samples flow
    wait_record_offered();
    pause_core_cycles(20);
    note($sformatf("assert fe_rst_n while the records of trigger %0d wait", k));
    #(random_offset(fe_period));
    fe_rst_n = 1'b0;
    stream_junk_then(stream_index, case_samples);
    pause_core_cycles(100);
    status_expect((32'h1 << BUSY) | (32'h1 << ABORTED), 32'h1 << BUSY,
                  "a front-end reset after a floored search must leave the job running");
    release_fe_reset();
    note("release fe_rst_n, read SINR_MIN in the first APB cycle");
    reg_expect(SINR_MIN, case_floor[k], "SINR_MIN in the first APB cycle after the front-end reset");
    ready_mode = READY_RANDOM;
    finish_case();
  endtask

  // A SINR_MIN write cut by an APB reset, then an access in the first cycle after the release: the
  // floor written while idle, or read back while busy, when the cut write is refused in any case
  task automatic floor_cut_write(int point, logic [31:0] cut_value, logic [31:0] floor, bit busy);
    logic [31:0] value;
    logic [31:0] unused;
    bit error;
    bit aborted;
    bit hung;
    u_apb.lock_bus();
    status_read(value, 1'b1);
    if (value[BUSY] !== busy) fail($sformatf("engine %s at a cut SINR_MIN write", value[BUSY] ? "busy" : "idle"));
    note($sformatf("APB reset at point %0d of a SINR_MIN write while %s, then a SINR_MIN %s", point,
                   busy ? "busy" : "idle", busy ? "read" : "write"));
    fork
      begin
        u_apb.access(1'b1, SINR_MIN, cut_value, unused, error, aborted, hung);
        if (hung) fail("SINR_MIN write got no apb_pready before the APB reset");
      end
      apb_reset_during(point);
    join
    apb_release_after_cycles();
    if (busy) begin
      apb_access(1'b0, SINR_MIN, '0, value, error, 1'b1);
      if (error || value !== floor)
        fail($sformatf("SINR_MIN read in the first cycle after the APB reset gave 0x%08h%s, expected 0x%08h", value,
                       error ? " with apb_pslverr" : "", floor));
    end else begin
      apb_access(1'b1, SINR_MIN, floor, unused, error, 1'b1);
      if (error) fail("SINR_MIN write in the first cycle after the APB reset answered with apb_pslverr");
    end
    if (ready_edge > APB_RELEASE_CYCLES)
      fail($sformatf("first access after the APB reset completed at apb_pclk edge %0d", ready_edge));
    pause_core_cycles(60);
    reg_expect(SINR_MIN, floor, "SINR_MIN some cycles after the APB reset", 1'b1);
    u_apb.unlock_bus();
  endtask

  // APB resets alone around a floor of twelve records, idle before the trigger and busy in its search
  task automatic floor_apb_resets();
    int k;
    int point;
    floor_case_start("moving_paths_floor", 2);
    k = 2;
    if (case_triggers != 3 || trigger_records[k] != FINGERS)
      fail("the floor case must have a third trigger with twelve records");

    // Cut a write while idle, then cut refused writes during the search
    ready_mode = READY_RANDOM;
    point = random_range(0, 6);
    floor_cut_write(point, ~case_floor[k] & 32'hffff, case_floor[k], 1'b0);
    floor_trigger(k);
    wait_search_running($sformatf("trigger %0d", k));
    for (int i = 0; i < FLOOR_APB_RESETS; i++) begin
      pause_core_cycles(random_range(50, 300));
      point = (point + 1) % 7;
      floor_cut_write(point, ~case_floor[k] & 32'hffff, case_floor[k], 1'b1);
    end
    finish_case();
  endtask

  // ----------------------------------------------------------------------------------------------
  // Run selection
  // ----------------------------------------------------------------------------------------------

  // Power-on reset, then one test with the seed's own random draws
  task automatic run_test();
    random_state = seed * 32'h2545_f491 + 32'h6d2b_79f5;
    if (random_state == 0) random_state = 1;
    monitor_seed = random_next();
    note($sformatf("seed %0d, core_clk %0.3f ns, fe_clk %0.3f ns, apb_pclk %0.3f ns", seed, core_period,
                   fe_period, apb_period));

    start_clocks();
    power_on_reset();
    check_reset_values("power-on");
    case (test_name)
      "workload": run_workload();
      "interferer": run_backpressure("pccpch_interferer");
      "moving_paths": run_apb_reset("moving_paths");
      "frame_wrap": run_apb_errors("frame_wrap_load");
      "core_reset": run_core_reset();
      "fe_reset": run_fe_reset("adjacent_peaks");
      "fe_idle_reset": run_fe_idle_reset("saturated_ties");
      "apb_reset_alone": run_apb_reset_alone("zeros");
      "aborted_third": run_aborted_search("aborted_third");
      "aborted_second": run_aborted_search("aborted_second");
      "windows_busy": run_windows_after_search("adjacent_peaks");
      "end_abort": run_end_abort("aborted_end");
      "fe_release_edge": run_fe_release_edge("zeros");
      "apb_reset_phases": run_apb_reset_phases("plateau");
      default: fail($sformatf("no run named %s", test_name));
    endcase
    if (releases > 0) begin
      note($sformatf("slowest of %0d first accesses after an APB reset completed at apb_pclk edge %0d",
                     releases, slowest_release));
      if (slowest_release > APB_RELEASE_CYCLES)
        fail($sformatf("%s completed at apb_pclk edge %0d after apb_presetn rose, later than edge %0d",
                       slowest_release_what, slowest_release, APB_RELEASE_CYCLES));
    end

    // SINR floor tests, after the 1.0 checks of the run
    case (test_name)
      "workload": floor_ranks();
      "moving_paths": floor_apb_resets();
      "frame_wrap": floor_register();
      "core_reset": floor_core_reset();
      "fe_reset": floor_fe_reset();
      default: ;
    endcase
  endtask

  // Put the bench back as it stands at time zero, so that the next test runs exactly as it does
  // alone. The DUT's SRAMs keep their contents, because the bench cannot reach them.
  task automatic restart_bench();
    note("stop the clocks and clear the bench for the next test");
    arm_watchdog(2.0 * WATCHDOG_POLL_NS);
    if (u_apb.locked || u_apb.in_access) fail("APB bus still in use at the end of the test");

    // Quiet the stream and the ready
    stream_state = STREAM_IDLE;
    ready_mode = READY_HOLD;
    repeat (2) @(posedge fe_clk);
    repeat (2) @(posedge core_clk);

    // Stop the clocks while all three are low, so that stopping makes no edge. This also ends
    // anything that the last test left running.
    wait (core_clk === 1'b0 && fe_clk === 1'b0 && apb_pclk === 1'b0);
    disable fork;

    // Start on a watchdog poll, so that the watchdog looks at the same times as in a run alone
    #((($rtoi($realtime) / $rtoi(WATCHDOG_POLL_NS)) + 1) * WATCHDOG_POLL_NS - $realtime);
    arm_watchdog(2.0e6);
    step = "start";
    core_cycle = 0;

    // Clear the case
    case_name = "";
    case_samples = 0;
    case_code = '0;
    case_frame_pos = '0;
    case_scale = '0;
    case_load = '0;
    case_triggers = 0;
    trigger_point = '{default: '0};
    trigger_records = '{default: '0};
    case_records = 0;
    case_has_profile = 1'b0;
    case_has_list = 1'b0;
    case_lanes = 0;
    case_aborted = '0;
    record_base = 0;
    profile_base = 0;
    list_base = 0;
    case_has_path_store = 1'b0;
    path_store_base = 0;
    floor_base = 0;
    case_floor = '{default: '0};

    // Clear the expected records and counters
    expected_record.delete();
    expected_trigger.delete();
    records_checked = 0;
    records_of_trigger = '{default: '0};
    trigger_cycle = '{default: '0};
    trigger_sent = '{default: '0};
    discards_at_trigger = '{default: '0};
    samples_at_trigger = '{default: '0};
    triggers_sent = 0;
    open_job = -1;
    searches_expected = 0;
    drops_expected = 0;
    searches_base = 0;
    drops_base = 0;
    lanes = 0;
    max_search_cycles = 0;
    max_slot_cycles = 0;

    // Clear the stream and the edge counts
    fe_data = '0;
    stream_index = 0;
    stream_end = 0;
    stream_gap = 0;
    stream_driven = -1;
    junk_edges_after_release = 0;
    samples_sent = 0;
    valid_edges = 0;
    apb_edges_after_core = 0;
    apb_edges_after_apb = 0;
    setup_edge = 0;
    ready_edge = 0;
    fe_edges_after_core = 0;
    fe_edges_after_fe = 0;
    late_valid_edges = 0;
    valid_after_fe_window = 0;

    // Clear the state of each test
    side_check_done = 1'b0;
    busy_iterations = 0;
    idle_iterations = 0;
    slowest_release = 0;
    releases = 0;
    slowest_release_what = "";
    expect_ctrl = '0;
    expect_code = '0;
    expect_scale = SCALE_RESET;
    expect_load = LOAD_RESET;
    frame_pos_written = '0;
    frame_pos_edges_before = 0;
    frame_pos_edges_after = 0;
    frame_pos_known = 1'b0;
    waiting_phase = 1'b0;
    dropped_pending = 1'b0;
    accesses_at_apb_reset = 0;
    alone_start = 0;
    start_samples_left = 0;
    start_next_edge = 1'b0;
    start_known = 1'b0;
    start_cycle = 0;
    release_edge = 0;
    release_counting = 1'b0;
    release_valid = '{default: 1'b0};
    kept_ctrl = '0;
    kept_code = '0;
    kept_scale = SCALE_RESET;
    kept_load = LOAD_RESET;
    kept_frame_pos = '0;
    kept_samples = '0;
    phases_busy = 1'b0;
    accesses_at_short_reset = 0;
    access_phase_edges = 0;
    last_access_wait = 0;

    // Clear the APB master and the record sink. A cleared seed_taken makes the sink take the
    // seed again at its first edge.
    u_apb.accesses = 0;
    u_apb.pwrite = 1'b0;
    u_apb.paddr = '0;
    u_apb.pwdata = '0;
    u_fingers.seed_taken = '0;
    u_fingers.stall_left = 0;
    u_fingers.wait_cycles = 0;
    u_fingers.longest_wait = 0;
  endtask

  initial begin
    string text;
    string tests [$];
    int first;
    $timeformat(-9, 1, " ns", 12);
    if ($value$plusargs("test=%s", text)) test_name = text;
    if ($value$plusargs("case=%s", text)) case_override = text;
    if (!$value$plusargs("triggers=%d", trigger_limit)) trigger_limit = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 12.8;

    // Split the test list at its commas
    text = test_name;
    first = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        tests.push_back(text.substr(first, i - 1));
        first = i + 1;
      end
    end

    // Run the tests in turn, each from a power-on reset
    foreach (tests[i]) begin
      if (i > 0) restart_bench();
      test_name = tests[i];
      run_test();
    end
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
