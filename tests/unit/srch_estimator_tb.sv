// Estimator unit testbench

`timescale 1ns / 1ps

module srch_estimator_tb;
  import srch_pkg::*;

  localparam int Y_LIMIT = 16383;

  logic                                 clk = 1'b0;
  logic                                 rst_n = 1'b1;
  logic                                 search_start = 1'b0;
  logic                                 search_abort = 1'b0;
  logic [1:0]                           est_shift = '0;
  logic                                 estimator_idle;
  logic [6:0]                           active_count = '0;
  logic [5:0]                           est_list_index;
  logic [8:0]                           est_list_delay;
  logic                                 batch_ready = 1'b0;
  logic [1:0]                           batch_segment = '0;
  logic [8:0]                           batch_base = '0;
  logic                                 batch_last = 1'b0;
  logic [LANES-1:0][3:0][SYMBOL_WIDTH-1:0] hold_sums = '0;
  logic                                 solver_read = 1'b0;
  logic [3:0][7:0]                      solver_address = '0;
  logic [3:0][31:0]                     ps_read_data;
  logic                                 win_req = 1'b0;
  logic [1:0]                           win_sel = '0;
  logic [8:0]                           win_addr = '0;
  logic                                 ps_win_ack;
  logic [31:0]                          ps_win_data;

  logic [8:0]                           delays [PATHS];
  logic [31:0]                          expected_ps0 [256];
  logic [31:0]                          expected_ps1 [256];
  int                                   passed = 0;
  int                                   failed = 0;
  int                                   longest_batch = 0;

  always #6.4 clk = ~clk;

  srch_estimator dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .search_start   (search_start),
    .search_abort   (search_abort),
    .est_shift      (est_shift),
    .estimator_idle (estimator_idle),
    .active_count   (active_count),
    .est_list_index (est_list_index),
    .est_list_delay (est_list_delay),
    .batch_ready    (batch_ready),
    .batch_segment  (batch_segment),
    .batch_base     (batch_base),
    .batch_last     (batch_last),
    .hold_sums      (hold_sums),
    .solver_read    (solver_read),
    .solver_address (solver_address),
    .ps_read_data   (ps_read_data),
    .win_req        (win_req),
    .win_sel        (win_sel),
    .win_addr       (win_addr),
    .ps_win_ack     (ps_win_ack),
    .ps_win_data    (ps_win_data)
  );

  assign est_list_delay = (7'(est_list_index) < active_count) ? delays[est_list_index] : '0;

  function automatic int scale(input logic [SYMBOL_WIDTH-1:0] sum, input int shift);
    int value;
    value = int'(signed'(sum)) >>> shift;
    if (value > Y_LIMIT) value = Y_LIMIT;
    if (value < -Y_LIMIT) value = -Y_LIMIT;
    return value;
  endfunction

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) begin
        $display("%s: got %h, expected %h", what, got, want);
      end
    end
  endtask

  task automatic pulse(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  // Sorted delays with no two adjacent
  task automatic make_list(input int count, input int spacing);
    int delay;
    delay = $urandom_range(0, 3);
    for (int p = 0; p < count; p++) begin
      delays[p] = 9'(delay);
      delay += spacing + ((spacing > 2) ? $urandom_range(0, 3) : 0);
    end
    active_count = 7'(count);
  endtask

  // Send one batch and add its expected contribution
  task automatic send_batch(input int segment, input int base);
    int cycles;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < 4; k++) begin
        case ($urandom_range(0, 3))
          0: hold_sums[lane][k] = SYMBOL_WIDTH'($urandom);
          1: hold_sums[lane][k] = SYMBOL_WIDTH'($urandom_range(0, 2000) - 1000);
          2: hold_sums[lane][k] = $urandom_range(0, 1) ? 18'h1ffff : 18'h20000;
          default: hold_sums[lane][k] = SYMBOL_WIDTH'($urandom_range(0, 131071) - 65536);
        endcase
      end
    end
    for (int p = 0; p < int'(active_count); p++) begin
      if (delays[p] >= base && delays[p] < base + LANES) begin
        int y [4];
        for (int k = 0; k < 4; k++) begin
          y[k] = scale(hold_sums[delays[p] - base][k], int'(est_shift));
        end
        if (segment == 0) begin
          for (int k = 0; k < 4; k++) begin
            expected_ps0[4 * p + k] = '0;
            expected_ps1[4 * p + k] = '0;
          end
        end
        for (int k = 0; k < 4; k++) begin
          expected_ps0[4 * p + k] += 32'(y[k]);
        end
        expected_ps1[4 * p + 0] += 32'(y[0] * y[0] + y[1] * y[1]);
        expected_ps1[4 * p + 1] += 32'(y[2] * y[2] + y[3] * y[3]);
        expected_ps1[4 * p + 2] += 32'(y[0] * y[2] + y[1] * y[3]);
        expected_ps1[4 * p + 3] += 32'(y[1] * y[2] - y[0] * y[3]);
      end
    end
    @(negedge clk);
    batch_segment = 2'(segment);
    batch_base = 9'(base);
    batch_last = (segment == SEGMENTS - 1 && base + LANES >= HYPOTHESES);
    batch_ready = 1'b1;
    @(negedge clk);
    batch_ready = 1'b0;
    cycles = 1;
    while (!estimator_idle) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles > longest_batch) begin
      longest_batch = cycles;
    end
    repeat (256 - cycles) @(negedge clk);
  endtask

  task automatic run_search();
    pulse(search_start);
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      for (int batch = 0; batch < BATCHES; batch++) begin
        send_batch(segment, batch * LANES);
      end
    end
  endtask

  // Read every word of the listed paths through the register window
  task automatic check_windows(input string name);
    for (int w = 0; w < 4 * int'(active_count); w++) begin
      for (int sel = 1; sel <= 2; sel++) begin
        @(negedge clk);
        win_req = 1'b1;
        win_sel = 2'(sel);
        win_addr = 9'(w);
        @(negedge clk);
        win_req = 1'b0;
        while (!ps_win_ack) begin
          @(negedge clk);
        end
        check($sformatf("%s PS%0d word %0d", name, sel - 1, w), ps_win_data,
              (sel == 1) ? expected_ps0[w] : expected_ps1[w]);
      end
    end
    $display("estimator: %s, %0d paths checked, longest batch %0d cycles, %0d failed so far",
             name, active_count, longest_batch, failed);
  endtask

  initial begin
    // Assert the reset with a falling edge, since a gated flop sees no clock before it
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Spread list, shift 0
    est_shift = 2'd0;
    make_list(40, 9);
    run_search();
    if ($test$plusargs("corrupt")) begin
      expected_ps1[4 * 17 + 3] ^= 32'h1;
    end
    check_windows("spread list, shift 0");

    // Densest list, every other hypothesis, shift 3
    est_shift = 2'd3;
    make_list(PATHS, 2);
    run_search();
    check_windows("densest list, shift 3");

    // Abort in mid-batch, then a full search with shift 1
    est_shift = 2'd1;
    make_list(PATHS, 3);
    pulse(search_start);
    @(negedge clk);
    batch_segment = 2'd0;
    batch_base = '0;
    batch_ready = 1'b1;
    @(negedge clk);
    batch_ready = 1'b0;
    repeat (20) @(negedge clk);
    pulse(search_abort);
    if (!estimator_idle) begin
      failed++;
      $display("estimator: not idle after the abort");
    end else begin
      passed++;
    end
    run_search();
    check_windows("after an abort, shift 1");

    // Empty list leaves the estimator idle
    active_count = '0;
    pulse(search_start);
    send_batch(0, 0);
    if (longest_batch > 256) begin
      failed++;
      $display("estimator: a batch took %0d cycles", longest_batch);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "estimator: failures");
    end
    $finish;
  end

endmodule
