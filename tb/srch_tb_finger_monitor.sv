// Finger record sink of the testbench

`timescale 1ns/1ps

module srch_tb_finger_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fgr_valid,
  input  logic [79:0] fgr_data,
  output logic        fgr_ready,
  input  logic [1:0]  ready_mode,
  input  logic [31:0] seed,
  output logic        accepted,
  output logic [79:0] accepted_data,
  output logic [3:0]  violation
);

  localparam logic [1:0] READY_ALWAYS = 2'd0;
  localparam logic [1:0] READY_RANDOM = 2'd1;
  localparam logic [1:0] READY_HOLD = 2'd2;

  localparam logic [3:0] VALID_IN_RESET = 4'd1;
  localparam logic [3:0] VALID_WITHDRAWN = 4'd2;
  localparam logic [3:0] DATA_CHANGED = 4'd3;
  localparam logic [3:0] VALID_UNKNOWN = 4'd4;

  int unsigned random_state = '0;
  int unsigned stall_left = '0;
  bit waiting = '0;
  logic [79:0] waiting_data = '0;
  int unsigned longest_wait = '0;
  int unsigned wait_cycles = '0;

  initial begin
    fgr_ready = 1'b0;
    accepted = 1'b0;
    accepted_data = '0;
    violation = '0;
    random_state = 32'h9e37_79b9;
    stall_left = 0;
  end

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Outputs are judged from the first reset on, and a reset takes a waiting record away legally
  bit armed = '0;

  always @(negedge rst_n) begin
    armed = 1'b1;
    waiting = 1'b0;
  end

  // Check the record protocol and collect transfers
  always @(posedge clk) begin
    accepted <= 1'b0;
    if (!armed) begin
      waiting = 1'b0;
    end else if (!rst_n) begin
      if (fgr_valid !== 1'b0) violation <= VALID_IN_RESET;
      waiting = 1'b0;
    end else if ($isunknown(fgr_valid)) begin
      violation <= VALID_UNKNOWN;
    end else begin
      if (waiting && !fgr_valid) violation <= VALID_WITHDRAWN;
      if (waiting && fgr_valid && fgr_data !== waiting_data) violation <= DATA_CHANGED;
      if (fgr_valid && fgr_ready) begin
        accepted <= 1'b1;
        accepted_data <= fgr_data;
        waiting = 1'b0;
        wait_cycles = 0;
      end else if (fgr_valid) begin
        waiting = 1'b1;
        waiting_data = fgr_data;
        wait_cycles++;
        if (wait_cycles > longest_wait) longest_wait = wait_cycles;
      end else begin
        waiting = 1'b0;
      end
    end
  end

  // Drive the ready of the rake block. The seed is taken in this clocked block, because Verilator
  // runs a block that waits on the seed alone as combinational logic, which holds the generator still.
  logic [31:0] seed_taken = '0;

  always @(posedge clk) begin
    if (seed !== seed_taken) begin
      seed_taken = seed;
      random_state = seed ^ 32'h9e37_79b9;
      if (random_state == 0) random_state = 1;
    end
    case (ready_mode)
      READY_ALWAYS: fgr_ready <= 1'b1;
      READY_HOLD: fgr_ready <= 1'b0;
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          fgr_ready <= 1'b0;
        end else begin
          int unsigned draw;
          draw = random_next();
          if (draw % 61 == 0) begin
            stall_left = 8 + (draw >> 8) % 120;
            fgr_ready <= 1'b0;
          end else begin
            fgr_ready <= (draw >> 4) % 100 < 55;
          end
        end
      end
    endcase
  end

endmodule
