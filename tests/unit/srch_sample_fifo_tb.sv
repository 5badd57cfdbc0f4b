// Sample FIFO testbench

`timescale 1ns / 1ps

module srch_sample_fifo_tb;

  localparam int SAMPLES = 6000;
  localparam int NEVER = 0;
  localparam int MAY = 1;
  localparam int MUST = 2;

  logic core_clk = 1'b0;
  logic fe_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fe_rst_n = 1'b0;
  logic fe_valid = 1'b0;
  logic [31:0] fe_data = '0;
  logic sample_valid;
  logic [31:0] sample_data;

  real core_half;
  real fe_half;

  // Clocks, periods and phase varied by the seed
  int seed;

  initial begin
    int first;
    int core_jitter;
    int fe_jitter;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    first = $urandom(seed);
    core_jitter = $urandom_range(0, 200);
    fe_jitter = $urandom_range(0, 200);
    core_half = 6.4 * (1.0 + (core_jitter - 100) / 10000.0);
    fe_half = 16.276 * (1.0 + (fe_jitter - 100) / 10000.0);
    $display("fifo: seed %0d, core half period %f ns, front-end half period %f ns", seed, core_half, fe_half);
  end

  initial begin
    #($urandom_range(0, 12000) / 1000.0);
    forever #(core_half) core_clk = ~core_clk;
  end

  initial begin
    #($urandom_range(0, 30000) / 1000.0);
    forever #(fe_half) fe_clk = ~fe_clk;
  end

  // Reset synchronizers as the top places them
  logic core_rst_sync_n;
  logic fe_rst_sync_n;

  srch_reset_sync u_core_reset (.clk(core_clk), .rst_in_n(core_rst_n), .test_mode(1'b0), .rst_out_n(core_rst_sync_n));
  srch_reset_sync u_fe_reset (.clk(fe_clk), .rst_in_n(fe_rst_n), .test_mode(1'b0), .rst_out_n(fe_rst_sync_n));

  srch_sample_fifo dut (
    .fe_clk          (fe_clk),
    .fe_rst_n        (fe_rst_sync_n),
    .fe_valid        (fe_valid),
    .fe_data         (fe_data),
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .scan_en         (1'b0),
    .sample_valid    (sample_valid),
    .sample_data     (sample_data)
  );

  // What must, may or must never arrive
  int status [SAMPLES];
  real sent_time [SAMPLES];
  bit received [SAMPLES];
  int sent = 0;
  int fe_edges_since_fe_rise = 0;
  int fe_edges_since_core_rise = 0;
  bit burst = 1'b0;
  int errors = 0;

  // Count edges since each reset rose and classify the sample taken at this edge
  // Edges dropped after each reset rises: exactly 32 after the front end's
  // (one more where the release meets an edge), at most 16 after the core's
  localparam int FE_DROPPED = 32;
  localparam int CORE_DROPPED_MAX = 16;

  always @(negedge fe_rst_n) fe_edges_since_fe_rise = 0;
  always @(negedge core_rst_n) fe_edges_since_core_rise = 0;

  always @(posedge fe_clk) begin
    if (fe_rst_n) fe_edges_since_fe_rise++;
    if (core_rst_n) fe_edges_since_core_rise++;
    if (fe_valid && sent < SAMPLES) begin
      if (!fe_rst_n || !core_rst_n || fe_edges_since_fe_rise <= FE_DROPPED || fe_edges_since_core_rise <= 2)
        status[sent] = NEVER;
      else if (fe_edges_since_fe_rise == FE_DROPPED + 1 || fe_edges_since_core_rise <= CORE_DROPPED_MAX)
        status[sent] = MAY;
      else
        status[sent] = MUST;
      sent_time[sent] = $realtime;
      sent++;
    end
  end

  // Drive one sample every fourth cycle, or every cycle in a burst
  int phase = 0;
  bit running = 1'b0;

  always @(negedge fe_clk) begin
    phase = (phase + 1) % 4;
    fe_valid <= running && (burst || phase == 0) && sent < SAMPLES;
    fe_data <= sent;
  end

  // Check order, loss and samples that must not arrive
  int last_received = -1;
  int received_count = 0;

  always @(negedge core_clk) begin
    if (sample_valid) begin
      int k;
      k = sample_data;
      received_count++;
      if (k >= sent || k < 0) begin
        $display("fifo: ERROR sample %0d received but never sent", k);
        errors++;
      end else begin
        if (k <= last_received) begin
          $display("fifo: ERROR sample %0d received after %0d", k, last_received);
          errors++;
        end
        if (status[k] == NEVER) begin
          $display("fifo: ERROR sample %0d taken in reset or at an edge dropped after the release", k);
          errors++;
        end
        for (int j = last_received + 1; j < k; j++) begin
          if (status[j] == MUST) begin
            $display("fifo: ERROR sample %0d lost", j);
            errors++;
          end
        end
        received[k] = 1'b1;
        last_received = k;
      end
    end
  end

  // Samples in flight when a reset starts may be lost
  task automatic excuse_in_flight();
    for (int j = 0; j < sent; j++) begin
      if (status[j] == MUST && !received[j] && $realtime - sent_time[j] < 400.0) status[j] = MAY;
    end
  endtask

  task automatic pulse_reset(input bit front_end, input int length_ns);
    excuse_in_flight();
    if (front_end) fe_rst_n = 1'b0;
    else core_rst_n = 1'b0;
    #(length_ns);
    if (front_end) fe_rst_n = 1'b1;
    else core_rst_n = 1'b1;
  endtask

  initial begin
    // Release, then assert the resets, so that flops behind gated clocks see a reset edge
    core_rst_n = 1'b1;
    fe_rst_n = 1'b1;
    #200;
    core_rst_n = 1'b0;
    fe_rst_n = 1'b0;
    #(100 + $urandom_range(0, 50));
    core_rst_n = 1'b1;
    #($urandom_range(0, 40));
    fe_rst_n = 1'b1;
    running = 1'b1;

    $display("fifo: steady stream");
    wait (sent >= 400);

    $display("fifo: front-end reset in a burst");
    burst = 1'b1;
    #($urandom_range(0, 60));
    pulse_reset(1'b1, 40 + $urandom_range(0, 200));
    wait (sent >= 600);
    burst = 1'b0;

    $display("fifo: core reset in a burst");
    wait (sent >= 800);
    burst = 1'b1;
    #($urandom_range(0, 60));
    pulse_reset(1'b0, 20 + $urandom_range(0, 200));
    wait (sent >= 1000);
    burst = 1'b0;

    $display("fifo: random resets");
    for (int r = 0; r < 40; r++) begin
      #(500 + $urandom_range(0, 3000));
      burst = $urandom_range(0, 1) == 1;
      pulse_reset($urandom_range(0, 1) == 1, 5 + $urandom_range(0, 300));
    end
    burst = 1'b0;

    $display("fifo: steady stream to the end");
    wait (sent >= SAMPLES);
    #2000;

    for (int j = 0; j < sent; j++) begin
      if (status[j] == MUST && !received[j]) begin
        $display("fifo: ERROR sample %0d never arrived", j);
        errors++;
      end
    end
    $display("fifo: %0d samples sent, %0d received", sent, received_count);
    if (errors == 0) begin
      $display("PASS srch_sample_fifo");
      $finish;
    end else begin
      $display("FAIL srch_sample_fifo: %0d errors", errors);
      $fatal(1, "srch_sample_fifo failed");
    end
  end

  initial begin
    #5ms;
    $display("FAIL srch_sample_fifo: timeout");
    $fatal(1, "timeout");
  end

endmodule
