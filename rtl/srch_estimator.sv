// Path estimate accumulator

module srch_estimator
  import srch_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Search control
  input  logic                                search_start,
  input  logic                                search_abort,
  input  logic [1:0]                          est_shift,
  output logic                                estimator_idle,

  // Active candidate list
  input  logic [6:0]                          active_count,
  output logic [5:0]                          est_list_index,
  input  logic [8:0]                          est_list_delay,

  // Batch results of the lanes
  input  logic                                batch_ready,
  input  logic [1:0]                          batch_segment,
  input  logic [8:0]                          batch_base,
  input  logic                                batch_last,
  input  logic [LANES-1:0][3:0][SYMBOL_WIDTH-1:0] hold_sums,

  // Solver reads
  input  logic                                solver_read,
  input  logic [3:0][7:0]                     solver_address,
  output logic [3:0][31:0]                    ps_read_data,

  // Register window reads
  input  logic                                win_req,
  input  logic [1:0]                          win_sel,
  input  logic [8:0]                          win_addr,
  output logic                                ps_win_ack,
  output logic [31:0]                         ps_win_data
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam logic signed [14:0] Y_LIMIT = 15'sd16383;

  // Sequence of one candidate, step 0 walks the list
  localparam logic [3:0] STEP_WALK = 4'd0;
  localparam logic [3:0] STEP_LOAD = 4'd1;
  localparam logic [3:0] STEP_SCALE = 4'd2;
  localparam logic [3:0] STEP_LAST = 4'd13;

  logic                     busy;
  logic [3:0]               step;
  logic [6:0]               list_pointer;
  logic [8:0]               base;
  logic                     accumulate;
  logic                     final_batch;
  logic [5:0]               path;
  logic [LANE_BITS-1:0]     lane;
  logic                     candidate_hit;
  logic [9:0]               batch_end;

  logic [3:0][SYMBOL_WIDTH-1:0] y_raw;
  logic signed [14:0]       y [4];
  logic signed [17:0]       y_shifted [4];

  logic                     mul_issue;
  logic                     mul_accumulate;
  logic                     mul_subtract;
  logic signed [17:0]       mul_a;
  logic signed [17:0]       mul_b;
  logic signed [37:0]       mul_result;

  logic                     read_issue;
  logic                     write_issue;
  logic [1:0]               word;
  logic [31:0]              ps0_sum;
  logic [31:0]              ps1_sum;

  logic                     win_pending;
  logic                     win_ps1;
  logic [7:0]               win_word;
  logic                     win_issue;
  logic [1:0]               win_flight;

  // Macro inputs
  logic                     ps0_port0_en;
  logic                     ps1_port0_en;
  logic                     port0_write;
  logic [7:0]               ps0_port0_addr;
  logic [7:0]               ps1_port0_addr;
  logic [31:0]              ps0_wdata;
  logic [31:0]              ps1_wdata;
  logic                     ps0_port1_en;
  logic                     ps1_port1_en;
  logic [7:0]               ps0_port1_addr;
  logic [7:0]               ps1_port1_addr;
  logic [31:0]              ps0_port0_rdata;
  logic [31:0]              ps0_port1_rdata;
  logic [31:0]              ps1_port0_rdata;
  logic [31:0]              ps1_port1_rdata;
  logic [3:0]               capture_due;
  logic [31:0]              macro_rdata [4];

  logic                     clk_select;
  logic                     clk_raw;
  logic                     clk_scaled;
  logic                     clk_port0;
  logic                     clk_wdata;
  logic                     clk_port1;

  // List walk
  assign est_list_index = list_pointer[5:0];
  assign batch_end = 10'(base) + 10'(LANES);
  assign candidate_hit = (list_pointer < active_count) && (10'(est_list_delay) < batch_end);
  assign estimator_idle = !busy && !batch_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= STEP_WALK;
      list_pointer <= '0;
      base <= '0;
      accumulate <= 1'b0;
      final_batch <= 1'b0;
    end else if (search_start || search_abort) begin
      busy <= 1'b0;
      step <= STEP_WALK;
      list_pointer <= '0;
    end else if (batch_ready) begin
      busy <= 1'b1;
      step <= STEP_WALK;
      base <= batch_base;
      accumulate <= (batch_segment != 2'd0);
      final_batch <= batch_last;
      if (batch_base == '0) begin
        list_pointer <= '0;
      end
    end else if (busy) begin
      if (step == STEP_WALK) begin
        if (candidate_hit) begin
          list_pointer <= list_pointer + 7'd1;
          step <= STEP_LOAD;
        end else begin
          busy <= 1'b0;
        end
      end else if (step == STEP_LAST) begin
        step <= STEP_WALK;
      end else begin
        step <= step + 4'd1;
      end
    end
  end

  // Path and lane of the candidate found
  srch_clock_gate u_gate_select (
    .clk       (clk),
    .enable    (busy && step == STEP_WALK && candidate_hit),
    .scan_en   (scan_en),
    .gated_clk (clk_select)
  );

  always_ff @(posedge clk_select or negedge rst_n) begin
    if (!rst_n) begin
      path <= '0;
      lane <= '0;
    end else begin
      path <= list_pointer[5:0];
      lane <= LANE_BITS'(est_list_delay - base);
    end
  end

  // Take the lane's four symbol sums
  srch_clock_gate u_gate_raw (
    .clk       (clk),
    .enable    (busy && step == STEP_LOAD),
    .scan_en   (scan_en),
    .gated_clk (clk_raw)
  );

  always_ff @(posedge clk_raw or negedge rst_n) begin
    if (!rst_n) begin
      y_raw <= '0;
    end else begin
      y_raw <= hold_sums[lane];
    end
  end

  // Scale and clamp to y
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      y_shifted[k] = signed'(y_raw[k]) >>> est_shift;
    end
  end

  srch_clock_gate u_gate_scaled (
    .clk       (clk),
    .enable    (busy && step == STEP_SCALE),
    .scan_en   (scan_en),
    .gated_clk (clk_scaled)
  );

  always_ff @(posedge clk_scaled or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        y[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (y_shifted[k] > 18'(Y_LIMIT)) begin
          y[k] <= Y_LIMIT;
        end else if (y_shifted[k] < -18'(Y_LIMIT)) begin
          y[k] <= -Y_LIMIT;
        end else begin
          y[k] <= 15'(y_shifted[k]);
        end
      end
    end
  end

  // Sum the products in pairs
  always_comb begin
    mul_issue = busy && step >= 4'd3 && step <= 4'd10;
    mul_accumulate = !step[0];
    mul_subtract = (step == 4'd10);
    case (step)
      4'd3:    begin mul_a = 18'(y[0]); mul_b = 18'(y[0]); end
      4'd4:    begin mul_a = 18'(y[1]); mul_b = 18'(y[1]); end
      4'd5:    begin mul_a = 18'(y[2]); mul_b = 18'(y[2]); end
      4'd6:    begin mul_a = 18'(y[3]); mul_b = 18'(y[3]); end
      4'd7:    begin mul_a = 18'(y[0]); mul_b = 18'(y[2]); end
      4'd8:    begin mul_a = 18'(y[1]); mul_b = 18'(y[3]); end
      4'd9:    begin mul_a = 18'(y[1]); mul_b = 18'(y[2]); end
      default: begin mul_a = 18'(y[0]); mul_b = 18'(y[3]); end
    endcase
  end

  srch_multiplier u_multiplier (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .issue      (mul_issue),
    .operand_a  (mul_a),
    .operand_b  (mul_b),
    .accumulate (mul_accumulate),
    .use_addend (1'b0),
    .subtract   (mul_subtract),
    .addend     ('0),
    .result     (mul_result)
  );

  // Word k is read at step 3 + 2k and written at step 6 + 2k
  assign read_issue = busy && accumulate && (step == 4'd3 || step == 4'd5 || step == 4'd7 || step == 4'd9);
  assign write_issue = busy && (step == 4'd6 || step == 4'd8 || step == 4'd10 || step == 4'd12);
  assign word = write_issue ? 2'(step[3:1] - 3'd3) : 2'(step[3:1] - 3'd1);
  assign ps0_sum = 32'(signed'(y[word])) + (accumulate ? ps_read_data[1] : 32'd0);
  assign ps1_sum = mul_result[31:0] + (accumulate ? ps_read_data[3] : 32'd0);

  // Window reads wait for an idle path store
  assign win_issue = win_pending && !busy && !solver_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_pending <= 1'b0;
      win_ps1 <= 1'b0;
      win_word <= '0;
      win_flight <= '0;
      ps_win_ack <= 1'b0;
    end else begin
      if (win_req && (win_sel == 2'd1 || win_sel == 2'd2)) begin
        win_pending <= 1'b1;
        win_ps1 <= (win_sel == 2'd2);
        win_word <= win_addr[7:0];
      end else if (win_issue) begin
        win_pending <= 1'b0;
      end
      win_flight <= {win_flight[0], win_issue};
      ps_win_ack <= win_flight[1];
    end
  end

  assign ps_win_data = win_ps1 ? ps_read_data[3] : ps_read_data[1];

  // Port 0 writes estimates and serves solver reads
  srch_clock_gate u_gate_port0 (
    .clk       (clk),
    .enable    (write_issue || solver_read),
    .scan_en   (scan_en),
    .gated_clk (clk_port0)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ps0_port0_en <= 1'b0;
      ps1_port0_en <= 1'b0;
      port0_write <= 1'b0;
    end else begin
      ps0_port0_en <= write_issue || solver_read;
      ps1_port0_en <= write_issue || solver_read;
      port0_write <= write_issue;
    end
  end

  always_ff @(posedge clk_port0 or negedge rst_n) begin
    if (!rst_n) begin
      ps0_port0_addr <= '0;
      ps1_port0_addr <= '0;
    end else if (write_issue) begin
      ps0_port0_addr <= {path, word};
      ps1_port0_addr <= {path, word};
    end else begin
      ps0_port0_addr <= solver_address[0];
      ps1_port0_addr <= solver_address[2];
    end
  end

  srch_clock_gate u_gate_wdata (
    .clk       (clk),
    .enable    (write_issue),
    .scan_en   (scan_en),
    .gated_clk (clk_wdata)
  );

  always_ff @(posedge clk_wdata or negedge rst_n) begin
    if (!rst_n) begin
      ps0_wdata <= '0;
      ps1_wdata <= '0;
    end else begin
      ps0_wdata <= ps0_sum;
      ps1_wdata <= ps1_sum;
    end
  end

  // Port 1 serves estimate, solver and window reads
  srch_clock_gate u_gate_port1 (
    .clk       (clk),
    .enable    (read_issue || solver_read || win_issue),
    .scan_en   (scan_en),
    .gated_clk (clk_port1)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ps0_port1_en <= 1'b0;
      ps1_port1_en <= 1'b0;
    end else begin
      ps0_port1_en <= read_issue || solver_read || (win_issue && !win_ps1);
      ps1_port1_en <= read_issue || solver_read || (win_issue && win_ps1);
    end
  end

  always_ff @(posedge clk_port1 or negedge rst_n) begin
    if (!rst_n) begin
      ps0_port1_addr <= '0;
      ps1_port1_addr <= '0;
    end else if (read_issue) begin
      ps0_port1_addr <= {path, word};
      ps1_port1_addr <= {path, word};
    end else if (solver_read) begin
      ps0_port1_addr <= solver_address[1];
      ps1_port1_addr <= solver_address[3];
    end else begin
      ps0_port1_addr <= win_word;
      ps1_port1_addr <= win_word;
    end
  end

  srch_sram_256x32 u_ps0 (
    .clk         (clk),
    .port0_en    (ps0_port0_en),
    .port0_write (port0_write),
    .port0_addr  (ps0_port0_addr),
    .port0_wdata (ps0_wdata),
    .port0_rdata (ps0_port0_rdata),
    .port1_en    (ps0_port1_en),
    .port1_addr  (ps0_port1_addr),
    .port1_rdata (ps0_port1_rdata)
  );

  srch_sram_256x32 u_ps1 (
    .clk         (clk),
    .port0_en    (ps1_port0_en),
    .port0_write (port0_write),
    .port0_addr  (ps1_port0_addr),
    .port0_wdata (ps1_wdata),
    .port0_rdata (ps1_port0_rdata),
    .port1_en    (ps1_port1_en),
    .port1_addr  (ps1_port1_addr),
    .port1_rdata (ps1_port1_rdata)
  );

  // Capture read data in the cycle after each read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_due <= '0;
    end else begin
      capture_due <= {ps1_port1_en, ps1_port0_en && !port0_write,
                      ps0_port1_en, ps0_port0_en && !port0_write};
    end
  end

  assign macro_rdata[0] = ps0_port0_rdata;
  assign macro_rdata[1] = ps0_port1_rdata;
  assign macro_rdata[2] = ps1_port0_rdata;
  assign macro_rdata[3] = ps1_port1_rdata;

  for (genvar i = 0; i < 4; i++) begin : g_capture
    logic        clk_data;
    logic [31:0] data;

    srch_clock_gate u_gate_capture (
      .clk       (clk),
      .enable    (capture_due[i]),
      .scan_en   (scan_en),
      .gated_clk (clk_data)
    );

    always_ff @(posedge clk_data or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= macro_rdata[i];
      end
    end

    assign ps_read_data[i] = data;
  end

  // Each batch must be done before the next one arrives
  assert property (@(posedge clk) disable iff (!rst_n) !batch_ready || !busy)
    else $error("estimator still busy at the next batch");

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(busy && step == STEP_WALK && candidate_hit) || est_list_delay >= base)
    else $error("candidate list out of order");

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(busy && step == STEP_WALK && !candidate_hit && final_batch) || list_pointer == active_count)
    else $error("candidates left without an estimate at the end of the search");

endmodule
