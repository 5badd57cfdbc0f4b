// Solver unit testbench

`timescale 1ns / 1ps

module srch_solver_tb;
  import srch_pkg::*;

  localparam int WORDS_PER_VECTOR = 15;
  localparam int MAX_VECTORS = 2048;
  localparam logic [31:0] EMPTY = 32'hdeadbeef;

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              solve_start = 1'b0;
  logic [6:0]        active_count = '0;
  logic [31:0]       diag_load = '0;
  logic              solver_done;
  logic              solver_read;
  logic [3:0][7:0]   solver_address;
  logic [3:0][31:0]  ps_read_data;
  logic              result_valid;
  logic [5:0]        result_path;
  logic [15:0]       result_sinr;
  logic [5:0]        result_weight_exp;
  logic [3:0][11:0]  result_weights;

  logic [31:0]       vectors [WORDS_PER_VECTOR * MAX_VECTORS];
  logic [31:0]       loads [PATHS];
  logic [3:0][7:0]   address_at_macro;
  logic              read_at_macro;
  logic              data_due;
  logic              estimator_idle;
  logic [5:0]        est_list_index;
  logic              ps_win_ack;
  logic [31:0]       ps_win_data;
  int                cycle = 0;
  int                first_read_cycle [PATHS];
  int                vector_count = 0;
  int                batch_base = 0;
  int                results = 0;
  int                passed = 0;
  int                failed = 0;
  int                done_count = 0;
  int                latency_max = 0;
  int                latency_min = 1000;
  string             vector_file;

  always #6.4 clk = ~clk;

  srch_solver dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .solve_start       (solve_start),
    .active_count      (active_count),
    .diag_load         (diag_load),
    .solver_done       (solver_done),
    .solver_read       (solver_read),
    .solver_address    (solver_address),
    .ps_read_data      (ps_read_data),
    .result_valid      (result_valid),
    .result_path       (result_path),
    .result_sinr       (result_sinr),
    .result_weight_exp (result_weight_exp),
    .result_weights    (result_weights)
  );

  // Path store, read through the estimator
  srch_estimator estimator (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .search_start   (1'b0),
    .search_abort   (1'b0),
    .est_shift      (2'd0),
    .estimator_idle (estimator_idle),
    .active_count   (active_count),
    .est_list_index (est_list_index),
    .est_list_delay ('0),
    .batch_ready    (1'b0),
    .batch_segment  (2'd0),
    .batch_base     ('0),
    .batch_last     (1'b0),
    .hold_sums      ('0),
    .solver_read    (solver_read),
    .solver_address (solver_address),
    .ps_read_data   (ps_read_data),
    .win_req        (1'b0),
    .win_sel        (2'd0),
    .win_addr       ('0),
    .ps_win_ack     (ps_win_ack),
    .ps_win_data    (ps_win_data)
  );

  // First read of each path at the macro pins, and its load value
  always @(posedge clk) begin
    cycle <= cycle + 1;
    address_at_macro <= solver_address;
    read_at_macro <= solver_read;
    data_due <= read_at_macro;
    if (solver_read) begin
      diag_load <= loads[solver_address[0][7:2]];
    end
    if (read_at_macro && !data_due) begin
      first_read_cycle[address_at_macro[0][7:2]] <= cycle;
    end
  end

  // Compare every result with its vector
  always @(posedge clk) begin
    if (result_valid) begin
      automatic int index = batch_base + int'(result_path);
      automatic int base = index * WORDS_PER_VECTOR;
      automatic int latency = cycle - first_read_cycle[result_path];
      automatic logic ok;
      ok = (result_sinr == vectors[base + 9][15:0])
        && (result_weight_exp == vectors[base + 10][5:0])
        && (result_weights[0] == vectors[base + 11][11:0])
        && (result_weights[1] == vectors[base + 12][11:0])
        && (result_weights[2] == vectors[base + 13][11:0])
        && (result_weights[3] == vectors[base + 14][11:0]);
      if (latency > latency_max) latency_max = latency;
      if (latency < latency_min) latency_min = latency;
      results++;
      if (ok) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $display("vector %0d: sinr %h exp %0d weights %h %h %h %h, expected %h %0d %h %h %h %h",
                   index, result_sinr, $signed(result_weight_exp),
                   result_weights[0], result_weights[1], result_weights[2], result_weights[3],
                   vectors[base + 9][15:0], $signed(vectors[base + 10]),
                   vectors[base + 11][11:0], vectors[base + 12][11:0],
                   vectors[base + 13][11:0], vectors[base + 14][11:0]);
        end
      end
    end
    if (solver_done) begin
      done_count++;
    end
  end

  // Run one solve and wait for its end
  task automatic run_list(input int count);
    @(negedge clk);
    active_count = 7'(count);
    solve_start = 1'b1;
    @(negedge clk);
    solve_start = 1'b0;
    while (!solver_done) begin
      @(negedge clk);
    end
    repeat (3) @(negedge clk);
  endtask

  initial begin
    int batch_size;
    int done_before;

    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/solver_vectors.hex";
    end
    for (int i = 0; i < WORDS_PER_VECTOR * MAX_VECTORS; i++) begin
      vectors[i] = EMPTY;
    end
    $readmemh(vector_file, vectors);
    if ($test$plusargs("corrupt")) begin
      vectors[WORDS_PER_VECTOR * 20 + 12] ^= 32'h1;
    end
    while (vector_count < MAX_VECTORS && vectors[vector_count * WORDS_PER_VECTOR + 9] !== EMPTY) begin
      vector_count++;
    end
    $display("solver: %0d vectors from %s", vector_count, vector_file);
    if (vector_count == 0) begin
      $fatal(1, "solver: no vectors read");
    end

    // Assert the reset with a falling edge, since a gated flop sees no clock before it
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Check an empty list ends at once
    done_before = done_count;
    run_list(0);
    if (done_count != done_before + 1 || results != 0) begin
      $fatal(1, "solver: an empty list gave %0d results", results);
    end

    // Solve the vectors in lists of up to 64 paths
    while (batch_base < vector_count) begin
      batch_size = (vector_count - batch_base < PATHS) ? vector_count - batch_base : PATHS;
      // Load the macros directly, as a finished search would leave them
      for (int p = 0; p < batch_size; p++) begin
        for (int k = 0; k < 4; k++) begin
          estimator.u_ps0.u_macro.mem[4 * p + k] = vectors[(batch_base + p) * WORDS_PER_VECTOR + k];
          estimator.u_ps1.u_macro.mem[4 * p + k] = vectors[(batch_base + p) * WORDS_PER_VECTOR + 4 + k];
        end
        loads[p] = vectors[(batch_base + p) * WORDS_PER_VECTOR + 8];
      end
      done_before = done_count;
      run_list(batch_size);
      $display("solver: paths %0d to %0d solved, %0d failed so far", batch_base,
               batch_base + batch_size - 1, failed);
      if (done_count != done_before + 1) begin
        failed++;
        $display("solver: expected one done pulse for the list");
      end
      batch_base += batch_size;
    end

    $display("solver: cycles from first read to result %0d to %0d", latency_min, latency_max);
    if (results != vector_count) begin
      failed++;
      $display("solver: %0d results for %0d vectors", results, vector_count);
    end
    if (latency_max > 24) begin
      failed++;
      $display("solver: latency above 24 cycles");
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "solver: failures");
    end
    $finish;
  end

endmodule
