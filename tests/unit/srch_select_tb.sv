// Candidate selection unit testbench

`timescale 1ns / 1ps

module srch_select_tb;

  import srch_pkg::*;

  localparam int MAX_WORDS = 1 << 16;
  localparam int CASE_WORDS = HYPOTHESES + 1 + PATHS;
  localparam int SELECT_LIMIT = 1200;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic lists_clear = 1'b0;
  logic list_swap = 1'b0;
  logic select_start = 1'b0;
  logic select_done;
  logic profile_read;
  logic [8:0] profile_addr;
  logic profile_valid;
  logic [31:0] profile_data;
  logic energy_idle;
  logic ep_win_ack;
  logic [31:0] ep_win_data;
  logic [5:0] est_list_index = '0;
  logic [8:0] est_list_delay;
  logic [5:0] rank_list_index = '0;
  logic [8:0] rank_list_delay;
  logic [5:0] win_list_index = '0;
  logic [8:0] win_list_delay;
  logic [6:0] active_count;

  logic [31:0] vectors [MAX_WORDS];
  int passed;
  int failed;
  int select_cycles_max;

  always #6.4 clk = ~clk;

  srch_energy u_energy (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .energy_shift  (5'd16),
    .search_abort  (1'b0),
    .batch_ready   (1'b0),
    .batch_segment (2'd0),
    .batch_base    (9'd0),
    .hold_sums     ('0),
    .energy_idle   (energy_idle),
    .profile_read  (profile_read),
    .profile_addr  (profile_addr),
    .profile_valid (profile_valid),
    .profile_data  (profile_data),
    .win_req       (1'b0),
    .win_sel       (2'd0),
    .win_addr      (9'd0),
    .ep_win_ack    (ep_win_ack),
    .ep_win_data   (ep_win_data)
  );

  srch_select u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .lists_clear     (lists_clear),
    .list_swap       (list_swap),
    .select_start    (select_start),
    .select_done     (select_done),
    .profile_read    (profile_read),
    .profile_addr    (profile_addr),
    .profile_valid   (profile_valid),
    .profile_data    (profile_data),
    .est_list_index  (est_list_index),
    .est_list_delay  (est_list_delay),
    .rank_list_index (rank_list_index),
    .rank_list_delay (rank_list_delay),
    .win_list_index  (win_list_index),
    .win_list_delay  (win_list_delay),
    .active_count    (active_count)
  );

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", message);
    end
  endtask

  task automatic pulse(ref logic signal);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  function automatic int case_base(input int index);
    return 1 + index * CASE_WORDS;
  endfunction

  // Write a case's profile straight into the macro model
  task automatic load_profile(input int index);
    for (int hypothesis = 0; hypothesis < HYPOTHESES; hypothesis++) begin
      u_energy.u_ep.u_macro.mem[hypothesis] = vectors[case_base(index) + hypothesis];
    end
  endtask

  // Run one selection and return its cycle count
  task automatic run_select(input string name);
    int cycles;
    pulse(select_start);
    cycles = 1;
    while (!select_done && cycles < SELECT_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    check(select_done, $sformatf("%s: select_done within %0d cycles", name, SELECT_LIMIT));
    if (cycles > select_cycles_max) begin
      select_cycles_max = cycles;
    end
    @(negedge clk);
    check(!select_done, $sformatf("%s: select_done is a single pulse", name));
  endtask

  // Read the active list through all three ports and compare it with a case
  task automatic check_active(input int index, input string name);
    int expected_count;
    int mismatches;
    logic [8:0] expected [3];
    expected_count = index < 0 ? 0 : vectors[case_base(index) + HYPOTHESES];
    check(active_count == 7'(expected_count),
          $sformatf("%s: active_count %0d, expected %0d", name, active_count, expected_count));
    mismatches = 0;
    for (int entry = 0; entry < PATHS; entry++) begin
      est_list_index = 6'(entry);
      rank_list_index = 6'(entry + 21);
      win_list_index = 6'(entry + 42);
      #1;
      for (int port = 0; port < 3; port++) begin
        int position;
        position = (entry + 21 * port) % PATHS;
        expected[port] = index < 0 ? 9'd0
                       : 9'(vectors[case_base(index) + HYPOTHESES + 1 + position]);
      end
      if (est_list_delay !== expected[0] || rank_list_delay !== expected[1]
          || win_list_delay !== expected[2]) begin
        mismatches++;
        if (mismatches <= 5) begin
          $display("  entry %0d: ports read %0d %0d %0d, expected %0d %0d %0d", entry,
                   est_list_delay, rank_list_delay, win_list_delay,
                   expected[0], expected[1], expected[2]);
        end
      end
    end
    check(mismatches == 0, $sformatf("%s: %0d list entries differ from the model", name, mismatches));
    @(negedge clk);
  endtask

  initial begin
    string vector_file;
    int cases;
    int active_case;

    passed = 0;
    failed = 0;
    select_cycles_max = 0;
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "no vector file given (+vectors=FILE)");
    end
    for (int word = 0; word < MAX_WORDS; word++) begin
      vectors[word] = 32'hxxxx_xxxx;
    end
    $readmemh(vector_file, vectors);
    cases = vectors[0];
    if (cases < 4 || 1 + cases * CASE_WORDS > MAX_WORDS) begin
      $fatal(1, "vector file %s holds %0d cases", vector_file, cases);
    end
    if ($test$plusargs("break")) begin
      vectors[case_base(2) + HYPOTHESES + 1] = vectors[case_base(2) + HYPOTHESES + 1] + 1;
    end
    $display("select bench: %0d cases from %s", cases, vector_file);

    // Give the reset a falling edge, so that flops behind clock gates see it
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    check_active(-1, "after reset");

    // A swap with no list ready keeps the empty list
    pulse(list_swap);
    repeat (70) @(negedge clk);
    check_active(-1, "swap with nothing ready");

    // Every case: the new list stays inactive until the swap
    active_case = -1;
    for (int index = 0; index < cases; index++) begin
      string name;
      name = $sformatf("case %0d", index);
      load_profile(index);
      run_select(name);
      $display("%s: %0d candidates", name, vectors[case_base(index) + HYPOTHESES]);
      check_active(active_case, {name, " before the swap"});
      // Hold the indices across the swap, so that the ports must follow the list alone
      est_list_index = 6'd0;
      rank_list_index = 6'd1;
      win_list_index = 6'd63;
      pulse(list_swap);
      active_case = index;
      check(est_list_delay === 9'(vectors[case_base(index) + HYPOTHESES + 1])
            && rank_list_delay === 9'(vectors[case_base(index) + HYPOTHESES + 2])
            && win_list_delay === 9'(vectors[case_base(index) + HYPOTHESES + 64]),
            {name, ": ports follow the swap"});
      check_active(active_case, name);
      // Clear the sorting register before the next selection
      repeat (70) @(negedge clk);
    end

    // An aborted search starts no selection, so the next swap keeps the list
    $display("swap without a new list");
    pulse(list_swap);
    repeat (70) @(negedge clk);
    check_active(active_case, "second swap");

    // Enabling empties both lists
    $display("lists_clear with a list ready");
    load_profile(2);
    run_select("ready before clear");
    pulse(lists_clear);
    check_active(-1, "after lists_clear");
    repeat (70) @(negedge clk);
    pulse(list_swap);
    repeat (70) @(negedge clk);
    check_active(-1, "swap after lists_clear");

    // Selection after a clear fills the list again
    load_profile(3);
    run_select("after clear");
    pulse(list_swap);
    check_active(3, "list after clear");

    $display("FIGURE select_cycles %0d", select_cycles_max);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "select bench failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #50ms;
    $fatal(1, "select bench timed out");
  end

endmodule
