// Ranker unit testbench

`timescale 1ns / 1ps

module srch_ranker_tb;
  import srch_pkg::*;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b1;
  logic                    solve_start = 1'b0;
  logic                    result_valid = 1'b0;
  logic [5:0]              result_path = '0;
  logic [15:0]             result_sinr = '0;
  logic [5:0]              result_weight_exp = '0;
  logic [3:0][11:0]        result_weights = '0;
  logic                    solver_done = 1'b0;
  logic [5:0]              rank_list_index;
  logic [8:0]              rank_list_delay;
  logic                    fgr_valid;
  logic [RECORD_WIDTH-1:0] fgr_data;
  logic                    fgr_ready = 1'b0;
  logic                    records_done;

  logic [15:0]             sinr [PATHS];
  logic [RECORD_WIDTH-1:0] expected [FINGERS];
  logic [RECORD_WIDTH-1:0] held;
  logic                    held_valid;
  int                      passed = 0;
  int                      failed = 0;

  always #6.4 clk = ~clk;

  srch_ranker dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .solve_start       (solve_start),
    .result_valid      (result_valid),
    .result_path       (result_path),
    .result_sinr       (result_sinr),
    .result_weight_exp (result_weight_exp),
    .result_weights    (result_weights),
    .solver_done       (solver_done),
    .rank_list_index   (rank_list_index),
    .rank_list_delay   (rank_list_delay),
    .fgr_valid         (fgr_valid),
    .fgr_data          (fgr_data),
    .fgr_ready         (fgr_ready),
    .records_done      (records_done)
  );

  // Delays and weights follow from the path index
  function automatic logic [8:0] delay_of(input int path);
    return 9'((7 * path + 3) % HYPOTHESES);
  endfunction

  function automatic logic [53:0] payload_of(input int path);
    return {6'(path - 20), 12'(path * 3), 12'(-path), 12'(path ^ 12'h5a5), 12'(path << 4)};
  endfunction

  // Record order: antenna 0 real part in the highest weight field
  function automatic logic [53:0] record_payload_of(input int path);
    logic [53:0] payload;
    payload = payload_of(path);
    return {payload[53:48], payload[11:0], payload[23:12], payload[35:24], payload[47:36]};
  endfunction

  assign rank_list_delay = delay_of(int'(rank_list_index));

  task automatic check(input string what, input logic ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("ranker: %s failed", what);
    end
  endtask

  // One list of results, then its records under a random ready
  task automatic run_list(input int count, input int spread);
    int order [PATHS];
    int due;
    int received;
    int waited;

    for (int p = 0; p < count; p++) begin
      sinr[p] = 16'($urandom_range(0, spread));
      order[p] = p;
    end

    // Expected order: larger field first, then smaller path
    for (int i = 0; i < count; i++) begin
      for (int j = i + 1; j < count; j++) begin
        if (sinr[order[j]] > sinr[order[i]]) begin
          int swap = order[i];
          order[i] = order[j];
          order[j] = swap;
        end else if (sinr[order[j]] == sinr[order[i]] && order[j] < order[i]) begin
          int swap = order[i];
          order[i] = order[j];
          order[j] = swap;
        end
      end
    end
    due = (count < FINGERS) ? count : FINGERS;
    if ($test$plusargs("corrupt") && due > 0) begin
      order[due - 1] = (order[due - 1] + 1) % count;
    end
    for (int i = 0; i < due; i++) begin
      expected[i] = {(i == due - 1), delay_of(order[i]), sinr[order[i]], record_payload_of(order[i])};
    end

    @(negedge clk);
    solve_start = 1'b1;
    @(negedge clk);
    solve_start = 1'b0;
    for (int p = 0; p < count; p++) begin
      repeat (3) @(negedge clk);
      result_valid = 1'b1;
      result_path = 6'(p);
      result_sinr = sinr[p];
      {result_weight_exp, result_weights} = payload_of(p);
      @(negedge clk);
      result_valid = 1'b0;
    end
    repeat (2) @(negedge clk);
    solver_done = 1'b1;
    @(negedge clk);
    solver_done = 1'b0;

    received = 0;
    waited = 0;
    held_valid = 1'b0;
    while (!records_done && waited < 1000) begin
      @(negedge clk);
      waited++;
      if (held_valid) begin
        check("valid and data held until accepted", fgr_valid && fgr_data === held);
      end
      fgr_ready = ($urandom_range(0, 2) != 0);
      held_valid = fgr_valid && !fgr_ready;
      held = fgr_data;
      if (fgr_valid && fgr_ready) begin
        if (received < due) begin
          check($sformatf("record %0d of %0d", received, count), fgr_data === expected[received]);
        end
        received++;
      end
    end
    fgr_ready = 1'b0;
    check($sformatf("%0d records for %0d paths", received, count), received == due && records_done);
    @(negedge clk);
    check("no record after the last", !fgr_valid);
    $display("ranker: %0d paths, %0d records, %0d failed so far", count, received, failed);
  endtask

  initial begin
    // Assert the reset with a falling edge, since a gated flop sees no clock before it
    #1 rst_n = 1'b0;
    @(negedge clk);
    check("valid low in reset", fgr_valid === 1'b0);
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    run_list(0, 100);
    run_list(1, 100);
    run_list(5, 3);
    run_list(12, 65535);
    run_list(40, 10);
    run_list(64, 65535);
    run_list(64, 2);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "ranker: failures");
    end
    $finish;
  end

endmodule
