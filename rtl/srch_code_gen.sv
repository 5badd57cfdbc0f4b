// Scrambling-code generator

module srch_code_gen
  import srch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [12:0] code_number,

  // Set-up at search start
  input  logic        setup_start,
  input  logic [7:0]  first_symbol,
  output logic        code_ready,

  // Segment and batch replay
  input  logic        segment_advance,
  input  logic        replay_restart,
  input  logic        replay_step,
  output logic        chip_i,
  output logic        chip_q
);

  typedef logic [17:0] state_t;
  typedef state_t [17:0] matrix_t;

  // Bit k of a state holds element i + k of its sequence. Row r of a matrix
  // selects the state bits whose parity is the new bit r.
  localparam state_t X_FEEDBACK = state_t'((1 << 0) | (1 << 7));
  localparam state_t Y_FEEDBACK = state_t'((1 << 0) | (1 << 5) | (1 << 7) | (1 << 10));
  localparam state_t X_START = state_t'(1);
  localparam state_t Y_START = '1;
  localparam int LAST_SYMBOL = SYMBOLS_PER_FRAME - 1;

  function automatic matrix_t step_matrix(input state_t feedback);
    matrix_t result;
    for (int row = 0; row < 17; row++) begin
      result[row] = state_t'(1) << (row + 1);
    end
    result[17] = feedback;
    return result;
  endfunction

  function automatic matrix_t matrix_product(input matrix_t left, input matrix_t right);
    matrix_t result;
    for (int row = 0; row < 18; row++) begin
      result[row] = '0;
      for (int k = 0; k < 18; k++) begin
        if (left[row][k]) begin
          result[row] = result[row] ^ right[k];
        end
      end
    end
    return result;
  endfunction

  // Advance by 2^log2_steps elements
  function automatic matrix_t jump_matrix(input state_t feedback, input int log2_steps);
    matrix_t result;
    result = step_matrix(feedback);
    for (int i = 0; i < log2_steps; i++) begin
      result = matrix_product(result, result);
    end
    return result;
  endfunction

  function automatic state_t matrix_apply(input matrix_t matrix, input state_t state);
    state_t result;
    for (int row = 0; row < 18; row++) begin
      result[row] = ^(matrix[row] & state);
    end
    return result;
  endfunction

  // Jump matrices
  localparam matrix_t X_JUMP_1 = step_matrix(X_FEEDBACK);
  localparam matrix_t X_JUMP_16 = jump_matrix(X_FEEDBACK, 4);
  localparam matrix_t X_JUMP_256 = jump_matrix(X_FEEDBACK, 8);
  localparam matrix_t X_JUMP_4096 = jump_matrix(X_FEEDBACK, 12);
  localparam matrix_t Y_JUMP_1 = step_matrix(Y_FEEDBACK);
  localparam matrix_t Y_JUMP_256 = jump_matrix(Y_FEEDBACK, 8);
  localparam matrix_t Y_JUMP_4096 = jump_matrix(Y_FEEDBACK, 12);

  // The Q chip is z(i + 2^17), a fixed parity of the current states
  localparam matrix_t X_JUMP_Q = jump_matrix(X_FEEDBACK, 17);
  localparam matrix_t Y_JUMP_Q = jump_matrix(Y_FEEDBACK, 17);
  localparam state_t X_Q_TAPS = X_JUMP_Q[0];
  localparam state_t Y_Q_TAPS = Y_JUMP_Q[0];

  // Set-up steps: x by the hex digits of n, then both by the hex digits of K
  typedef enum logic [2:0] {
    STEP_X_4096,
    STEP_X_256,
    STEP_X_16,
    STEP_X_1,
    STEP_FRAME,
    STEP_BOTH_4096,
    STEP_BOTH_256,
    STEP_READY
  } setup_step_t;

  setup_step_t step;
  logic [3:0] remaining;
  logic [7:0] symbol;
  state_t segment_x;
  state_t segment_y;
  state_t frame_x;
  state_t replay_x;
  state_t replay_y;

  function automatic logic [3:0] step_count(input setup_step_t which, input logic [12:0] code,
                                            input logic [7:0] symbol_number);
    case (which)
      STEP_X_4096:    return {3'b000, code[12]};
      STEP_X_256:     return code[11:8];
      STEP_X_16:      return code[7:4];
      STEP_X_1:       return code[3:0];
      STEP_BOTH_4096: return symbol_number[7:4];
      STEP_BOTH_256:  return symbol_number[3:0];
      default:        return 4'd0;
    endcase
  endfunction

  assign code_ready = (step == STEP_READY);

  // Step sequencer
  logic advance_step;
  setup_step_t next_step;

  assign advance_step = (step != STEP_READY) && (remaining == 4'd0);
  assign next_step = setup_step_t'(step + 3'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_READY;
      remaining <= '0;
    end else if (setup_start) begin
      step <= STEP_X_4096;
      remaining <= step_count(STEP_X_4096, code_number, first_symbol);
    end else if (advance_step) begin
      step <= next_step;
      remaining <= step_count(next_step, code_number, first_symbol);
    end else if (step != STEP_READY) begin
      remaining <= remaining - 4'd1;
    end
  end

  // Segment start state
  logic segment_load;
  state_t segment_x_next;
  state_t segment_y_next;
  logic symbol_wrap;

  assign symbol_wrap = (symbol == 8'(LAST_SYMBOL));

  always_comb begin
    segment_load = 1'b1;
    segment_x_next = segment_x;
    segment_y_next = segment_y;
    if (setup_start) begin
      segment_x_next = X_START;
      segment_y_next = Y_START;
    end else if (step != STEP_READY && remaining != 4'd0) begin
      case (step)
        STEP_X_4096: segment_x_next = matrix_apply(X_JUMP_4096, segment_x);
        STEP_X_256:  segment_x_next = matrix_apply(X_JUMP_256, segment_x);
        STEP_X_16:   segment_x_next = matrix_apply(X_JUMP_16, segment_x);
        STEP_X_1:    segment_x_next = matrix_apply(X_JUMP_1, segment_x);
        STEP_BOTH_4096: begin
          segment_x_next = matrix_apply(X_JUMP_4096, segment_x);
          segment_y_next = matrix_apply(Y_JUMP_4096, segment_y);
        end
        default: begin
          segment_x_next = matrix_apply(X_JUMP_256, segment_x);
          segment_y_next = matrix_apply(Y_JUMP_256, segment_y);
        end
      endcase
    end else if (segment_advance && symbol_wrap) begin
      segment_x_next = frame_x;
      segment_y_next = Y_START;
    end else if (segment_advance) begin
      segment_x_next = matrix_apply(X_JUMP_256, segment_x);
      segment_y_next = matrix_apply(Y_JUMP_256, segment_y);
    end else begin
      segment_load = 1'b0;
    end
  end

  logic segment_clk;

  srch_clock_gate u_segment_gate (
    .clk       (clk),
    .enable    (segment_load),
    .scan_en   (scan_en),
    .gated_clk (segment_clk)
  );

  always_ff @(posedge segment_clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_x <= X_START;
      segment_y <= Y_START;
    end else begin
      segment_x <= segment_x_next;
      segment_y <= segment_y_next;
    end
  end

  // Symbol of the segment start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol <= '0;
    end else if (setup_start) begin
      symbol <= first_symbol;
    end else if (segment_advance && symbol_wrap) begin
      symbol <= '0;
    end else if (segment_advance) begin
      symbol <= symbol + 8'd1;
    end
  end

  // Frame start of x, kept for the wrap at symbol 150
  logic frame_load;
  logic frame_clk;

  assign frame_load = (step == STEP_FRAME);

  srch_clock_gate u_frame_gate (
    .clk       (clk),
    .enable    (frame_load),
    .scan_en   (scan_en),
    .gated_clk (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_x <= X_START;
    end else begin
      frame_x <= segment_x;
    end
  end

  // Replay, one chip per cycle
  logic replay_load;
  logic replay_clk;

  assign replay_load = replay_restart || replay_step;

  srch_clock_gate u_replay_gate (
    .clk       (clk),
    .enable    (replay_load),
    .scan_en   (scan_en),
    .gated_clk (replay_clk)
  );

  always_ff @(posedge replay_clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_x <= X_START;
      replay_y <= Y_START;
    end else if (replay_restart) begin
      replay_x <= segment_x;
      replay_y <= segment_y;
    end else begin
      replay_x <= matrix_apply(X_JUMP_1, replay_x);
      replay_y <= matrix_apply(Y_JUMP_1, replay_y);
    end
  end

  // Chip output, 1 for -1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_i <= 1'b0;
      chip_q <= 1'b0;
    end else begin
      chip_i <= replay_x[0] ^ replay_y[0];
      chip_q <= (^(replay_x & X_Q_TAPS)) ^ (^(replay_y & Y_Q_TAPS));
    end
  end

endmodule
