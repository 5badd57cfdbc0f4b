// Sample delay line and lanes

module srch_delay_line #(
  parameter int LANES = srch_pkg::LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,

  // Line steps and chip tags from the sequencer
  input  logic        line_shift,
  input  logic        line_load,
  input  logic        chip_valid,
  input  logic        chip_first,
  input  logic        chip_last,
  input  logic        chip_capture,

  // Batch whose last chip was issued
  input  logic [1:0]  done_segment,
  input  logic [8:0]  done_base,
  input  logic        done_last,

  // Sample pair, four cycles after its step
  input  logic [31:0] pair_first,
  input  logic [31:0] pair_second,

  // Code chip, two cycles after its tag
  input  logic        code_i,
  input  logic        code_q,

  // Finished batch
  output logic [LANES-1:0][3:0][srch_pkg::SYMBOL_WIDTH-1:0] hold_sums,
  output logic        batch_ready,
  output logic [1:0]  batch_segment,
  output logic [8:0]  batch_base,
  output logic        batch_last
);

  if (LANES < 14 || LANES > 24 || LANES % 2 != 0) begin : g_lanes_check
    $error("LANES is %0d, but must be even and within 14 to 24", LANES);
  end

  localparam int PAIR_DELAY = 4;
  localparam int CODE_DELAY = 2;
  localparam int GROUP_LANES = 4;
  localparam int GROUPS = (LANES + GROUP_LANES - 1) / GROUP_LANES;

  typedef struct packed {
    logic shift;
    logic load;
    logic valid;
    logic first;
    logic last;
    logic capture;
  } step_t;

  // Step and tag pipeline up to the pair
  step_t steps [PAIR_DELAY];
  step_t step_in;

  assign step_in = '{shift: line_shift, load: line_load, valid: chip_valid, first: chip_first,
                     last: chip_last, capture: chip_capture};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < PAIR_DELAY; stage++) begin
        steps[stage] <= '0;
      end
    end else if (flush) begin
      for (int stage = 0; stage < PAIR_DELAY; stage++) begin
        steps[stage] <= '0;
      end
    end else begin
      steps[0] <= step_in;
      for (int stage = 1; stage < PAIR_DELAY; stage++) begin
        steps[stage] <= steps[stage - 1];
      end
    end
  end

  // Code chip pipeline up to the same stage
  logic [1:0] codes [CODE_DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < CODE_DELAY; stage++) begin
        codes[stage] <= '0;
      end
    end else begin
      codes[0] <= {code_i, code_q};
      for (int stage = 1; stage < CODE_DELAY; stage++) begin
        codes[stage] <= codes[stage - 1];
      end
    end
  end

  step_t step_now;

  assign step_now = steps[PAIR_DELAY - 1];

  // Delay line, two samples in per chip
  logic [LANES-1:0][31:0] line;
  logic [LANES-1:0][31:0] shadow;
  logic line_enable;
  logic line_clk;

  assign line_enable = step_now.shift || step_now.load;

  srch_clock_gate u_line_gate (
    .clk       (clk),
    .enable    (line_enable),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= '0;
    end else if (step_now.load) begin
      line <= shadow;
    end else begin
      for (int tap = 0; tap < LANES - 2; tap++) begin
        line[tap] <= line[tap + 2];
      end
      line[LANES - 2] <= pair_first;
      line[LANES - 1] <= pair_second;
    end
  end

  // Lane controls, one register copy per group of lanes
  logic [GROUPS-1:0] group_valid;
  logic [GROUPS-1:0] group_first;
  logic [GROUPS-1:0] group_last;
  logic [GROUPS-1:0] group_code_i;
  logic [GROUPS-1:0] group_code_q;
  logic capture_now;
  logic last_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= '0;
      group_first <= '0;
      group_last <= '0;
      group_code_i <= '0;
      group_code_q <= '0;
      capture_now <= 1'b0;
      last_now <= 1'b0;
    end else begin
      group_valid <= {GROUPS{step_now.valid && !flush}};
      group_first <= {GROUPS{step_now.first}};
      group_last <= {GROUPS{step_now.last}};
      group_code_i <= {GROUPS{codes[CODE_DELAY - 1][1]}};
      group_code_q <= {GROUPS{codes[CODE_DELAY - 1][0]}};
      capture_now <= step_now.valid && step_now.capture && !flush;
      last_now <= step_now.valid && step_now.last && !flush;
    end
  end

  // Shadow bank, taken when the line holds the next batch's first samples
  logic shadow_clk;

  srch_clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (capture_now),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow <= '0;
    end else begin
      shadow <= line;
    end
  end

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int GROUP = lane / GROUP_LANES;

    srch_lane u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .sample     (line[lane]),
      .chip_valid (group_valid[GROUP]),
      .chip_first (group_first[GROUP]),
      .chip_last  (group_last[GROUP]),
      .code_i     (group_code_i[GROUP]),
      .code_q     (group_code_q[GROUP]),
      .hold_sums  (hold_sums[lane])
    );
  end

  // Batch results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      batch_ready <= 1'b0;
      batch_segment <= '0;
      batch_base <= '0;
      batch_last <= 1'b0;
    end else begin
      batch_ready <= last_now && !flush;
      if (last_now) begin
        batch_segment <= done_segment;
        batch_base <= done_base;
        batch_last <= done_last;
      end
    end
  end

endmodule
