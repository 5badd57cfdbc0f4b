// Weight and SINR solver

module srch_solver (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Job control
  input  logic                solve_start,
  input  logic [6:0]          active_count,
  input  logic [31:0]         diag_load,
  output logic                solver_done,

  // Path store reads through the estimator
  output logic                solver_read,
  output logic [3:0][7:0]     solver_address,
  input  logic [3:0][31:0]    ps_read_data,

  // One result per path
  output logic                result_valid,
  output logic [5:0]          result_path,
  output logic [15:0]         result_sinr,
  output logic [5:0]          result_weight_exp,
  output logic [3:0][11:0]    result_weights
);

  localparam int CYCLES = 24;
  localparam int MULTIPLIERS = 6;
  // Subtracting m x from 2^34 + 2^17 - 1 leaves e = 2^17 - ((m x) >> 17) in bits 34:17
  localparam logic signed [37:0] NEWTON_BIAS = 38'sh4_0001_ffff;

  typedef logic [16:0] seed_t;

  // Reciprocal seeds, round(2^20 / (8.5 + i))
  function automatic seed_t seed_of(input logic [2:0] index);
    case (index)
      3'd0:    seed_of = 17'd123362;
      3'd1:    seed_of = 17'd110376;
      3'd2:    seed_of = 17'd99864;
      3'd3:    seed_of = 17'd91181;
      3'd4:    seed_of = 17'd83886;
      3'd5:    seed_of = 17'd77672;
      3'd6:    seed_of = 17'd72316;
      default: seed_of = 17'd67650;
    endcase
  endfunction

  function automatic logic [5:0] bit_length(input logic [37:0] value);
    bit_length = '0;
    for (int i = 0; i < 38; i++) begin
      if (value[i]) begin
        bit_length = 6'(i + 1);
      end
    end
  endfunction

  // Flip negative values so that one bit length covers both signs
  function automatic logic [37:0] magnitude_bits(input logic signed [37:0] value);
    magnitude_bits = value ^ {38{value[37]}};
  endfunction

  logic                         busy;
  logic [CYCLES-1:0]            stage;
  logic [5:0]                   path;
  logic                         last_path;
  logic                         result_last;

  logic [MULTIPLIERS-1:0]       mul_issue;
  logic [MULTIPLIERS-1:0]       mul_accumulate;
  logic [MULTIPLIERS-1:0]       mul_use_addend;
  logic [MULTIPLIERS-1:0]       mul_subtract;
  logic signed [17:0]           mul_a [MULTIPLIERS];
  logic signed [17:0]           mul_b [MULTIPLIERS];
  logic signed [37:0]           mul_addend [MULTIPLIERS];
  logic signed [37:0]           mul_result [MULTIPLIERS];

  logic signed [17:0]           a0_capture;
  logic signed [17:0]           a1_capture;
  logic signed [17:0]           b0_capture;
  logic signed [17:0]           b1_capture;
  logic signed [37:0]           cross_real_sum;
  logic signed [37:0]           cross_imag_sum;

  logic signed [17:0]           a0;
  logic signed [17:0]           a1;
  logic signed [37:0]           loaded_power0;
  logic signed [37:0]           loaded_power1;
  logic [4:0]                   shift_r;
  logic signed [37:0]           v0;
  logic signed [17:0]           p;
  logic signed [17:0]           q;
  logic signed [17:0]           u;
  logic signed [17:0]           v;
  logic signed [35:0]           determinant;
  logic [16:0]                  m;
  logic [5:0]                   k_d;
  logic [16:0]                  x;
  logic [4:0]                   shift_g;
  logic signed [17:0]           g_scaled [4];
  logic [36:0]                  qf;
  logic [5:0]                   qf_zeros;
  logic                         qf_zero;
  logic [16:0]                  qn;
  logic signed [7:0]            weight_offset;
  logic signed [7:0]            sinr_offset;
  logic [5:0]                   weight_shift;
  logic signed [5:0]            weight_exp;
  logic                         weight_saturate;
  logic [5:0]                   prod_zeros;
  logic signed [7:0]            sinr_exp;

  logic [16:0]                  next_x;
  logic [5:0]                   det_zeros;
  logic [33:0]                  det_normalized;
  logic                         det_small;
  logic signed [37:0]           qf_sum;
  logic [36:0]                  qf_normalized;
  logic [4:0]                   shift_w;
  logic signed [7:0]            weight_exp_raw;
  logic [5:0]                   prod_length;
  logic signed [37:0]           weight_shifted [4];
  logic [37:0]                  prod_normalized;

  logic                         clk_capture;
  logic                         clk_cross;
  logic                         clk_scale;
  logic                         clk_det;
  logic                         clk_norm;
  logic                         clk_recip;
  logic                         clk_adjugate;
  logic                         clk_qf;
  logic                         clk_qn;
  logic                         clk_weight;
  logic                         clk_result;

  // Path sequence
  assign last_path = (7'(path) + 7'd1 >= active_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      stage <= '0;
      path <= '0;
      solver_done <= 1'b0;
      result_last <= 1'b0;
    end else begin
      solver_done <= 1'b0;
      stage <= {stage[CYCLES-2:0], 1'b0};
      if (solve_start) begin
        path <= '0;
        if (active_count == '0) begin
          solver_done <= 1'b1;
        end else begin
          busy <= 1'b1;
          stage <= CYCLES'(1);
        end
      end else if (busy && stage[CYCLES-1]) begin
        result_last <= last_path;
        if (last_path) begin
          busy <= 1'b0;
        end else begin
          path <= path + 6'd1;
          stage <= CYCLES'(1);
        end
      end
      if (result_valid && result_last) begin
        solver_done <= 1'b1;
      end
    end
  end

  // Read a0, a1, P0 and P1, then b0, b1, Cr and Ci
  assign solver_read = stage[0] | stage[1];

  always_comb begin
    if (stage[1]) begin
      solver_address[0] = {path, 2'd1};
      solver_address[1] = {path, 2'd3};
      solver_address[2] = {path, 2'd2};
      solver_address[3] = {path, 2'd3};
    end else begin
      solver_address[0] = {path, 2'd0};
      solver_address[1] = {path, 2'd2};
      solver_address[2] = {path, 2'd0};
      solver_address[3] = {path, 2'd1};
    end
  end

  // The capture flops hold a0 and a1 in cycle 3, then b0, b1, Cr and Ci until the next path is read,
  // so b0 and b1 are used there without a copy.
  assign a0_capture = ps_read_data[0][17:0];
  assign a1_capture = ps_read_data[1][17:0];
  assign b0_capture = ps_read_data[0][17:0];
  assign b1_capture = ps_read_data[1][17:0];
  assign cross_real_sum = 38'(signed'(ps_read_data[2])) <<< 2;
  assign cross_imag_sum = 38'(signed'(ps_read_data[3])) <<< 2;

  // Multiplier schedule
  always_comb begin
    mul_issue = '0;
    mul_accumulate = '0;
    mul_use_addend = '0;
    mul_subtract = '0;
    for (int i = 0; i < MULTIPLIERS; i++) begin
      mul_a[i] = '0;
      mul_b[i] = '0;
    end

    // Covariance products
    if (stage[3]) begin
      mul_issue[2:0] = 3'b111;
      mul_use_addend[2:0] = 3'b111;
      mul_subtract[2:0] = 3'b111;
      mul_a[0] = a0_capture;
      mul_b[0] = a0_capture;
      mul_a[1] = a1_capture;
      mul_b[1] = a1_capture;
      mul_a[2] = a0_capture;
      mul_b[2] = a1_capture;
    end
    if (stage[4]) begin
      mul_issue[4:0] = 5'b11111;
      mul_accumulate[2:0] = 3'b111;
      mul_use_addend[3] = 1'b1;
      mul_subtract[3:0] = 4'b1111;
      mul_a[0] = b0_capture;
      mul_b[0] = b0_capture;
      mul_a[1] = b1_capture;
      mul_b[1] = b1_capture;
      mul_a[2] = b0_capture;
      mul_b[2] = b1_capture;
      mul_a[3] = b0_capture;
      mul_b[3] = a1;
      mul_a[4] = a0;
      mul_b[4] = b1_capture;
    end

    // Determinant and adjugate products
    if (stage[8]) begin
      mul_issue = 6'b111111;
      mul_a[0] = p;
      mul_b[0] = q;
      mul_a[1] = u;
      mul_b[1] = u;
      mul_a[2] = v;
      mul_b[2] = v;
      mul_a[3] = q;
      mul_b[3] = a0;
      mul_a[4] = q;
      mul_b[4] = b0_capture;
      mul_a[5] = p;
      mul_b[5] = a1;
    end
    if (stage[9]) begin
      mul_issue = 6'b111010;
      mul_accumulate = 6'b111000;
      mul_subtract = 6'b111000;
      mul_a[1] = p;
      mul_b[1] = b1_capture;
      mul_a[3] = u;
      mul_b[3] = a1;
      mul_a[4] = u;
      mul_b[4] = b1_capture;
      mul_a[5] = u;
      mul_b[5] = a0;
    end
    if (stage[10]) begin
      mul_issue = 6'b111010;
      mul_accumulate = 6'b111010;
      mul_subtract = 6'b110010;
      mul_a[1] = u;
      mul_b[1] = b0_capture;
      mul_a[3] = v;
      mul_b[3] = b1_capture;
      mul_a[4] = v;
      mul_b[4] = a1;
      mul_a[5] = v;
      mul_b[5] = b0_capture;
    end
    if (stage[11]) begin
      mul_issue[1] = 1'b1;
      mul_accumulate[1] = 1'b1;
      mul_a[1] = v;
      mul_b[1] = a0;
    end

    // Newton iterations
    if (stage[12] || stage[16]) begin
      mul_issue[0] = 1'b1;
      mul_use_addend[0] = 1'b1;
      mul_subtract[0] = 1'b1;
      mul_a[0] = signed'({1'b0, m});
      mul_b[0] = stage[12] ? signed'({1'b0, x}) : signed'({1'b0, next_x});
    end
    if (stage[14] || stage[18]) begin
      mul_issue[0] = 1'b1;
      mul_a[0] = signed'({1'b0, x});
      mul_b[0] = mul_result[0][34:17];
    end

    // Quadratic form products
    if (stage[15]) begin
      mul_issue = 6'b111010;
      mul_a[3] = a0;
      mul_b[3] = g_scaled[0];
      mul_a[4] = b0_capture;
      mul_b[4] = g_scaled[1];
      mul_a[5] = a1;
      mul_b[5] = g_scaled[2];
      mul_a[1] = b1_capture;
      mul_b[1] = g_scaled[3];
    end

    // Weight and SINR products
    if (stage[20]) begin
      mul_issue = 6'b111011;
      mul_a[0] = g_scaled[0];
      mul_a[3] = g_scaled[1];
      mul_a[4] = g_scaled[2];
      mul_a[5] = g_scaled[3];
      mul_a[1] = signed'({1'b0, qn});
      for (int i = 0; i < MULTIPLIERS; i++) begin
        mul_b[i] = signed'({1'b0, next_x});
      end
    end
  end

  // Addends of the chained sums
  assign next_x = (|mul_result[0][37:33]) ? 17'h1ffff : mul_result[0][32:16];

  always_comb begin
    for (int i = 0; i < MULTIPLIERS; i++) begin
      mul_addend[i] = '0;
    end
    mul_addend[0] = stage[4] ? loaded_power0 : NEWTON_BIAS;
    mul_addend[1] = loaded_power1;
    mul_addend[2] = cross_real_sum;
    mul_addend[3] = cross_imag_sum;
  end

  for (genvar i = 0; i < MULTIPLIERS; i++) begin : g_multiplier
    srch_multiplier u_multiplier (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .issue      (mul_issue[i]),
      .operand_a  (mul_a[i]),
      .operand_b  (mul_b[i]),
      .accumulate (mul_accumulate[i]),
      .use_addend (mul_use_addend[i]),
      .subtract   (mul_subtract[i]),
      .addend     (mul_addend[i]),
      .result     (mul_result[i])
    );
  end

  // Keep a0, a1 and the loaded powers in cycle 3
  srch_clock_gate u_gate_capture (
    .clk       (clk),
    .enable    (stage[3]),
    .scan_en   (scan_en),
    .gated_clk (clk_capture)
  );

  always_ff @(posedge clk_capture or negedge rst_n) begin
    if (!rst_n) begin
      a0 <= '0;
      a1 <= '0;
      loaded_power0 <= '0;
      loaded_power1 <= '0;
    end else begin
      a0 <= a0_capture;
      a1 <= a1_capture;
      loaded_power0 <= 38'(diag_load) + (38'(signed'(ps_read_data[2])) <<< 2);
      loaded_power1 <= 38'(diag_load) + (38'(signed'(ps_read_data[3])) <<< 2);
    end
  end

  // Find sR and v0 in cycle 6
  srch_clock_gate u_gate_cross (
    .clk       (clk),
    .enable    (stage[6]),
    .scan_en   (scan_en),
    .gated_clk (clk_cross)
  );

  always_ff @(posedge clk_cross or negedge rst_n) begin
    if (!rst_n) begin
      shift_r <= '0;
      v0 <= '0;
    end else begin
      shift_r <= scale_shift(bit_length((mul_result[0][37] ? 38'd0 : mul_result[0])
                                        | (mul_result[1][37] ? 38'd0 : mul_result[1])), 6'd17);
      v0 <= mul_result[3] + mul_result[4];
    end
  end

  // Shift that brings a bit length down to the given width
  function automatic logic [4:0] scale_shift(input logic [5:0] length, input logic [5:0] width);
    scale_shift = (length > width) ? 5'(length - width) : 5'd0;
  endfunction

  // Scale to p, q, u and v in cycle 7
  srch_clock_gate u_gate_scale (
    .clk       (clk),
    .enable    (stage[7]),
    .scan_en   (scan_en),
    .gated_clk (clk_scale)
  );

  always_ff @(posedge clk_scale or negedge rst_n) begin
    if (!rst_n) begin
      p <= '0;
      q <= '0;
      u <= '0;
      v <= '0;
    end else begin
      p <= 18'(mul_result[0] >>> shift_r);
      q <= 18'(mul_result[1] >>> shift_r);
      u <= 18'(mul_result[2] >>> shift_r);
      v <= 18'(v0 >>> shift_r);
    end
  end

  // Sum the determinant in cycle 10
  srch_clock_gate u_gate_det (
    .clk       (clk),
    .enable    (stage[10]),
    .scan_en   (scan_en),
    .gated_clk (clk_det)
  );

  always_ff @(posedge clk_det or negedge rst_n) begin
    if (!rst_n) begin
      determinant <= '0;
    end else begin
      determinant <= 36'(mul_result[0] - mul_result[1] - mul_result[2]);
    end
  end

  // Normalize the determinant in cycle 11
  assign det_small = determinant[35] || (determinant == '0);
  assign det_zeros = 6'd34 - bit_length(38'(determinant[33:0]));
  assign det_normalized = determinant[33:0] << det_zeros;

  srch_clock_gate u_gate_norm (
    .clk       (clk),
    .enable    (stage[11]),
    .scan_en   (scan_en),
    .gated_clk (clk_norm)
  );

  always_ff @(posedge clk_norm or negedge rst_n) begin
    if (!rst_n) begin
      m <= '0;
      k_d <= '0;
    end else begin
      m <= det_small ? 17'h10000 : det_normalized[33:17];
      k_d <= det_small ? 6'd1 : 6'd34 - det_zeros;
    end
  end

  // Hold the seed, then the first iterate
  srch_clock_gate u_gate_recip (
    .clk       (clk),
    .enable    (stage[11] | stage[16]),
    .scan_en   (scan_en),
    .gated_clk (clk_recip)
  );

  always_ff @(posedge clk_recip or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
    end else if (stage[11]) begin
      x <= det_small ? seed_of(3'd0) : seed_of(det_normalized[32:30]);
    end else begin
      x <= next_x;
    end
  end

  // Find sG in cycle 13
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_g <= '0;
    end else if (stage[13]) begin
      shift_g <= scale_shift(bit_length(magnitude_bits(mul_result[3]) | magnitude_bits(mul_result[4])
                                        | magnitude_bits(mul_result[5]) | magnitude_bits(mul_result[1])),
                             6'd17);
    end
  end

  // Scale g0r, g0i, g1r and g1i in cycle 14
  srch_clock_gate u_gate_adjugate (
    .clk       (clk),
    .enable    (stage[14]),
    .scan_en   (scan_en),
    .gated_clk (clk_adjugate)
  );

  always_ff @(posedge clk_adjugate or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        g_scaled[i] <= '0;
      end
    end else begin
      g_scaled[0] <= 18'(mul_result[3] >>> shift_g);
      g_scaled[1] <= 18'(mul_result[4] >>> shift_g);
      g_scaled[2] <= 18'(mul_result[5] >>> shift_g);
      g_scaled[3] <= 18'(mul_result[1] >>> shift_g);
    end
  end

  // Sum the quadratic form in cycle 17
  assign qf_sum = mul_result[3] + mul_result[4] + mul_result[5] + mul_result[1];

  srch_clock_gate u_gate_qf (
    .clk       (clk),
    .enable    (stage[17]),
    .scan_en   (scan_en),
    .gated_clk (clk_qf)
  );

  always_ff @(posedge clk_qf or negedge rst_n) begin
    if (!rst_n) begin
      qf <= '0;
    end else begin
      qf <= qf_sum[37] ? 37'd0 : qf_sum[36:0];
    end
  end

  // Count the leading zeros of qf in cycle 18
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      qf_zeros <= '0;
      qf_zero <= 1'b0;
      weight_offset <= '0;
      sinr_offset <= '0;
    end else if (stage[18]) begin
      qf_zeros <= 6'd37 - bit_length({1'b0, qf});
      qf_zero <= (qf == '0);
      weight_offset <= 8'(shift_g) - 8'(shift_r) - 8'(k_d) - 8'sd14;
      sinr_offset <= 8'(bit_length({1'b0, qf})) + 8'(shift_g) - 8'(shift_r) - 8'(k_d) - 8'sd2;
    end
  end

  // Normalize qf in cycle 19
  srch_clock_gate u_gate_qn (
    .clk       (clk),
    .enable    (stage[19]),
    .scan_en   (scan_en),
    .gated_clk (clk_qn)
  );

  assign qf_normalized = qf << qf_zeros;

  always_ff @(posedge clk_qn or negedge rst_n) begin
    if (!rst_n) begin
      qn <= '0;
    end else begin
      qn <= qf_normalized[36:20];
    end
  end

  // Find sW and the exponents in cycle 22
  assign shift_w = scale_shift(bit_length(magnitude_bits(mul_result[0]) | magnitude_bits(mul_result[3])
                                          | magnitude_bits(mul_result[4]) | magnitude_bits(mul_result[5])),
                               6'd11);
  assign weight_exp_raw = 8'(shift_w) + weight_offset;
  assign prod_length = bit_length(mul_result[1]);

  srch_clock_gate u_gate_weight (
    .clk       (clk),
    .enable    (stage[22]),
    .scan_en   (scan_en),
    .gated_clk (clk_weight)
  );

  always_ff @(posedge clk_weight or negedge rst_n) begin
    if (!rst_n) begin
      weight_shift <= '0;
      weight_exp <= '0;
      weight_saturate <= 1'b0;
      prod_zeros <= '0;
      sinr_exp <= '0;
    end else begin
      // Exponents below -32 shift the fields further instead
      if (weight_exp_raw < -8'sd32) begin
        weight_shift <= 6'(-8'sd32 - weight_offset);
        weight_exp <= -6'sd32;
      end else if (weight_exp_raw > 8'sd31) begin
        weight_shift <= 6'(shift_w);
        weight_exp <= 6'sd31;
      end else begin
        weight_shift <= 6'(shift_w);
        weight_exp <= 6'(weight_exp_raw);
      end
      weight_saturate <= (weight_exp_raw > 8'sd31);
      prod_zeros <= 6'd38 - prod_length;
      sinr_exp <= 8'(prod_length) + sinr_offset;
    end
  end

  // Form the fields and the SINR code in cycle 23
  assign prod_normalized = mul_result[1] << prod_zeros;

  always_comb begin
    weight_shifted[0] = mul_result[0] >>> weight_shift;
    weight_shifted[1] = mul_result[3] >>> weight_shift;
    weight_shifted[2] = mul_result[4] >>> weight_shift;
    weight_shifted[3] = mul_result[5] >>> weight_shift;
  end

  srch_clock_gate u_gate_result (
    .clk       (clk),
    .enable    (stage[23]),
    .scan_en   (scan_en),
    .gated_clk (clk_result)
  );

  always_ff @(posedge clk_result or negedge rst_n) begin
    if (!rst_n) begin
      result_path <= '0;
      result_sinr <= '0;
      result_weight_exp <= '0;
      result_weights <= '0;
    end else begin
      result_path <= path;
      result_weight_exp <= weight_exp;
      for (int i = 0; i < 4; i++) begin
        if (weight_saturate && weight_shifted[i] != '0) begin
          result_weights[i] <= weight_shifted[i][37] ? 12'h800 : 12'h7ff;
        end else begin
          result_weights[i] <= weight_shifted[i][11:0];
        end
      end
      if (qf_zero || sinr_exp < 8'sd1) begin
        result_sinr <= '0;
      end else if (sinr_exp > 8'sd63) begin
        result_sinr <= 16'hffff;
      end else begin
        result_sinr <= {sinr_exp[5:0], prod_normalized[36:27]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= stage[23];
    end
  end

  // Every path's result within 24 cycles of its first path-store read
  logic [4:0] read_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_age <= '0;
    end else if (stage[1]) begin
      read_age <= 5'd1;
    end else if (result_valid) begin
      read_age <= '0;
    end else if (read_age != '0) begin
      read_age <= read_age + 5'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) read_age < 5'd24 || result_valid)
    else $error("solver result later than 24 cycles after the path-store read");

endmodule
