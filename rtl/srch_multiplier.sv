// Two-stage multiply-add

module srch_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               issue,
  input  logic signed [17:0] operand_a,
  input  logic signed [17:0] operand_b,
  input  logic               accumulate,
  input  logic               use_addend,
  input  logic               subtract,
  input  logic signed [37:0] addend,
  output logic signed [37:0] result
);

  logic               sum_valid;
  logic signed [27:0] partial_low;
  logic signed [26:0] partial_high;
  logic               sum_accumulate;
  logic               sum_use_addend;
  logic               sum_subtract;
  logic               clk_partial;
  logic               clk_result;
  logic signed [37:0] base;
  logic signed [37:0] term_high;
  logic signed [37:0] term_low;

  // Gate each stage on its own valid
  srch_clock_gate u_gate_partial (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (clk_partial)
  );

  srch_clock_gate u_gate_result (
    .clk       (clk),
    .enable    (sum_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_result)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= issue;
    end
  end

  // Two 18 x 9 partial products
  always_ff @(posedge clk_partial or negedge rst_n) begin
    if (!rst_n) begin
      partial_low <= '0;
      partial_high <= '0;
      sum_accumulate <= 1'b0;
      sum_use_addend <= 1'b0;
      sum_subtract <= 1'b0;
    end else begin
      partial_low <= operand_a * $signed({1'b0, operand_b[8:0]});
      partial_high <= operand_a * $signed(operand_b[17:9]);
      sum_accumulate <= accumulate;
      sum_use_addend <= use_addend;
      sum_subtract <= subtract;
    end
  end

  // Add both partials to the base. A subtraction adds their complements and 2.
  always_comb begin
    if (sum_accumulate) begin
      base = result;
    end else if (sum_use_addend) begin
      base = addend;
    end else begin
      base = '0;
    end
    term_high = 38'(partial_high) <<< 9;
    term_low = 38'(partial_low);
    if (sum_subtract) begin
      term_high = ~term_high;
      term_low = ~term_low;
    end
  end

  always_ff @(posedge clk_result or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else begin
      result <= base + term_high + term_low + {36'd0, sum_subtract, 1'b0};
    end
  end

endmodule
