// Job sequencer

module srch_ctrl #(
  parameter int LANES = srch_pkg::LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Registers
  input  logic        enable,
  input  logic        trigger,
  output logic        busy,
  output logic        waiting,
  output logic        done_pulse,
  output logic        aborted_pulse,
  output logic        dropped_pulse,
  output logic [19:0] search_cycles,
  output logic        search_cycles_load,

  // Sample writer
  input  logic [15:0] write_count,
  input  logic [16:0] frame_pos_next,
  input  logic [10:0] contiguous,
  input  logic        timing_valid,
  input  logic        fe_in_reset,
  output logic        search_active,
  output logic [15:0] write_limit,

  // Search
  output logic        search_start,
  output logic        search_abort,
  output logic        list_swap,
  output logic [7:0]  first_symbol,
  output logic [15:0] window_low,
  input  logic        code_ready,
  input  logic        batch_ready,
  input  logic        batch_last,
  input  logic        energy_idle,
  input  logic        estimator_idle,

  // Search sequencer outputs
  output logic        read_en,
  output logic [15:0] read_index,
  output logic        line_shift,
  output logic        line_load,
  output logic        chip_valid,
  output logic        chip_first,
  output logic        chip_last,
  output logic        chip_capture,
  output logic        replay_restart,
  output logic        replay_step,
  output logic        segment_advance,
  output logic [1:0]  done_segment,
  output logic [8:0]  done_base,
  output logic        done_last,

  // Selection, solver and records
  output logic        select_start,
  output logic        solve_start,
  input  logic        select_done,
  input  logic        solver_done,
  input  logic        records_done
);

  localparam int LEAD = srch_pkg::MIN_LEAD_SAMPLES;
  localparam int FRAME_SAMPLES = srch_pkg::FRAME_SAMPLES;
  localparam int BUFFER_SAMPLES = srch_pkg::BUFFER_SAMPLES;
  localparam int SETTLE_CYCLES = 2;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WAITING,
    STATE_SEARCH,
    STATE_FINISH
  } state_t;

  state_t state;

  // Keep busy up until the done or aborted flag is set, so that software
  // never reads an idle engine before the flag
  assign busy = (state != STATE_IDLE) || done_pulse || aborted_pulse;
  assign waiting = (state == STATE_WAITING);
  assign search_active = (state == STATE_SEARCH);

  // Window start on the latest pilot symbol boundary 576 or more samples back
  logic [16:0] lead_position;
  logic [15:0] window_first;
  logic window_ready;

  assign lead_position = (frame_pos_next >= 17'(LEAD)) ? frame_pos_next - 17'(LEAD)
                                                       : frame_pos_next + 17'(FRAME_SAMPLES - LEAD);
  assign window_first = write_count - 16'(LEAD) - 16'(lead_position[8:0]);
  assign window_ready = (contiguous >= 11'(srch_pkg::MIN_CONTIGUOUS_SAMPLES));

  // Job states
  logic accept;
  logic abort;
  logic begin_search;
  logic search_done;
  logic job_done;
  logic last_batch_seen;
  logic [1:0] settle;
  logic select_finished;
  logic solver_finished;
  logic records_finished;
  logic segment_read_done;
  logic [15:0] window_start;

  assign accept = trigger && (state == STATE_IDLE) && enable && timing_valid;
  // Abort on the timing that a front-end reset cleared, not on the reset
  // itself, so that a job accepted on a new FRAME_POS during the reset waits
  // for the samples after it
  assign abort = !timing_valid && (state == STATE_WAITING || state == STATE_SEARCH);
  assign begin_search = (state == STATE_WAITING) && !fe_in_reset && window_ready;
  assign search_done = (state == STATE_SEARCH) && !fe_in_reset && last_batch_seen &&
                       (settle == 2'(SETTLE_CYCLES)) && energy_idle && estimator_idle;
  assign job_done = (state == STATE_FINISH) && (select_finished || select_done) &&
                    (solver_finished || solver_done) && (records_finished || records_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else if (abort) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE:    if (accept) state <= STATE_WAITING;
        STATE_WAITING: if (begin_search) state <= STATE_SEARCH;
        STATE_SEARCH:  if (search_done) state <= STATE_FINISH;
        STATE_FINISH:  if (job_done) state <= STATE_IDLE;
        default:       state <= STATE_IDLE;
      endcase
    end
  end

  // Pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_pulse <= 1'b0;
      aborted_pulse <= 1'b0;
      dropped_pulse <= 1'b0;
      search_start <= 1'b0;
      search_abort <= 1'b0;
      list_swap <= 1'b0;
      select_start <= 1'b0;
      solve_start <= 1'b0;
      search_cycles_load <= 1'b0;
    end else begin
      done_pulse <= job_done;
      aborted_pulse <= abort;
      dropped_pulse <= trigger && !accept;
      search_start <= begin_search;
      search_abort <= abort;
      list_swap <= begin_search;
      select_start <= search_done;
      solve_start <= search_done;
      search_cycles_load <= search_done;
    end
  end

  // Window, first symbol and write limit. The limit moves on by a segment
  // once the segment's last read has been issued.
  logic window_clk;

  srch_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (begin_search || segment_read_done),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_start <= '0;
      first_symbol <= '0;
      window_low <= '0;
      write_limit <= '0;
    end else if (begin_search) begin
      window_start <= window_first;
      first_symbol <= lead_position[16:9];
      window_low <= window_first;
      write_limit <= window_first + 16'(BUFFER_SAMPLES);
    end else begin
      window_low <= window_low + 16'd512;
      write_limit <= write_limit + 16'd512;
    end
  end

  // End of the search: the last batch has left the lanes and every unit is idle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_batch_seen <= 1'b0;
      settle <= '0;
    end else if (state != STATE_SEARCH) begin
      last_batch_seen <= 1'b0;
      settle <= '0;
    end else if (batch_ready && batch_last) begin
      last_batch_seen <= 1'b1;
      settle <= '0;
    end else if (last_batch_seen && settle != 2'(SETTLE_CYCLES)) begin
      settle <= settle + 2'd1;
    end
  end

  // Search length, from leaving the waiting state
  logic [19:0] cycle_count;
  logic count_enable;
  logic count_clk;
  logic cycles_clk;

  assign count_enable = begin_search || (state == STATE_SEARCH && cycle_count != '1);

  srch_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (count_enable),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else if (begin_search) begin
      cycle_count <= 20'd1;
    end else begin
      cycle_count <= cycle_count + 20'd1;
    end
  end

  srch_clock_gate u_cycles_gate (
    .clk       (clk),
    .enable    (search_done),
    .scan_en   (scan_en),
    .gated_clk (cycles_clk)
  );

  always_ff @(posedge cycles_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_cycles <= '0;
    end else begin
      search_cycles <= cycle_count;
    end
  end

  // Completions after the search
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_finished <= 1'b0;
      solver_finished <= 1'b0;
      records_finished <= 1'b0;
    end else if (state != STATE_FINISH) begin
      select_finished <= 1'b0;
      solver_finished <= 1'b0;
      records_finished <= 1'b0;
    end else begin
      select_finished <= select_finished || select_done;
      solver_finished <= solver_finished || solver_done;
      records_finished <= records_finished || records_done;
    end
  end

  // Search sequencer
  srch_search_seq #(
    .LANES (LANES)
  ) u_search_seq (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .search_start      (search_start),
    .search_abort      (search_abort),
    .window_start      (window_start),
    .code_ready        (code_ready),
    .read_en           (read_en),
    .read_index        (read_index),
    .line_shift        (line_shift),
    .line_load         (line_load),
    .chip_valid        (chip_valid),
    .chip_first        (chip_first),
    .chip_last         (chip_last),
    .chip_capture      (chip_capture),
    .replay_restart    (replay_restart),
    .replay_step       (replay_step),
    .segment_advance   (segment_advance),
    .done_segment      (done_segment),
    .done_base         (done_base),
    .done_last         (done_last),
    .segment_read_done (segment_read_done)
  );

endmodule
