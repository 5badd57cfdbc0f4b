// Despreading lane

module srch_lane
  import srch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [31:0] sample,
  input  logic        chip_valid,
  input  logic        chip_first,
  input  logic        chip_last,
  input  logic        code_i,
  input  logic        code_q,

  output logic [3:0][SYMBOL_WIDTH-1:0] hold_sums
);

  typedef logic signed [SYMBOL_WIDTH-1:0] sum_t;
  typedef logic signed [9:0] term_t;

  // Product with the conjugate chip, 1 standing for -1 on each branch
  function automatic term_t signed_by(input logic [7:0] value, input logic negate);
    term_t extended;
    extended = term_t'($signed(value));
    return negate ? -extended : extended;
  endfunction

  term_t terms [4];

  always_comb begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      logic [7:0] in_phase;
      logic [7:0] quadrature;
      in_phase = sample[16 * antenna +: 8];
      quadrature = sample[16 * antenna + 8 +: 8];
      terms[2 * antenna] = signed_by(in_phase, code_i) + signed_by(quadrature, code_q);
      terms[2 * antenna + 1] = signed_by(quadrature, code_i) + signed_by(in_phase, !code_q);
    end
  end

  // Accumulators
  sum_t sums [4];
  sum_t sums_next [4];
  logic sums_clk;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      sums_next[k] = (chip_first ? sum_t'(0) : sums[k]) + sum_t'(terms[k]);
    end
  end

  srch_clock_gate u_sums_gate (
    .clk       (clk),
    .enable    (chip_valid),
    .scan_en   (scan_en),
    .gated_clk (sums_clk)
  );

  always_ff @(posedge sums_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        sums[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        sums[k] <= sums_next[k];
      end
    end
  end

  // Holding registers, loaded with the batch's last chip
  logic hold_load;
  logic hold_clk;

  assign hold_load = chip_valid && chip_last;

  srch_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_load),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_sums <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        hold_sums[k] <= sums_next[k];
      end
    end
  end

endmodule
