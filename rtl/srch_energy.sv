// Energy profile update

module srch_energy
  import srch_pkg::*;
#(
  parameter int LANE_COUNT = LANES
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic [4:0] energy_shift,
  input  logic search_abort,

  input  logic batch_ready,
  input  logic [1:0] batch_segment,
  input  logic [8:0] batch_base,
  input  logic [LANE_COUNT-1:0][3:0][SYMBOL_WIDTH-1:0] hold_sums,
  output logic energy_idle,

  input  logic profile_read,
  input  logic [8:0] profile_addr,
  output logic profile_valid,
  output logic [31:0] profile_data,

  input  logic win_req,
  input  logic [1:0] win_sel,
  input  logic [8:0] win_addr,
  output logic ep_win_ack,
  output logic [31:0] ep_win_data
);

  localparam int LANE_BITS = $clog2(LANE_COUNT);
  localparam int DEPTH = 6;

  if (LANE_COUNT < 14 || LANE_COUNT > 24 || LANE_COUNT % 2 != 0) begin : g_lanes_check
    $error("srch_energy: LANES must be even and within 14 to 24");
  end

  // Batch sequencer
  logic busy;
  logic gated_clk_sequence;
  logic [LANE_BITS-1:0] lane;
  logic [1:0] component;
  logic [8:0] hypothesis;
  logic accumulate;
  logic lane_done;

  assign lane_done = component == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (search_abort) begin
      busy <= 1'b0;
    end else if (batch_ready) begin
      busy <= 1'b1;
    end else if (busy && lane_done && (lane == LANE_BITS'(LANE_COUNT - 1) || hypothesis == 9'd511)) begin
      busy <= 1'b0;
    end
  end

  srch_clock_gate u_gate_sequence (
    .clk       (clk),
    .enable    (busy || batch_ready),
    .scan_en   (scan_en),
    .gated_clk (gated_clk_sequence)
  );

  always_ff @(posedge gated_clk_sequence or negedge rst_n) begin
    if (!rst_n) begin
      lane <= '0;
      component <= '0;
      hypothesis <= '0;
      accumulate <= 1'b0;
    end else if (batch_ready) begin
      lane <= '0;
      component <= '0;
      hypothesis <= batch_base;
      accumulate <= batch_segment != 2'd0;
    end else begin
      component <= component + 2'd1;
      if (lane_done) begin
        lane <= lane + LANE_BITS'(1);
        hypothesis <= hypothesis + 9'd1;
      end
    end
  end

  // Pipeline valid flags
  // A partial last batch ends at hypothesis 511, so its other lanes never
  // enter the pipeline.
  logic [DEPTH-1:0] stage_valid;
  logic issue;

  assign issue = busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (search_abort) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[DEPTH-2:0], issue};
    end
  end

  // Pipeline data
  logic gated_clk_pipe;
  logic signed [SYMBOL_WIDTH-1:0] operand;
  logic signed [SYMBOL_WIDTH-1:0] operand_1;
  logic signed [26:0] low_product;
  logic [34:0] square;
  logic [34:0] square_previous;
  logic [35:0] energy;
  logic [15:0] shifted;
  logic shifted_over;
  logic [15:0] scaled;
  logic [1:0] tag_component [1:DEPTH-1];
  logic [8:0] tag_hypothesis [1:DEPTH-1];
  logic tag_accumulate [1:DEPTH-1];
  logic [1:0] component_0;
  logic [8:0] hypothesis_0;
  logic accumulate_0;

  srch_clock_gate u_gate_pipe (
    .clk       (clk),
    .enable    (issue || (|stage_valid)),
    .scan_en   (scan_en),
    .gated_clk (gated_clk_pipe)
  );

  // Square each symbol sum in two halves of nine multiplier bits
  logic signed [26:0] high_product;
  logic signed [35:0] square_full;

  assign high_product = operand_1 * $signed(operand_1[17:9]);
  assign square_full = 36'(low_product) + (36'(high_product) <<< 9);

  logic [35:0] energy_scaled;

  assign energy_scaled = energy >> energy_shift;

  always_ff @(posedge gated_clk_pipe or negedge rst_n) begin
    if (!rst_n) begin
      operand <= '0;
      component_0 <= '0;
      hypothesis_0 <= '0;
      accumulate_0 <= 1'b0;
      operand_1 <= '0;
      low_product <= '0;
      square <= '0;
      square_previous <= '0;
      energy <= '0;
      shifted <= '0;
      shifted_over <= 1'b0;
      scaled <= '0;
      for (int stage = 1; stage < DEPTH; stage++) begin
        tag_component[stage] <= '0;
        tag_hypothesis[stage] <= '0;
        tag_accumulate[stage] <= 1'b0;
      end
    end else begin
      operand <= hold_sums[lane][component];
      component_0 <= component;
      hypothesis_0 <= hypothesis;
      accumulate_0 <= accumulate;

      operand_1 <= operand;
      low_product <= operand * $signed({1'b0, operand[8:0]});

      square <= square_full[34:0];

      square_previous <= square;
      energy <= {1'b0, square_previous} + {1'b0, square};

      shifted <= energy_scaled[15:0];
      shifted_over <= |energy_scaled[35:16];

      scaled <= shifted_over ? 16'hffff : shifted;

      tag_component[1] <= component_0;
      tag_hypothesis[1] <= hypothesis_0;
      tag_accumulate[1] <= accumulate_0;
      for (int stage = 2; stage < DEPTH; stage++) begin
        tag_component[stage] <= tag_component[stage-1];
        tag_hypothesis[stage] <= tag_hypothesis[stage-1];
        tag_accumulate[stage] <= tag_accumulate[stage-1];
      end
    end
  end

  // Hold antenna 0 until antenna 1 is scaled
  logic gated_clk_low;
  logic [15:0] scaled_antenna0;
  logic take_antenna0;

  assign take_antenna0 = stage_valid[5] && tag_component[5] == 2'd1;

  srch_clock_gate u_gate_low (
    .clk       (clk),
    .enable    (take_antenna0),
    .scan_en   (scan_en),
    .gated_clk (gated_clk_low)
  );

  always_ff @(posedge gated_clk_low or negedge rst_n) begin
    if (!rst_n) begin
      scaled_antenna0 <= '0;
    end else begin
      scaled_antenna0 <= scaled;
    end
  end

  // Read port
  // The profile read for a hypothesis goes out when its last component leaves
  // the squarer, so that the word arrives together with the scaled antenna 1.
  typedef enum logic [1:0] {
    READ_NONE = 2'd0,
    READ_BATCH = 2'd1,
    READ_PROFILE = 2'd2,
    READ_WINDOW = 2'd3
  } read_source_t;

  read_source_t read_request;
  logic [8:0] read_addr_next;
  logic batch_read;

  assign batch_read = stage_valid[2] && tag_component[2] == 2'd3 && tag_accumulate[2];

  always_comb begin
    read_request = READ_NONE;
    read_addr_next = '0;
    if (batch_read) begin
      read_request = READ_BATCH;
      read_addr_next = tag_hypothesis[2];
    end else if (profile_read) begin
      read_request = READ_PROFILE;
      read_addr_next = profile_addr;
    end else if (win_req && win_sel == 2'd0) begin
      read_request = READ_WINDOW;
      read_addr_next = win_addr;
    end
  end

  logic gated_clk_read_addr;
  logic ep_read_en;
  logic [8:0] ep_read_addr;
  read_source_t read_source_1;
  read_source_t read_source_2;
  read_source_t read_source_3;

  srch_clock_gate u_gate_read_addr (
    .clk       (clk),
    .enable    (read_request != READ_NONE),
    .scan_en   (scan_en),
    .gated_clk (gated_clk_read_addr)
  );

  always_ff @(posedge gated_clk_read_addr or negedge rst_n) begin
    if (!rst_n) begin
      ep_read_addr <= '0;
    end else begin
      ep_read_addr <= read_addr_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ep_read_en <= 1'b0;
      read_source_1 <= READ_NONE;
      read_source_2 <= READ_NONE;
      read_source_3 <= READ_NONE;
    end else begin
      ep_read_en <= read_request != READ_NONE;
      read_source_1 <= read_request;
      read_source_2 <= read_source_1;
      read_source_3 <= read_source_2;
    end
  end

  // Capture read data
  logic gated_clk_read_data;
  logic [31:0] ep_read_data;
  logic [31:0] read_data;

  srch_clock_gate u_gate_read_data (
    .clk       (clk),
    .enable    (read_source_2 != READ_NONE),
    .scan_en   (scan_en),
    .gated_clk (gated_clk_read_data)
  );

  always_ff @(posedge gated_clk_read_data or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= ep_read_data;
    end
  end

  assign profile_valid = read_source_3 == READ_PROFILE;
  assign profile_data = read_data;
  assign ep_win_ack = read_source_3 == READ_WINDOW;
  assign ep_win_data = read_data;

  // Add to the stored word with saturation
  logic write_next;
  logic [16:0] sum_antenna0;
  logic [16:0] sum_antenna1;
  logic [15:0] total_antenna0;
  logic [15:0] total_antenna1;

  assign write_next = stage_valid[5] && tag_component[5] == 2'd3;
  assign sum_antenna0 = {1'b0, read_data[15:0]} + {1'b0, scaled_antenna0};
  assign sum_antenna1 = {1'b0, read_data[31:16]} + {1'b0, scaled};

  always_comb begin
    if (tag_accumulate[5]) begin
      total_antenna0 = sum_antenna0[16] ? 16'hffff : sum_antenna0[15:0];
      total_antenna1 = sum_antenna1[16] ? 16'hffff : sum_antenna1[15:0];
    end else begin
      total_antenna0 = scaled_antenna0;
      total_antenna1 = scaled;
    end
  end

  // Write port
  logic gated_clk_write;
  logic ep_write_en;
  logic [8:0] ep_write_addr;
  logic [31:0] ep_write_data;

  srch_clock_gate u_gate_write (
    .clk       (clk),
    .enable    (write_next),
    .scan_en   (scan_en),
    .gated_clk (gated_clk_write)
  );

  always_ff @(posedge gated_clk_write or negedge rst_n) begin
    if (!rst_n) begin
      ep_write_addr <= '0;
      ep_write_data <= '0;
    end else begin
      ep_write_addr <= tag_hypothesis[5];
      ep_write_data <= {total_antenna1, total_antenna0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ep_write_en <= 1'b0;
    end else begin
      ep_write_en <= write_next && !search_abort;
    end
  end

  srch_sram_512x32 u_ep (
    .clk         (clk),
    .port0_en    (ep_write_en),
    .port0_write (ep_write_en),
    .port0_addr  (ep_write_addr),
    .port0_wdata (ep_write_data),
    .port0_rdata (),
    .port1_en    (ep_read_en),
    .port1_addr  (ep_read_addr),
    .port1_rdata (ep_read_data)
  );

  // Idle once the last word is handed to the macro
  // A batch_ready in this cycle already counts as pending work.
  assign energy_idle = !busy && !batch_ready && !(|stage_valid) && !ep_write_en;

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) !batch_ready || !busy)
    else $error("srch_energy: batch_ready while the previous batch is still being read");

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(profile_read || (win_req && win_sel == 2'd0)) || energy_idle)
    else $error("srch_energy: profile or window read while batch work is pending");

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(profile_read && win_req && win_sel == 2'd0))
    else $error("srch_energy: profile and window reads in the same cycle");

endmodule
