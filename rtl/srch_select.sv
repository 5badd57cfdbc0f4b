// Candidate selection and lists

module srch_select
  import srch_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic lists_clear,
  input  logic list_swap,
  input  logic select_start,
  output logic select_done,

  output logic profile_read,
  output logic [8:0] profile_addr,
  input  logic profile_valid,
  input  logic [31:0] profile_data,

  input  logic [5:0] est_list_index,
  output logic [8:0] est_list_delay,
  input  logic [5:0] rank_list_index,
  output logic [8:0] rank_list_delay,
  input  logic [5:0] win_list_index,
  output logic [8:0] win_list_delay,
  output logic [6:0] active_count
);

  localparam int ENERGY_BITS = ENERGY_WIDTH + 1;

  typedef enum logic [2:0] {
    IDLE = 3'd0,
    SCAN = 3'd1,
    SETTLE = 3'd2,
    COUNT = 3'd3,
    EMIT = 3'd4,
    CLEAR = 3'd5
  } phase_t;

  phase_t phase;
  logic pass_start;
  logic pass_end;
  logic [5:0] shift_count;

  // Sequence the passes
  // Pass 1 finds the smallest kept energy, the tie count between the passes
  // shifts the sorted register empty, and pass 2 emits in delay order. A list
  // swap or clear shifts the register empty again for the next selection.
  assign pass_start = (phase == IDLE && select_start) || (phase == COUNT && shift_count == 6'd63);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      select_done <= 1'b0;
    end else begin
      select_done <= 1'b0;
      case (phase)
        IDLE: begin
          if (list_swap || lists_clear) begin
            phase <= CLEAR;
          end else if (select_start) begin
            phase <= SCAN;
          end
        end
        CLEAR: begin
          if (shift_count == 6'd63 && !list_swap && !lists_clear) begin
            phase <= IDLE;
          end
        end
        SCAN: begin
          if (pass_end) begin
            phase <= SETTLE;
          end
        end
        SETTLE: begin
          phase <= COUNT;
        end
        COUNT: begin
          if (shift_count == 6'd63) begin
            phase <= EMIT;
          end
        end
        EMIT: begin
          if (pass_end) begin
            phase <= IDLE;
            select_done <= 1'b1;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_count <= '0;
    end else if (list_swap || lists_clear) begin
      shift_count <= '0;
    end else if (phase == COUNT || phase == CLEAR) begin
      shift_count <= shift_count + 6'd1;
    end else begin
      shift_count <= '0;
    end
  end

  // Request the profile words in order
  logic gated_clk_request;
  logic requesting;
  logic [8:0] request_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requesting <= 1'b0;
    end else if (pass_start) begin
      requesting <= 1'b1;
    end else if (request_addr == 9'd511) begin
      requesting <= 1'b0;
    end
  end

  srch_clock_gate u_gate_request (
    .clk       (clk),
    .enable    (pass_start || requesting),
    .scan_en   (scan_en),
    .gated_clk (gated_clk_request)
  );

  always_ff @(posedge gated_clk_request or negedge rst_n) begin
    if (!rst_n) begin
      request_addr <= '0;
    end else if (pass_start) begin
      request_addr <= '0;
    end else begin
      request_addr <= request_addr + 9'd1;
    end
  end

  assign profile_read = requesting;
  assign profile_addr = request_addr;

  // Sum both antennas
  logic gated_clk_arrival;
  logic gated_clk_sum;
  logic arrival_valid;
  logic [8:0] arrival_hypothesis;
  logic [ENERGY_BITS-1:0] arrival_energy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= profile_valid;
    end
  end

  srch_clock_gate u_gate_arrival (
    .clk       (clk),
    .enable    (pass_start || profile_valid),
    .scan_en   (scan_en),
    .gated_clk (gated_clk_arrival)
  );

  // Start one below hypothesis 0, so that the counter names the word in the register
  always_ff @(posedge gated_clk_arrival or negedge rst_n) begin
    if (!rst_n) begin
      arrival_hypothesis <= '1;
    end else if (pass_start) begin
      arrival_hypothesis <= '1;
    end else begin
      arrival_hypothesis <= arrival_hypothesis + 9'd1;
    end
  end

  srch_clock_gate u_gate_sum (
    .clk       (clk),
    .enable    (profile_valid),
    .scan_en   (scan_en),
    .gated_clk (gated_clk_sum)
  );

  always_ff @(posedge gated_clk_sum or negedge rst_n) begin
    if (!rst_n) begin
      arrival_energy <= '0;
    end else begin
      arrival_energy <= {1'b0, profile_data[15:0]} + {1'b0, profile_data[31:16]};
    end
  end

  // Find local maxima
  // The word for h + 1 decides h, whose energy then sits in before_energy.
  logic gated_clk_window;
  logic [ENERGY_BITS-1:0] last_energy;
  logic [ENERGY_BITS-1:0] before_energy;
  logic [8:0] peak_hypothesis;
  logic peak_valid;
  logic is_peak;

  assign is_peak = arrival_hypothesis >= 9'd2
                && last_energy > before_energy
                && last_energy >= arrival_energy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid <= 1'b0;
      pass_end <= 1'b0;
    end else begin
      peak_valid <= arrival_valid && is_peak;
      pass_end <= arrival_valid && arrival_hypothesis == 9'd511;
    end
  end

  srch_clock_gate u_gate_window (
    .clk       (clk),
    .enable    (arrival_valid),
    .scan_en   (scan_en),
    .gated_clk (gated_clk_window)
  );

  always_ff @(posedge gated_clk_window or negedge rst_n) begin
    if (!rst_n) begin
      last_energy <= '0;
      before_energy <= '0;
      peak_hypothesis <= '0;
    end else begin
      last_energy <= arrival_energy;
      before_energy <= last_energy;
      peak_hypothesis <= arrival_hypothesis - 9'd1;
    end
  end

  // Keep the largest peak energies, sorted in decreasing order
  // A new peak goes in below every entry of equal energy, so that ties keep
  // the smaller hypothesis. The same register then holds the ready list, so
  // it is shifted empty before pass 2 and again after each list swap.
  logic [ENERGY_BITS-1:0] kept [PATHS];
  logic [ENERGY_BITS-1:0] new_value;
  logic [PATHS-1:0] above;
  logic insert;
  logic emit;
  logic shift_out;

  assign insert = phase == SCAN && peak_valid;
  assign shift_out = phase == COUNT || phase == CLEAR;
  assign new_value = phase == EMIT ? ENERGY_BITS'(peak_hypothesis) : before_energy;

  for (genvar entry = 0; entry < PATHS; entry++) begin : g_kept
    logic gated_clk_entry;
    logic take_previous;
    logic [ENERGY_BITS-1:0] previous;
    logic [ENERGY_BITS-1:0] value;

    assign above[entry] = before_energy > kept[entry];

    if (entry == 0) begin : g_first
      assign take_previous = shift_out;
      assign previous = '0;
    end else begin : g_rest
      assign take_previous = shift_out || emit || above[entry-1];
      assign previous = kept[entry-1];
    end

    srch_clock_gate u_gate_entry (
      .clk       (clk),
      .enable    (shift_out || emit || (insert && above[entry])),
      .scan_en   (scan_en),
      .gated_clk (gated_clk_entry)
    );

    always_ff @(posedge gated_clk_entry or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (take_previous) begin
        value <= previous;
      end else begin
        value <= new_value;
      end
    end

    assign kept[entry] = value;
  end

  // Take the smallest kept energy as the threshold
  logic gated_clk_threshold;
  logic [ENERGY_BITS-1:0] threshold;

  srch_clock_gate u_gate_threshold (
    .clk       (clk),
    .enable    (phase == SETTLE),
    .scan_en   (scan_en),
    .gated_clk (gated_clk_threshold)
  );

  always_ff @(posedge gated_clk_threshold or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= '0;
    end else begin
      threshold <= kept[PATHS-1];
    end
  end

  // Count kept entries equal to the threshold
  logic [6:0] tie_quota;
  logic [6:0] tie_used;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tie_quota <= '0;
    end else if (phase == SETTLE) begin
      tie_quota <= '0;
    end else if (phase == COUNT && kept[PATHS-1] == threshold) begin
      tie_quota <= tie_quota + 7'd1;
    end
  end

  // Emit peaks at or above the threshold in delay order
  // Peaks equal to the threshold pass only up to the tie count, which keeps
  // the first of them as pass 1 did. Each delay enters at entry 0, so the
  // list of n delays ends in entries n - 1 (smallest) down to 0.
  logic above_threshold;
  logic at_threshold;

  assign above_threshold = before_energy > threshold;
  assign at_threshold = before_energy == threshold && tie_used != tie_quota;
  assign emit = phase == EMIT && peak_valid && (above_threshold || at_threshold);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tie_used <= '0;
    end else if (pass_start) begin
      tie_used <= '0;
    end else if (emit && !above_threshold) begin
      tie_used <= tie_used + 7'd1;
    end
  end

  // Ready list count and flag
  logic [6:0] ready_count;
  logic ready_flag;
  logic swap;

  assign swap = list_swap && ready_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_count <= '0;
    end else if (lists_clear || (phase == COUNT && shift_count == 6'd63)) begin
      ready_count <= '0;
    end else if (emit) begin
      ready_count <= ready_count + 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_flag <= 1'b0;
    end else if (lists_clear || swap || (phase == COUNT && shift_count == 6'd63)) begin
      ready_flag <= 1'b0;
    end else if (phase == EMIT && pass_end) begin
      ready_flag <= 1'b1;
    end
  end

  // Active list
  logic gated_clk_active;
  logic [8:0] active_list [PATHS];

  srch_clock_gate u_gate_active (
    .clk       (clk),
    .enable    (swap),
    .scan_en   (scan_en),
    .gated_clk (gated_clk_active)
  );

  always_ff @(posedge gated_clk_active or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < PATHS; entry++) begin
        active_list[entry] <= '0;
      end
    end else begin
      for (int entry = 0; entry < PATHS; entry++) begin
        active_list[entry] <= kept[entry][8:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_count <= '0;
    end else if (lists_clear) begin
      active_count <= '0;
    end else if (swap) begin
      active_count <= ready_count;
    end
  end

  // Read ports of the active list
  function automatic logic [8:0] list_entry(input logic [5:0] index, input logic [6:0] count,
                                            input logic [8:0] list [PATHS]);
    logic [5:0] position;
    position = count[5:0] - index - 6'd1;
    if ({1'b0, index} < count) begin
      return list[position];
    end
    return '0;
  endfunction

  assign est_list_delay = list_entry(est_list_index, active_count, active_list);
  assign rank_list_delay = list_entry(rank_list_index, active_count, active_list);
  assign win_list_delay = list_entry(win_list_index, active_count, active_list);

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) !select_start || phase == IDLE)
    else $error("srch_select: select_start while the unit is not idle");

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(list_swap || lists_clear) || phase == IDLE || phase == CLEAR)
    else $error("srch_select: list_swap or lists_clear during a selection");

  assert property (@(posedge clk) disable iff (!rst_n) !emit || ready_count < 7'd64)
    else $error("srch_select: more than 64 candidates emitted");

endmodule
