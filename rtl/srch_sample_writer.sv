// Sample writer

module srch_sample_writer
  import srch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Samples from the FIFO
  input  logic        sample_valid,
  input  logic [31:0] sample_data,
  input  logic        fe_in_reset,

  // Frame timing from the registers
  input  logic        frame_pos_write,
  input  logic [16:0] frame_pos_value,

  // Search window from the sequencer
  input  logic        search_active,
  input  logic [15:0] write_limit,

  // Position and count
  output logic [15:0] write_count,
  output logic [16:0] frame_pos_next,
  output logic [10:0] contiguous,
  output logic        timing_valid,
  output logic        discard_pulse,

  // Sample buffer write
  output logic        sb_write_en,
  output logic [15:0] sb_write_index,
  output logic [31:0] sb_write_data
);

  localparam logic [16:0] FRAME_POS_LAST = 17'(FRAME_SAMPLES - 1);
  localparam logic [10:0] CONTIGUOUS_MAX = '1;

  // Pause while the next position still holds a sample the search reads
  logic [15:0] limit_distance;
  logic        paused;
  logic        write;
  logic        discard;

  assign limit_distance = write_count - write_limit;
  assign paused = search_active & ~limit_distance[15];
  assign write = sample_valid & ~paused;
  assign discard = sample_valid & paused;

  // Frame position, where a sample in the cycle of a write counts before it
  logic frame_pos_clk;

  srch_clock_gate u_gate_frame_pos (
    .clk       (clk),
    .enable    (frame_pos_write | sample_valid),
    .scan_en   (scan_en),
    .gated_clk (frame_pos_clk)
  );

  always_ff @(posedge frame_pos_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_pos_next <= '0;
    end else if (frame_pos_write) begin
      frame_pos_next <= frame_pos_value;
    end else if (frame_pos_next == FRAME_POS_LAST) begin
      frame_pos_next <= '0;
    end else begin
      frame_pos_next <= frame_pos_next + 17'd1;
    end
  end

  // Write count
  logic count_clk;

  srch_clock_gate u_gate_count (
    .clk       (clk),
    .enable    (write),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
    end else begin
      write_count <= write_count + 16'd1;
    end
  end

  // Contiguous count, cleared by a pause, a frame position write or a front-end reset
  logic restart;
  logic contiguous_clk;

  assign restart = discard | frame_pos_write | fe_in_reset;

  srch_clock_gate u_gate_contiguous (
    .clk       (clk),
    .enable    (restart | (write && contiguous != CONTIGUOUS_MAX)),
    .scan_en   (scan_en),
    .gated_clk (contiguous_clk)
  );

  always_ff @(posedge contiguous_clk or negedge rst_n) begin
    if (!rst_n) begin
      contiguous <= '0;
    end else if (restart) begin
      contiguous <= '0;
    end else begin
      contiguous <= contiguous + 11'd1;
    end
  end

  // Timing valid and pulses. A front-end reset clears the timing once, as it
  // starts, so that software can give the frame position of the first
  // sample after the reset while the reset is still held.
  logic fe_in_reset_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_valid <= 1'b0;
      fe_in_reset_q <= 1'b0;
      discard_pulse <= 1'b0;
      sb_write_en <= 1'b0;
    end else begin
      if (frame_pos_write) begin
        timing_valid <= 1'b1;
      end else if (fe_in_reset && !fe_in_reset_q) begin
        timing_valid <= 1'b0;
      end
      fe_in_reset_q <= fe_in_reset;
      discard_pulse <= discard;
      sb_write_en <= write;
    end
  end

  // Sample buffer index and data
  logic buffer_clk;

  srch_clock_gate u_gate_buffer (
    .clk       (clk),
    .enable    (write),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_write_index <= '0;
      sb_write_data <= '0;
    end else begin
      sb_write_index <= write_count;
      sb_write_data <= sample_data;
    end
  end

  // Check that no write reaches the limit while a search runs
  logic [15:0] written_distance;

  assign written_distance = sb_write_index - write_limit;

  assert property (@(posedge clk) disable iff (!rst_n) !(sb_write_en && search_active) || written_distance[15])
    else $error("sample %0d written at or past the search's write limit", sb_write_index);

endmodule
