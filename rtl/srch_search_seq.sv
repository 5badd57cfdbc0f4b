// Search sequencer: segments, batches and chips

module srch_search_seq #(
  parameter int LANES = srch_pkg::LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        search_start,
  input  logic        search_abort,
  input  logic [15:0] window_start,
  input  logic        code_ready,

  // Sample pair reads
  output logic        read_en,
  output logic [15:0] read_index,

  // Line steps and chip tags
  output logic        line_shift,
  output logic        line_load,
  output logic        chip_valid,
  output logic        chip_first,
  output logic        chip_last,
  output logic        chip_capture,

  // Code replay
  output logic        replay_restart,
  output logic        replay_step,
  output logic        segment_advance,

  // Batch whose last chip was issued
  output logic [1:0]  done_segment,
  output logic [8:0]  done_base,
  output logic        done_last,

  // Pulse once the last read of a segment has been issued
  output logic        segment_read_done
);

  localparam int HYPOTHESES = srch_pkg::HYPOTHESES;
  localparam int BATCHES = (HYPOTHESES + LANES - 1) / LANES;
  localparam int FILL_STEPS = LANES / 2;
  localparam int CHIPS = srch_pkg::SEGMENT_CHIPS;
  localparam int SEGMENTS = srch_pkg::SEGMENTS;
  localparam int CAPTURE_CHIP = LANES / 2;

  // Offsets within a segment's samples, past which only discarded
  // hypotheses would read
  localparam logic [10:0] READ_END = 11'(2 * CHIPS + HYPOTHESES - 2);
  localparam logic [10:0] LANE_STEP = 11'(LANES);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_SETUP,
    PHASE_FILL,
    PHASE_CHIPS
  } phase_t;

  phase_t phase;
  logic [15:0] segment_start;
  logic [1:0] segment;
  logic [5:0] batch;
  logic [8:0] batch_base;
  logic [7:0] chip;
  logic [3:0] fill;
  logic [10:0] offset;

  // Next event and counters
  phase_t phase_next;
  logic [15:0] segment_start_next;
  logic [1:0] segment_next;
  logic [5:0] batch_next;
  logic [8:0] batch_base_next;
  logic [7:0] chip_next;
  logic [3:0] fill_next;
  logic [10:0] offset_next;
  logic read_next;
  logic shift_next;
  logic load_next;
  logic valid_next;
  logic first_next;
  logic last_next;
  logic capture_next;
  logic restart_next;
  logic step_next;
  logic batch_done_next;
  logic segment_done_next;

  always_comb begin
    phase_next = phase;
    segment_start_next = segment_start;
    segment_next = segment;
    batch_next = batch;
    batch_base_next = batch_base;
    chip_next = chip;
    fill_next = fill;
    offset_next = offset;
    read_next = 1'b0;
    shift_next = 1'b0;
    load_next = 1'b0;
    valid_next = 1'b0;
    first_next = 1'b0;
    last_next = 1'b0;
    capture_next = 1'b0;
    restart_next = 1'b0;
    step_next = 1'b0;
    batch_done_next = 1'b0;
    segment_done_next = 1'b0;

    case (phase)
      PHASE_IDLE: begin
        if (search_start) begin
          phase_next = PHASE_SETUP;
          segment_start_next = window_start;
        end
      end

      PHASE_SETUP: begin
        if (code_ready) begin
          phase_next = PHASE_FILL;
          segment_next = '0;
          fill_next = '0;
          offset_next = '0;
        end
      end

      // Fill the line with a segment's first samples. The last step gives chip 0.
      PHASE_FILL: begin
        shift_next = 1'b1;
        read_next = 1'b1;
        offset_next = offset + 11'd2;
        if (fill == 4'(FILL_STEPS - 1)) begin
          phase_next = PHASE_CHIPS;
          valid_next = 1'b1;
          first_next = 1'b1;
          restart_next = 1'b1;
          batch_next = '0;
          batch_base_next = '0;
          chip_next = 8'd1;
        end else begin
          fill_next = fill + 4'd1;
        end
      end

      // Chip 0 of a later batch comes from the shadow bank, the rest from the buffer
      PHASE_CHIPS: begin
        valid_next = 1'b1;
        if (chip == 8'd0) begin
          load_next = 1'b1;
          first_next = 1'b1;
          restart_next = 1'b1;
          offset_next = 11'(batch_base) + LANE_STEP;
          chip_next = 8'd1;
        end else begin
          shift_next = 1'b1;
          read_next = 1'b1;
          step_next = 1'b1;
          offset_next = offset + 11'd2;
          capture_next = (chip == 8'(CAPTURE_CHIP));
          chip_next = chip + 8'd1;
        end
        if (chip == 8'(CHIPS - 1)) begin
          last_next = 1'b1;
          batch_done_next = 1'b1;
          if (batch == 6'(BATCHES - 1)) begin
            segment_done_next = 1'b1;
            fill_next = '0;
            offset_next = '0;
            if (segment == 2'(SEGMENTS - 1)) begin
              phase_next = PHASE_IDLE;
            end else begin
              phase_next = PHASE_FILL;
              segment_next = segment + 2'd1;
              segment_start_next = segment_start + 16'd512;
            end
          end else begin
            batch_next = batch + 6'd1;
            batch_base_next = batch_base + 9'(LANES);
          end
        end
      end

      default: begin
        phase_next = PHASE_IDLE;
      end
    endcase

    if (search_abort) begin
      phase_next = PHASE_IDLE;
      read_next = 1'b0;
      shift_next = 1'b0;
      load_next = 1'b0;
      valid_next = 1'b0;
      restart_next = 1'b0;
      step_next = 1'b0;
      batch_done_next = 1'b0;
      segment_done_next = 1'b0;
    end
  end

  // The read uses the offset before its step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      segment_start <= '0;
      segment <= '0;
      batch <= '0;
      batch_base <= '0;
      chip <= '0;
      fill <= '0;
      offset <= '0;
      read_en <= 1'b0;
      read_index <= '0;
      line_shift <= 1'b0;
      line_load <= 1'b0;
      chip_valid <= 1'b0;
      chip_first <= 1'b0;
      chip_last <= 1'b0;
      chip_capture <= 1'b0;
      replay_restart <= 1'b0;
      replay_step <= 1'b0;
      segment_advance <= 1'b0;
      segment_read_done <= 1'b0;
    end else begin
      phase <= phase_next;
      segment_start <= segment_start_next;
      segment <= segment_next;
      batch <= batch_next;
      batch_base <= batch_base_next;
      chip <= chip_next;
      fill <= fill_next;
      offset <= offset_next;
      read_en <= read_next && (offset < READ_END);
      read_index <= segment_start + 16'(offset);
      line_shift <= shift_next;
      line_load <= load_next;
      chip_valid <= valid_next;
      chip_first <= first_next;
      chip_last <= last_next;
      chip_capture <= capture_next;
      replay_restart <= restart_next;
      replay_step <= step_next;
      segment_advance <= segment_done_next;
      segment_read_done <= segment_done_next;
    end
  end

  // Batch of the last chip, held until the next batch's last chip
  logic done_clk;

  srch_clock_gate u_done_gate (
    .clk       (clk),
    .enable    (batch_done_next),
    .scan_en   (scan_en),
    .gated_clk (done_clk)
  );

  always_ff @(posedge done_clk or negedge rst_n) begin
    if (!rst_n) begin
      done_segment <= '0;
      done_base <= '0;
      done_last <= 1'b0;
    end else begin
      done_segment <= segment;
      done_base <= batch_base;
      done_last <= (segment == 2'(SEGMENTS - 1)) && (batch == 6'(BATCHES - 1));
    end
  end

endmodule
