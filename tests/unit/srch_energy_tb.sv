// Energy profile unit testbench

`timescale 1ns / 1ps

module srch_energy_tb;

  import srch_pkg::*;

  parameter int LANE_COUNT = LANES;

  localparam int MAX_WORDS = 1 << 18;
  localparam int BATCH_COUNT = (HYPOTHESES + LANE_COUNT - 1) / LANE_COUNT;
  localparam int READ_LATENCY = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [4:0] energy_shift = 5'd16;
  logic search_abort = 1'b0;
  logic batch_ready = 1'b0;
  logic [1:0] batch_segment = '0;
  logic [8:0] batch_base = '0;
  logic [LANE_COUNT-1:0][3:0][SYMBOL_WIDTH-1:0] hold_sums = '0;
  logic energy_idle;
  logic profile_read = 1'b0;
  logic [8:0] profile_addr = '0;
  logic profile_valid;
  logic [31:0] profile_data;
  logic win_req = 1'b0;
  logic [1:0] win_sel = '0;
  logic [8:0] win_addr = '0;
  logic ep_win_ack;
  logic [31:0] ep_win_data;

  logic [31:0] vectors [MAX_WORDS];
  int cursor;
  int passed;
  int failed;
  int batch_cycles_max;
  int last_batch_cycles;

  always #6.4 clk = ~clk;

  srch_energy #(
    .LANE_COUNT (LANE_COUNT)
  ) u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .energy_shift  (energy_shift),
    .search_abort  (search_abort),
    .batch_ready   (batch_ready),
    .batch_segment (batch_segment),
    .batch_base    (batch_base),
    .hold_sums     (hold_sums),
    .energy_idle   (energy_idle),
    .profile_read  (profile_read),
    .profile_addr  (profile_addr),
    .profile_valid (profile_valid),
    .profile_data  (profile_data),
    .win_req       (win_req),
    .win_sel       (win_sel),
    .win_addr      (win_addr),
    .ep_win_ack    (ep_win_ack),
    .ep_win_data   (ep_win_data)
  );

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", message);
    end
  endtask

  task automatic tick(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Feed one batch and keep its sums for the 256 cycles of the next batch
  task automatic run_batch(input int segment, input int batch, input int spacing);
    int busy_cycles;
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      for (int component = 0; component < 4; component++) begin
        hold_sums[lane][component] = vectors[cursor][SYMBOL_WIDTH-1:0];
        cursor++;
      end
    end
    batch_segment = 2'(segment);
    batch_base = 9'(batch * LANE_COUNT);
    batch_ready = 1'b1;
    @(negedge clk);
    check(!energy_idle, "energy_idle high in the batch_ready cycle");
    batch_ready = 1'b0;
    busy_cycles = 1;
    @(negedge clk);
    while (!energy_idle && busy_cycles < spacing) begin
      busy_cycles++;
      @(negedge clk);
    end
    check(energy_idle, $sformatf("batch %0d of segment %0d still busy after %0d cycles",
                                 batch, segment, spacing));
    if (busy_cycles > batch_cycles_max) begin
      batch_cycles_max = busy_cycles;
    end
    last_batch_cycles = busy_cycles;
    tick(spacing - busy_cycles - 1);
  endtask

  // Read one word through the register window
  task automatic window_read(input int hypothesis, output logic [31:0] data);
    int wait_cycles;
    win_req = 1'b1;
    win_sel = 2'd0;
    win_addr = 9'(hypothesis);
    @(negedge clk);
    win_req = 1'b0;
    wait_cycles = 1;
    do begin
      @(negedge clk);
      wait_cycles++;
    end while (!ep_win_ack && wait_cycles < 8);
    check(ep_win_ack && wait_cycles == READ_LATENCY,
          $sformatf("window read of %0d acknowledged after %0d cycles", hypothesis, wait_cycles));
    data = ep_win_data;
  endtask

  // Compare the whole profile, through the window or back-to-back profile reads
  task automatic check_profile(input int first_word, input bit by_window, input string name);
    logic [31:0] data;
    int mismatches;
    mismatches = 0;
    if (by_window) begin
      for (int hypothesis = 0; hypothesis < HYPOTHESES; hypothesis++) begin
        window_read(hypothesis, data);
        if (data !== vectors[first_word + hypothesis]) begin
          mismatches++;
          if (mismatches <= 5) begin
            $display("  h %0d: read %08x, expected %08x", hypothesis, data,
                     vectors[first_word + hypothesis]);
          end
        end
      end
    end else begin
      fork
        begin
          for (int hypothesis = 0; hypothesis < HYPOTHESES; hypothesis++) begin
            profile_read = 1'b1;
            profile_addr = 9'(hypothesis);
            @(negedge clk);
          end
          profile_read = 1'b0;
        end
        begin
          int received;
          received = 0;
          repeat (HYPOTHESES + 8) begin
            @(negedge clk);
            if (profile_valid) begin
              if (profile_data !== vectors[first_word + received]) begin
                mismatches++;
                if (mismatches <= 5) begin
                  $display("  h %0d: read %08x, expected %08x", received, profile_data,
                           vectors[first_word + received]);
                end
              end
              received++;
            end
          end
          check(received == HYPOTHESES, $sformatf("%s: %0d profile words returned", name, received));
        end
      join
    end
    check(mismatches == 0, $sformatf("%s: %0d profile words differ from the model", name, mismatches));
  endtask

  // Count writes to the macro while no work is pending
  int stray_writes;

  always @(negedge clk) begin
    if (rst_n && u_dut.ep_write_en && energy_idle && !search_abort) begin
      stray_writes++;
    end
  end

  initial begin
    string vector_file;
    int searches;
    int shift;
    logic [31:0] stored [HYPOTHESES];
    logic [31:0] data;

    passed = 0;
    failed = 0;
    batch_cycles_max = 0;
    stray_writes = 0;
    for (int word = 0; word < MAX_WORDS; word++) begin
      vectors[word] = 32'hxxxx_xxxx;
    end
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "no vector file given (+vectors=FILE)");
    end
    $readmemh(vector_file, vectors);
    if (vectors[0] !== 32'(LANE_COUNT)) begin
      $fatal(1, "vector file %s is for %0d lanes, the bench has %0d", vector_file, vectors[0],
             LANE_COUNT);
    end
    searches = vectors[1];
    $display("energy bench: %0d lanes, %0d searches from %s", LANE_COUNT, searches, vector_file);

    // Give the reset a falling edge, so that flops behind clock gates see it
    @(negedge clk);
    rst_n = 1'b0;
    tick(3);
    rst_n = 1'b1;
    tick(3);
    check(energy_idle, "energy_idle after reset");

    // Abort a batch in flight
    $display("abort during a batch");
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      hold_sums[lane] = {4{18'h1_2345}};
    end
    batch_segment = 2'd0;
    batch_base = 9'd0;
    batch_ready = 1'b1;
    @(negedge clk);
    batch_ready = 1'b0;
    tick(20);
    search_abort = 1'b1;
    @(negedge clk);
    search_abort = 1'b0;
    @(negedge clk);
    check(energy_idle, "energy_idle the cycle after search_abort");
    tick(300);
    check(stray_writes == 0, $sformatf("%0d profile writes after the abort", stray_writes));

    // Searches from the model's vectors
    cursor = 2;
    for (int search = 0; search < searches; search++) begin
      shift = vectors[cursor];
      cursor++;
      energy_shift = 5'(shift);
      $display("search %0d: energy_shift %0d", search, shift);
      for (int segment = 0; segment < SEGMENTS; segment++) begin
        for (int batch = 0; batch < BATCH_COUNT; batch++) begin
          // The first batch of a segment waits for the line to fill
          run_batch(segment, batch, batch == BATCH_COUNT - 1 ? 256 + LANE_COUNT / 2 : 256);
        end
        $display("  segment %0d done", segment);
      end
      if ($test$plusargs("break") && search == 0) begin
        vectors[cursor + 7] = vectors[cursor + 7] ^ 32'h1;
      end
      check_profile(cursor, search % 2 == 0, $sformatf("search %0d", search));
      for (int hypothesis = 0; hypothesis < HYPOTHESES; hypothesis++) begin
        stored[hypothesis] = vectors[cursor + hypothesis];
      end
      cursor += HYPOTHESES;
    end

    // Window reads for the path stores leave the profile alone
    $display("window reads of other memories");
    win_req = 1'b1;
    win_sel = 2'd1;
    win_addr = 9'd5;
    @(negedge clk);
    win_req = 1'b0;
    begin
      int acks;
      acks = 0;
      repeat (6) begin
        @(negedge clk);
        if (ep_win_ack) begin
          acks++;
        end
      end
      check(acks == 0, "energy unit answered a path-store window read");
    end
    window_read(7, data);
    check(data === stored[7], "profile word after a path-store window read");

    check(stray_writes == 0, $sformatf("%0d profile writes while idle", stray_writes));

    $display("FIGURE energy_batch_cycles %0d", batch_cycles_max);
    $display("FIGURE energy_last_batch_cycles %0d", last_batch_cycles);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "energy bench failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #200ms;
    $fatal(1, "energy bench timed out");
  end

endmodule
