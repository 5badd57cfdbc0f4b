// Sample writer testbench

`timescale 1ns / 1ps

module srch_sample_writer_tb;

  localparam int FRAME_SAMPLES = srch_pkg::FRAME_SAMPLES;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic fe_in_reset = 1'b0;
  logic sample_valid = 1'b0;
  logic [31:0] sample_data = '0;
  logic frame_pos_write = 1'b0;
  logic [16:0] frame_pos_value = '0;
  logic search_active = 1'b0;
  logic [15:0] write_limit = '0;

  logic [15:0] write_count;
  logic [16:0] frame_pos_next;
  logic [10:0] contiguous;
  logic timing_valid;
  logic discard_pulse;
  logic sb_write_en;
  logic [15:0] sb_write_index;
  logic [31:0] sb_write_data;

  always #6.4 clk = ~clk;

  srch_sample_writer dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .sample_valid    (sample_valid),
    .sample_data     (sample_data),
    .fe_in_reset     (fe_in_reset),
    .frame_pos_write (frame_pos_write),
    .frame_pos_value (frame_pos_value),
    .search_active   (search_active),
    .write_limit     (write_limit),
    .write_count     (write_count),
    .frame_pos_next  (frame_pos_next),
    .contiguous      (contiguous),
    .timing_valid    (timing_valid),
    .discard_pulse   (discard_pulse),
    .sb_write_en     (sb_write_en),
    .sb_write_index  (sb_write_index),
    .sb_write_data   (sb_write_data)
  );

  // Expected state, kept from the rules of the interface page
  int errors = 0;
  int seed;
  int expected_count = 0;
  int expected_pos = 0;
  int expected_contiguous = 0;
  bit expected_timing = 1'b0;
  bit previous_in_reset = 1'b0;
  int discards = 0;
  int writes = 0;
  bit expect_write = 1'b0;
  bit expect_discard = 1'b0;
  logic [31:0] expected_data;
  int expected_index;

  task automatic check(input string what, input int actual, input int expected);
    if (actual != expected) begin
      $display("writer: ERROR %s is %0d, expected %0d (time %0t)", what, actual, expected, $time);
      errors++;
    end
  endtask

  // Compare the outputs after every edge
  always @(posedge clk) begin
    #1;
    if (rst_n) begin
      check("write_count", write_count, expected_count % 65536);
      check("frame_pos_next", frame_pos_next, expected_pos);
      check("contiguous", contiguous, expected_contiguous);
      check("timing_valid", timing_valid, expected_timing);
      check("sb_write_en", sb_write_en, expect_write);
      check("discard_pulse", discard_pulse, expect_discard);
      if (expect_write) begin
        check("sb_write_index", sb_write_index, expected_index);
        check("sb_write_data", sb_write_data, expected_data);
      end
    end
  end

  // Model the rules at every edge, from the inputs held since the falling edge
  always @(posedge clk) begin
    bit paused;
    paused = search_active && !(16'(expected_count - write_limit) >= 16'h8000);
    expect_write = sample_valid && !paused;
    expect_discard = sample_valid && paused;
    if (expect_write) begin
      expected_index = expected_count % 65536;
      expected_data = sample_data;
      expected_count++;
      writes++;
    end
    if (expect_discard) discards++;
    if (frame_pos_write) expected_pos = frame_pos_value;
    else if (sample_valid) expected_pos = (expected_pos + 1) % FRAME_SAMPLES;
    if (fe_in_reset || frame_pos_write || expect_discard) expected_contiguous = 0;
    else if (expect_write && expected_contiguous < 2047) expected_contiguous++;
    if (frame_pos_write) expected_timing = 1'b1;
    else if (fe_in_reset && !previous_in_reset) expected_timing = 1'b0;
    previous_in_reset = fe_in_reset;
    if (!rst_n) begin
      expected_count = 0;
      expected_pos = 0;
      expected_contiguous = 0;
      expected_timing = 1'b0;
      previous_in_reset = 1'b0;
      expect_write = 1'b0;
      expect_discard = 1'b0;
    end
  end

  // One cycle, from falling edge to falling edge, with an optional sample and frame position write
  task automatic step(input bit valid, input bit write_pos, input int pos);
    sample_valid = valid;
    sample_data = $urandom;
    frame_pos_write = write_pos;
    frame_pos_value = 17'(pos);
    @(negedge clk);
    sample_valid = 1'b0;
    frame_pos_write = 1'b0;
  endtask

  task automatic samples(input int count, input int gap);
    for (int i = 0; i < count; i++) begin
      step(1'b1, 1'b0, 0);
      repeat (gap) step(1'b0, 1'b0, 0);
    end
  endtask

  initial begin
    int first;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    first = $urandom(seed);
    $display("writer: seed %0d", seed);

    // Assert the reset with an edge, so that flops behind gated clocks see it
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    $display("writer: samples before any frame timing");
    samples(20, 1);

    $display("writer: frame position write and wrap");
    step(1'b0, 1'b1, FRAME_SAMPLES - 5);
    samples(12, 2);
    step(1'b1, 1'b1, 1000);
    samples(3, 0);

    $display("writer: contiguous count saturates");
    samples(2100, 0);

    $display("writer: pause and discard against the write limit");
    write_limit = 16'(expected_count + 7);
    search_active = 1'b1;
    samples(15, 3);
    check("contiguous after a pause", contiguous, 0);
    write_limit = write_limit + 16'd512;
    samples(600, 0);
    search_active = 1'b0;
    samples(20, 1);

    $display("writer: front-end reset");
    fe_in_reset = 1'b1;
    repeat (5) step(1'b0, 1'b0, 0);
    step(1'b0, 1'b1, 5);
    fe_in_reset = 1'b0;
    samples(10, 1);
    step(1'b0, 1'b1, 77);
    samples(10, 1);

    $display("writer: write count wraps at 65,536 with the limit across the wrap");
    while (expected_count < 65530) begin
      step(1'b1, 1'b0, 0);
    end
    write_limit = 16'd3;
    search_active = 1'b1;
    samples(20, 0);
    search_active = 1'b0;

    $display("writer: random traffic");
    for (int i = 0; i < 20000; i++) begin
      int choice;
      choice = $urandom_range(0, 99);
      // The limit starts ahead of the writer and only grows while a search runs
      if (choice == 0) begin
        search_active = !search_active;
        if (search_active) write_limit = 16'(expected_count + $urandom_range(0, 40));
      end else if (choice == 3 && search_active) begin
        write_limit = write_limit + 16'($urandom_range(0, 30));
      end else if (choice == 1) begin
        fe_in_reset = !fe_in_reset;
      end
      step($urandom_range(0, 3) == 0, choice == 2, $urandom_range(0, FRAME_SAMPLES - 1));
    end
    fe_in_reset = 1'b0;
    search_active = 1'b0;
    step(1'b0, 1'b0, 0);

    $display("writer: %0d samples written, %0d discarded", writes, discards);
    if (errors == 0) begin
      $display("PASS srch_sample_writer");
      $finish;
    end else begin
      $display("FAIL srch_sample_writer: %0d errors", errors);
      $fatal(1, "srch_sample_writer failed");
    end
  end

endmodule
