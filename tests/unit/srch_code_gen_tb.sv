// Scrambling-code generator testbench

`timescale 1ns / 1ps

module srch_code_gen_tb;

  localparam int VECTOR_WORDS = 22;
  localparam int MAX_WORDS = 4096;
  localparam logic [31:0] UNUSED_WORD = 32'hdead_beef;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [12:0] code_number = '0;
  logic setup_start = 1'b0;
  logic [7:0] first_symbol = '0;
  logic code_ready;
  logic segment_advance = 1'b0;
  logic replay_restart = 1'b0;
  logic replay_step = 1'b0;
  logic chip_i;
  logic chip_q;

  always #6.4 clk = ~clk;

  srch_code_gen u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .code_number     (code_number),
    .setup_start     (setup_start),
    .first_symbol    (first_symbol),
    .code_ready      (code_ready),
    .segment_advance (segment_advance),
    .replay_restart  (replay_restart),
    .replay_step     (replay_step),
    .chip_i          (chip_i),
    .chip_q          (chip_q)
  );

  logic [31:0] words [MAX_WORDS];
  string vector_file;
  int errors = 0;
  int vectors = 0;
  int worst_setup = 0;

  // Replays one symbol and compares its chips
  task automatic check_chips(input int base, input string label);
    logic [255:0] got_i;
    logic [255:0] got_q;
    logic [255:0] want_i;
    logic [255:0] want_q;
    for (int w = 0; w < 8; w++) begin
      want_i[32 * w +: 32] = words[base + 6 + w];
      want_q[32 * w +: 32] = words[base + 14 + w];
    end
    if ($test$plusargs("corrupt") && vectors == 3) begin
      want_q[100] = ~want_q[100];
    end

    // The chip for a restart or step shows two cycles later
    for (int c = 0; c < 258; c++) begin
      @(negedge clk);
      if (c >= 2) begin
        got_i[c - 2] = chip_i;
        got_q[c - 2] = chip_q;
      end
      replay_restart = (c == 0);
      replay_step = (c >= 1 && c < 256);
    end
    @(negedge clk);
    replay_restart = 1'b0;
    replay_step = 1'b0;
    if (got_i !== want_i || got_q !== want_q) begin
      errors++;
      $error("%s: chips differ (I %0s, Q %0s)", label, got_i === want_i ? "ok" : "bad",
             got_q === want_q ? "ok" : "bad");
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/code_vectors.hex";
    end
    for (int i = 0; i < MAX_WORDS; i++) begin
      words[i] = UNUSED_WORD;
    end
    $readmemh(vector_file, words);

    // Reset before the first clock edge, with a falling edge that also
    // reaches the flops behind clock gates
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (!code_ready || u_dut.segment_x !== 18'h00001 || u_dut.segment_y !== 18'h3ffff) begin
      errors++;
      $error("after reset: ready %0d, state %05x %05x", code_ready, u_dut.segment_x, u_dut.segment_y);
    end

    for (int base = 0; base + VECTOR_WORDS <= MAX_WORDS; base += VECTOR_WORDS) begin
      int setup_cycles;
      string label;
      if (words[base] === UNUSED_WORD) begin
        break;
      end
      label = $sformatf("n=%0d K=%0d", words[base], words[base + 1]);

      // Set up from the code number and first symbol
      code_number = words[base][12:0];
      first_symbol = words[base + 1][7:0];
      setup_start = 1'b1;
      @(negedge clk);
      setup_start = 1'b0;
      setup_cycles = 1;
      while (!code_ready) begin
        @(negedge clk);
        setup_cycles++;
        if (setup_cycles > 1000) begin
          $fatal(1, "%s: set-up never finished", label);
        end
      end
      if (setup_cycles > worst_setup) begin
        worst_setup = setup_cycles;
      end

      // Segment start state of symbol K
      if (u_dut.segment_x !== words[base + 2][17:0] || u_dut.segment_y !== words[base + 3][17:0]) begin
        errors++;
        $error("%s: start state %05x %05x, expected %05x %05x", label, u_dut.segment_x,
               u_dut.segment_y, words[base + 2][17:0], words[base + 3][17:0]);
      end
      check_chips(base, label);

      // Next symbol, with the frame wrap after symbol 149
      segment_advance = 1'b1;
      @(negedge clk);
      segment_advance = 1'b0;
      if (u_dut.segment_x !== words[base + 4][17:0] || u_dut.segment_y !== words[base + 5][17:0]) begin
        errors++;
        $error("%s: next state %05x %05x, expected %05x %05x", label, u_dut.segment_x,
               u_dut.segment_y, words[base + 4][17:0], words[base + 5][17:0]);
      end
      $display("code_gen: vector %0d %s set-up %0d cycles", vectors, label, setup_cycles);
      vectors++;
    end

    if (vectors == 0) begin
      $fatal(1, "no vectors read from %s", vector_file);
    end
    $display("code_gen: worst set-up %0d cycles", worst_setup);
    if (errors != 0) begin
      $fatal(1, "code_gen: %0d of %0d vectors failed", errors, vectors);
    end
    $display("code_gen: %0d vectors passed", vectors);
    $finish;
  end

endmodule
