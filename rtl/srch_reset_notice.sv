// Reset notice between domains

module srch_reset_notice (
  input  logic source_clk,
  input  logic source_rst_n,
  output logic source_wait,
  input  logic target_clk,
  input  logic target_rst_n,
  output logic target_notice
);

  localparam int TAIL = 4;

  // Hold the notice from the source reset until the target has seen it
  logic hold;
  logic echo;

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      hold <= 1'b1;
    end else if (echo) begin
      hold <= 1'b0;
    end
  end

  // Carry the notice across and back as synchronized levels
  logic notice_seen;

  srch_sync_bit u_sync_notice (
    .clk   (target_clk),
    .rst_n (target_rst_n),
    .d     (hold),
    .q     (notice_seen)
  );

  srch_sync_bit u_sync_echo (
    .clk   (source_clk),
    .rst_n (source_rst_n),
    .d     (notice_seen),
    .q     (echo)
  );

  // Stretch both ends by four cycles, because the toggles and pointers that
  // the notice guards cross in four stages and may still be settling
  logic [TAIL-1:0] notice_tail;
  logic [TAIL-1:0] echo_tail;

  always_ff @(posedge target_clk or negedge target_rst_n) begin
    if (!target_rst_n) begin
      notice_tail <= '0;
    end else begin
      notice_tail <= {notice_tail[TAIL-2:0], notice_seen};
    end
  end

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      echo_tail <= '0;
    end else begin
      echo_tail <= {echo_tail[TAIL-2:0], echo};
    end
  end

  assign target_notice = notice_seen | (|notice_tail);
  assign source_wait = hold | echo | (|echo_tail);

endmodule
