// Search datapath testbench

`timescale 1ns / 1ps

module srch_search_tb #(
  parameter int LANES = srch_pkg::LANES
);

  localparam int BATCHES = (512 + LANES - 1) / LANES;
  localparam int IDEAL_CYCLES = 4 * (BATCHES * 256 + LANES / 2);
  localparam int CODE_PERIOD = (1 << 18) - 1;
  localparam int FRAME_CHIPS = 38400;
  localparam int FRAME_SAMPLES = 76800;
  localparam int STREAM_SIZE = 1 << 17;
  localparam int FIRST_INDEX = 64000;
  localparam int SETUP_LIMIT = 80;
  localparam int LATENCY_LIMIT = 24;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #6.4 clk = ~clk;

  // Sample writer model
  logic [15:0] write_count;
  logic [16:0] frame_pos_next;
  logic [10:0] contiguous;
  logic timing_valid;
  logic fe_in_reset;
  logic sb_write_en;
  logic [15:0] sb_write_index;
  logic [31:0] sb_write_data;

  // Job controls
  logic enable;
  logic trigger;
  logic busy;
  logic waiting;
  logic done_pulse;
  logic aborted_pulse;
  logic dropped_pulse;
  logic [19:0] search_cycles;
  logic search_cycles_load;
  logic search_active;
  logic [15:0] write_limit;
  logic search_start;
  logic search_abort;
  logic list_swap;
  logic [7:0] first_symbol;
  logic [15:0] window_low;
  logic code_ready;
  logic energy_idle;
  logic estimator_idle;
  logic select_start;
  logic solve_start;
  logic select_done;
  logic solver_done;
  logic records_done;
  logic [12:0] code_number;

  // Search datapath
  logic read_en;
  logic [15:0] read_index;
  logic line_shift;
  logic line_load;
  logic chip_valid;
  logic chip_first;
  logic chip_last;
  logic chip_capture;
  logic replay_restart;
  logic replay_step;
  logic segment_advance;
  logic [1:0] done_segment;
  logic [8:0] done_base;
  logic done_last;
  logic [31:0] pair_first;
  logic [31:0] pair_second;
  logic chip_i;
  logic chip_q;
  logic [LANES-1:0][3:0][17:0] hold_sums;
  logic batch_ready;
  logic [1:0] batch_segment;
  logic [8:0] batch_base;
  logic batch_last;

  srch_ctrl #(
    .LANES (LANES)
  ) u_ctrl (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .enable             (enable),
    .trigger            (trigger),
    .busy               (busy),
    .waiting            (waiting),
    .done_pulse         (done_pulse),
    .aborted_pulse      (aborted_pulse),
    .dropped_pulse      (dropped_pulse),
    .search_cycles      (search_cycles),
    .search_cycles_load (search_cycles_load),
    .write_count        (write_count),
    .frame_pos_next     (frame_pos_next),
    .contiguous         (contiguous),
    .timing_valid       (timing_valid),
    .fe_in_reset        (fe_in_reset),
    .search_active      (search_active),
    .write_limit        (write_limit),
    .search_start       (search_start),
    .search_abort       (search_abort),
    .list_swap          (list_swap),
    .first_symbol       (first_symbol),
    .window_low         (window_low),
    .code_ready         (code_ready),
    .batch_ready        (batch_ready),
    .batch_last         (batch_last),
    .energy_idle        (energy_idle),
    .estimator_idle     (estimator_idle),
    .read_en            (read_en),
    .read_index         (read_index),
    .line_shift         (line_shift),
    .line_load          (line_load),
    .chip_valid         (chip_valid),
    .chip_first         (chip_first),
    .chip_last          (chip_last),
    .chip_capture       (chip_capture),
    .replay_restart     (replay_restart),
    .replay_step        (replay_step),
    .segment_advance    (segment_advance),
    .done_segment       (done_segment),
    .done_base          (done_base),
    .done_last          (done_last),
    .select_start       (select_start),
    .solve_start        (solve_start),
    .select_done        (select_done),
    .solver_done        (solver_done),
    .records_done       (records_done)
  );

  srch_code_gen u_code_gen (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .code_number     (code_number),
    .setup_start     (search_start),
    .first_symbol    (first_symbol),
    .code_ready      (code_ready),
    .segment_advance (segment_advance),
    .replay_restart  (replay_restart),
    .replay_step     (replay_step),
    .chip_i          (chip_i),
    .chip_q          (chip_q)
  );

  srch_sample_buf u_sample_buf (
    .clk            (clk),
    .rst_n          (rst_n),
    .sb_write_en    (sb_write_en),
    .sb_write_index (sb_write_index),
    .sb_write_data  (sb_write_data),
    .read_en        (read_en),
    .read_index     (read_index),
    .pair_first     (pair_first),
    .pair_second    (pair_second),
    .search_active  (search_active),
    .window_low     (window_low)
  );

  srch_delay_line #(
    .LANES (LANES)
  ) u_delay_line (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .flush         (search_abort),
    .line_shift    (line_shift),
    .line_load     (line_load),
    .chip_valid    (chip_valid),
    .chip_first    (chip_first),
    .chip_last     (chip_last),
    .chip_capture  (chip_capture),
    .done_segment  (done_segment),
    .done_base     (done_base),
    .done_last     (done_last),
    .pair_first    (pair_first),
    .pair_second   (pair_second),
    .code_i        (chip_i),
    .code_q        (chip_q),
    .hold_sums     (hold_sums),
    .batch_ready   (batch_ready),
    .batch_segment (batch_segment),
    .batch_base    (batch_base),
    .batch_last    (batch_last)
  );

  // Code sequences from their recurrences
  bit x_sequence [CODE_PERIOD];
  bit y_sequence [CODE_PERIOD];
  bit frame_i [FRAME_CHIPS];
  bit frame_q [FRAME_CHIPS];

  task automatic make_sequences();
    for (int i = 0; i < 18; i++) begin
      x_sequence[i] = (i == 0);
      y_sequence[i] = 1'b1;
    end
    for (int i = 0; i + 18 < CODE_PERIOD; i++) begin
      x_sequence[i + 18] = x_sequence[i + 7] ^ x_sequence[i];
      y_sequence[i + 18] = y_sequence[i + 10] ^ y_sequence[i + 7] ^ y_sequence[i + 5] ^ y_sequence[i];
    end
  endtask

  task automatic make_frame(input int code);
    for (int i = 0; i < FRAME_CHIPS; i++) begin
      int shifted;
      shifted = (i + 131072) % CODE_PERIOD;
      frame_i[i] = x_sequence[(i + code) % CODE_PERIOD] ^ y_sequence[i];
      frame_q[i] = x_sequence[(shifted + code) % CODE_PERIOD] ^ y_sequence[shifted];
    end
  endtask

  int cycle = 0;

  // Sample stream, numbered from the first written sample
  logic [31:0] stream [STREAM_SIZE];
  int written = 0;
  int arrival_phase = 0;
  bit ignore_limit;
  bit stall_writer;
  logic writer_stalled;
  int stream_mode = 0;
  int path_delay = 0;
  int discards = 0;
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state = random_state * 1103515245 + 12345;
    return random_state >> 8;
  endfunction

  int unsigned delay_state = 32'h0bad_cafe;

  function automatic int unsigned next_delay(input int span);
    delay_state = delay_state * 1103515245 + 12345;
    return (delay_state >> 8) % span;
  endfunction

  function automatic logic [7:0] noise(input int span);
    return 8'(int'(next_random() % (2 * span + 1)) - span);
  endfunction

  // Stream mode 0: full-range noise; 1: one strong path in light noise
  function automatic logic [31:0] make_sample(input int position);
    logic [31:0] word;
    if (stream_mode == 0) begin
      word[31:16] = 16'(next_random());
      word[15:0] = 16'(next_random());
    end else begin
      int lag;
      int chip;
      int amplitude;
      lag = position - path_delay;
      if (lag < 0) begin
        lag += FRAME_SAMPLES;
      end
      chip = lag / 2;
      amplitude = (lag % 2 == 0) ? 90 : 30;
      for (int antenna = 0; antenna < 2; antenna++) begin
        int in_phase;
        int quadrature;
        in_phase = (frame_i[chip] ? -amplitude : amplitude) + int'($signed(noise(25)));
        quadrature = (frame_q[chip] ? -amplitude : amplitude) + int'($signed(noise(25)));
        if (antenna == 1) begin
          in_phase = -quadrature / 2;
          quadrature = in_phase / 2 + 40;
        end
        word[16 * antenna +: 8] = 8'(in_phase);
        word[16 * antenna + 8 +: 8] = 8'(quadrature);
      end
    end
    return word;
  endfunction

  int frame_requests = 0;
  int frame_applied = 0;
  int frame_request_value = 0;

  assign writer_stalled = stall_writer && search_active && (cycle - start_cycle > 3000);

  always_ff @(posedge clk) begin
    sb_write_en <= 1'b0;
    if (!rst_n) begin
      write_count <= 16'(FIRST_INDEX);
      frame_pos_next <= '0;
      contiguous <= '0;
    end else if (frame_requests != frame_applied) begin
      frame_applied <= frame_requests;
      frame_pos_next <= 17'(frame_request_value);
      contiguous <= '0;
    end else if (fe_in_reset) begin
      contiguous <= '0;
    end else if (!writer_stalled) begin
      if (arrival_phase + 100 >= 1017) begin
        arrival_phase <= arrival_phase + 100 - 1017;
        if (search_active && !ignore_limit && !($signed(write_count - write_limit) < 0)) begin
          discards <= discards + 1;
          contiguous <= '0;
        end else begin
          logic [31:0] word;
          word = make_sample(int'(frame_pos_next));
          stream[written] <= word;
          written <= written + 1;
          sb_write_en <= 1'b1;
          sb_write_index <= write_count;
          sb_write_data <= word;
          write_count <= write_count + 16'd1;
          if (contiguous != 11'd2047) begin
            contiguous <= contiguous + 11'd1;
          end
        end
        frame_pos_next <= (frame_pos_next == 17'(FRAME_SAMPLES - 1)) ? '0 : frame_pos_next + 17'd1;
      end else begin
        arrival_phase <= arrival_phase + 100;
      end
    end
  end

  // Window expected from the writer's state as the search starts
  int expected_t0 = 0;
  int expected_symbol = 0;
  int window_t0 = 0;
  int window_symbol = 0;
  int errors = 0;
  int batches_seen = 0;
  int searches_checked = 0;
  int start_cycle = 0;
  int setup_cycles = 0;
  int report_file;

  logic code_ready_before = 1'b0;

  always @(posedge clk) begin
    int position;
    cycle <= cycle + 1;
    code_ready_before <= code_ready;
    if (waiting) begin
      position = (int'(frame_pos_next) - 576 + FRAME_SAMPLES) % FRAME_SAMPLES;
      expected_t0 <= written - 576 - (position % 512);
      expected_symbol <= position / 512;
    end
    if (search_start) begin
      window_t0 <= expected_t0;
      window_symbol <= expected_symbol;
      batches_seen = 0;
      start_cycle <= cycle;
      $fdisplay(report_file, "search %0d %0d %0d", code_number, expected_symbol, expected_t0);
      if (first_symbol != 8'(expected_symbol) ||
          u_ctrl.window_start != 16'(FIRST_INDEX + expected_t0)) begin
        errors++;
        $error("window: t0 %0d K %0d, expected t0 %0d K %0d", u_ctrl.window_start, first_symbol,
               16'(FIRST_INDEX + expected_t0), expected_symbol);
      end
    end
    if (code_ready && !code_ready_before && busy) begin
      setup_cycles <= cycle - start_cycle;
    end
  end

  // Symbol sum from the definition
  function automatic void symbol_sum(input int segment, input int hypothesis, input int antenna,
                                     output int real_sum, output int imag_sum);
    real_sum = 0;
    imag_sum = 0;
    for (int c = 0; c < 256; c++) begin
      logic [31:0] word;
      int in_phase;
      int quadrature;
      int chip;
      int sign_i;
      int sign_q;
      word = stream[window_t0 + 512 * segment + hypothesis + 2 * c];
      in_phase = int'($signed(word[16 * antenna +: 8]));
      quadrature = int'($signed(word[16 * antenna + 8 +: 8]));
      chip = (256 * (window_symbol + segment) + c) % FRAME_CHIPS;
      sign_i = frame_i[chip] ? -1 : 1;
      sign_q = frame_q[chip] ? -1 : 1;
      real_sum += in_phase * sign_i + quadrature * sign_q;
      imag_sum += quadrature * sign_i - in_phase * sign_q;
    end
  endfunction

  // Check every lane of every batch
  int peak_sum = 0;
  int lanes_cycles = 0;

  always @(posedge clk) begin
    if (rst_n && batch_ready) begin
      int segment;
      int base;
      segment = batches_seen / BATCHES;
      base = (batches_seen % BATCHES) * LANES;
      if (int'(batch_segment) != segment || int'(batch_base) != base ||
          batch_last != (batches_seen == 4 * BATCHES - 1)) begin
        errors++;
        $error("batch %0d: segment %0d base %0d last %0d, expected %0d %0d %0d", batches_seen,
               batch_segment, batch_base, batch_last, segment, base, batches_seen == 4 * BATCHES - 1);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (base + lane < 512) begin
          for (int antenna = 0; antenna < 2; antenna++) begin
            int real_sum;
            int imag_sum;
            int got_real;
            int got_imag;
            symbol_sum(segment, base + lane, antenna, real_sum, imag_sum);
            got_real = int'($signed(hold_sums[lane][2 * antenna]));
            got_imag = int'($signed(hold_sums[lane][2 * antenna + 1]));
            $fdisplay(report_file, "sum %0d %0d %0d %0d %0d", segment, base + lane, antenna, got_real,
                      got_imag);
            if (got_real > peak_sum) peak_sum = got_real;
            if (got_real != real_sum || got_imag != imag_sum) begin
              errors++;
              if (errors < 10) begin
                $error("segment %0d hypothesis %0d antenna %0d: %0d %0d, expected %0d %0d", segment,
                       base + lane, antenna, got_real, got_imag, real_sum, imag_sum);
              end
            end
          end
        end
      end
      batches_seen++;
      if (batch_last) begin
        lanes_cycles = cycle - start_cycle + 1;
      end
    end
  end

  // Units after the lanes: busy for a while after each batch
  int energy_busy = 0;
  int estimator_busy = 0;

  always_ff @(posedge clk) begin
    if (batch_ready) begin
      energy_busy <= 40 + int'(next_delay(180));
      estimator_busy <= 10 + int'(next_delay(60));
    end else begin
      if (energy_busy != 0) energy_busy <= energy_busy - 1;
      if (estimator_busy != 0) estimator_busy <= estimator_busy - 1;
    end
  end

  assign energy_idle = (energy_busy == 0) && !batch_ready;
  assign estimator_idle = (estimator_busy == 0);

  // Selection, solver and records
  int select_timer = 0;
  int solver_timer = 0;
  int records_timer = 0;

  always_ff @(posedge clk) begin
    select_done <= 1'b0;
    solver_done <= 1'b0;
    records_done <= 1'b0;
    if (select_start) select_timer <= 1100;
    else if (select_timer > 1) select_timer <= select_timer - 1;
    else if (select_timer == 1) begin
      select_timer <= 0;
      select_done <= 1'b1;
    end
    if (solve_start) solver_timer <= 1550;
    else if (solver_timer > 1) solver_timer <= solver_timer - 1;
    else if (solver_timer == 1) begin
      solver_timer <= 0;
      solver_done <= 1'b1;
      records_timer <= 100;
    end
    if (records_timer > 1) records_timer <= records_timer - 1;
    else if (records_timer == 1) begin
      records_timer <= 0;
      records_done <= 1'b1;
    end
  end

  // Counts of job pulses
  int dones = 0;
  int aborts = 0;
  int drops = 0;
  int worst_search = 0;

  always_ff @(posedge clk) begin
    if (done_pulse) dones <= dones + 1;
    if (aborted_pulse) aborts <= aborts + 1;
    if (dropped_pulse) drops <= drops + 1;
    if (search_cycles_load && int'(search_cycles) > worst_search) worst_search <= int'(search_cycles);
  end

  task automatic pulse_trigger();
    @(negedge clk);
    trigger = 1'b1;
    @(negedge clk);
    trigger = 1'b0;
  endtask

  // Sets the frame position of the next sample, as a FRAME_POS write does
  task automatic set_frame_position(input int position);
    frame_request_value = position;
    frame_requests++;
    @(negedge clk);
    timing_valid = 1'b1;
  endtask

  task automatic wait_idle(input int limit, input string label);
    int waited;
    waited = 0;
    while (busy) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        $fatal(1, "%s: job did not finish", label);
      end
    end
  endtask

  // One search: code, frame position of the next sample, samples before the trigger
  task automatic run_search(input int code, input int position, input int extra, input int mode,
                            input bit odd_start, input string label);
    int dones_before;
    int batches_needed;
    string parity;
    dones_before = dones;
    code_number = 13'(code);
    make_frame(code);
    stream_mode = mode;
    path_delay = 137 + 40 * searches_checked;

    // t0 has the parity of the written count less the frame position
    @(negedge clk);
    if (((written - position) % 2 != 0) != odd_start) begin
      position = (position + 1) % FRAME_SAMPLES;
    end
    set_frame_position(position);
    while (contiguous < 11'(extra)) @(negedge clk);
    pulse_trigger();
    @(negedge clk);
    if (!busy) begin
      errors++;
      $error("%s: trigger not accepted", label);
    end

    // A second trigger while the job runs is dropped
    repeat (200) @(negedge clk);
    pulse_trigger();
    wait_idle(200000, label);
    @(negedge clk);
    batches_needed = 4 * BATCHES;
    if (dones != dones_before + 1 || batches_seen != batches_needed) begin
      errors++;
      $error("%s: %0d done pulses and %0d batches, expected 1 and %0d", label, dones - dones_before,
             batches_seen, batches_needed);
    end
    parity = (window_t0 % 2 != 0) ? "odd" : "even";
    $display("search: %s n=%0d K=%0d t0=%0d (%s) set-up %0d, last batch at %0d, search_cycles %0d",
             label, code, window_symbol, window_t0, parity, setup_cycles, lanes_cycles, search_cycles);
    if (lanes_cycles > IDEAL_CYCLES + setup_cycles + LATENCY_LIMIT || setup_cycles > SETUP_LIMIT) begin
      errors++;
      $error("%s: last batch at %0d cycles with set-up %0d, more than %0d + set-up + %0d", label,
             lanes_cycles, setup_cycles, IDEAL_CYCLES, LATENCY_LIMIT);
    end
    searches_checked++;
  endtask

  string report_name;

  initial begin
    if (!$value$plusargs("report=%s", report_name)) begin
      report_name = "search_sums.txt";
    end
    report_file = $fopen(report_name, "w");
    if (report_file == 0) begin
      $fatal(1, "cannot write %s", report_name);
    end
    ignore_limit = $test$plusargs("ignore_limit");
    stall_writer = $test$plusargs("stall_writer");
    make_sequences();
    $display("search: %0d lanes, %0d batches a segment, ideal %0d cycles", LANES, BATCHES, IDEAL_CYCLES);

    enable = 1'b1;
    trigger = 1'b0;
    timing_valid = 1'b0;
    fe_in_reset = 1'b0;
    code_number = '0;
    // Reset before the first clock edge, with a falling edge that also
    // reaches the flops behind clock gates
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // A trigger without timing is dropped
    pulse_trigger();
    @(negedge clk);
    if (busy || drops != 1) begin
      errors++;
      $error("trigger without timing: busy %0d, drops %0d", busy, drops);
    end

    // Searches: waiting for samples, the frame wrap, odd window starts
    run_search(0, 0, 0, 1, 1'b0, "first");
    run_search(8191, 148 * 512 - 600, 1500, 0, 1'b1, "wrap after segment 1");
    run_search(4660, 149 * 512 - 301, 1100, 1, 1'b1, "wrap after segment 0");
    run_search(1234, 76798, 2047, 1, 1'b0, "frame end");

    // Front-end reset during a search
    set_frame_position(1000);
    while (contiguous < 11'd1200) @(negedge clk);
    pulse_trigger();
    repeat (15000) @(negedge clk);
    fe_in_reset = 1'b1;
    @(negedge clk);
    fe_in_reset = 1'b0;
    timing_valid = 1'b0;
    repeat (3) @(negedge clk);
    if (busy || aborts != 1) begin
      errors++;
      $error("front-end reset: busy %0d, aborts %0d", busy, aborts);
    end
    repeat (600) @(negedge clk);
    if (batches_seen > 4 * BATCHES) begin
      errors++;
      $error("front-end reset: batches after the abort");
    end
    run_search(77, 5 * 512 + 11, 1300, 0, 1'b1, "after the abort");

    for (int i = 0; i < written; i++) begin
      $fdisplay(report_file, "sample %0d %08x", i, stream[i]);
    end
    $fclose(report_file);
    $display("search: worst search_cycles %0d, ideal %0d, discards %0d, drops %0d, largest real sum %0d",
             worst_search, IDEAL_CYCLES, discards, drops, peak_sum);
    if (drops != 1 + searches_checked) begin
      errors++;
      $error("drops %0d, expected %0d", drops, 1 + searches_checked);
    end
    if (errors != 0) begin
      $fatal(1, "search: %0d errors", errors);
    end
    $display("search: %0d searches passed at %0d lanes", searches_checked, LANES);
    $finish;
  end

endmodule
