// Best paths and finger records

module srch_ranker
  import srch_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Solver results
  input  logic                    solve_start,
  input  logic                    result_valid,
  input  logic [5:0]              result_path,
  input  logic [15:0]             result_sinr,
  input  logic [5:0]              result_weight_exp,
  input  logic [3:0][11:0]        result_weights,
  input  logic                    solver_done,
  input  logic [15:0]             sinr_min,

  // Delay of a path from the active list
  output logic [5:0]              rank_list_index,
  input  logic [8:0]              rank_list_delay,

  // Finger records
  output logic                    fgr_valid,
  output logic [RECORD_WIDTH-1:0] fgr_data,
  input  logic                    fgr_ready,
  output logic                    records_done
);

  localparam int COUNT_BITS = $clog2(FINGERS + 1);

  typedef struct packed {
    logic [15:0]      sinr;
    logic [5:0]       path;
    logic [5:0]       weight_exp;
    logic [3:0][11:0] weights;
  } entry_t;

  entry_t                  entries [FINGERS];
  logic [COUNT_BITS-1:0]   kept;
  logic [FINGERS-1:0]      below;
  entry_t                  incoming;
  entry_t                  outgoing;
  logic [COUNT_BITS-1:0]   record_index;
  logic                    sending;
  logic                    load;
  logic                    last_record;
  logic                    clk_record;
  logic                    accepted;

  // Drop results below the floor at the input, so that the kept count never counts them
  assign accepted = result_valid && result_sinr >= sinr_min;

  assign incoming = '{sinr: result_sinr, path: result_path, weight_exp: result_weight_exp,
                      weights: result_weights};

  // Move the entries below a new result down one place. Equal fields keep the earlier path
  // first, because paths arrive in order.
  always_comb begin
    for (int i = 0; i < FINGERS; i++) begin
      below[i] = (COUNT_BITS'(i) >= kept) || (entries[i].sinr < result_sinr);
    end
  end

  for (genvar i = 0; i < FINGERS; i++) begin : g_entry
    logic   clk_entry;
    entry_t value;

    srch_clock_gate u_gate_entry (
      .clk       (clk),
      .enable    (accepted && below[i]),
      .scan_en   (scan_en),
      .gated_clk (clk_entry)
    );

    if (i == 0) begin : g_first
      always_ff @(posedge clk_entry or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= incoming;
        end
      end
    end else begin : g_next
      always_ff @(posedge clk_entry or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else if (below[i - 1]) begin
          value <= entries[i - 1];
        end else begin
          value <= incoming;
        end
      end
    end

    assign entries[i] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept <= '0;
    end else if (solve_start) begin
      kept <= '0;
    end else if (accepted && kept != COUNT_BITS'(FINGERS)) begin
      kept <= kept + 1'b1;
    end
  end

  // Send the kept entries once the solver is done
  assign outgoing = (record_index < COUNT_BITS'(FINGERS)) ? entries[record_index] : entries[0];
  assign rank_list_index = outgoing.path;
  assign last_record = (record_index + 1'b1 == kept);
  assign load = sending && (!fgr_valid || fgr_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      record_index <= '0;
      fgr_valid <= 1'b0;
      records_done <= 1'b0;
    end else begin
      records_done <= 1'b0;
      if (solver_done) begin
        record_index <= '0;
        sending <= (kept != '0);
        records_done <= (kept == '0);
      end else if (load) begin
        fgr_valid <= 1'b1;
        record_index <= record_index + 1'b1;
        sending <= !last_record;
      end else if (fgr_valid && fgr_ready) begin
        fgr_valid <= 1'b0;
      end
      if (fgr_valid && fgr_ready && fgr_data[RECORD_WIDTH-1]) begin
        records_done <= 1'b1;
      end
    end
  end

  srch_clock_gate u_gate_record (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (clk_record)
  );

  always_ff @(posedge clk_record or negedge rst_n) begin
    if (!rst_n) begin
      fgr_data <= '0;
    end else begin
      fgr_data <= {last_record, rank_list_delay, outgoing.sinr, outgoing.weight_exp,
                   outgoing.weights[0], outgoing.weights[1], outgoing.weights[2], outgoing.weights[3]};
    end
  end

endmodule
