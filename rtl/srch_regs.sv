// Register file

module srch_regs
  import srch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Accesses from the bridge
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_slverr,

  // Configuration
  output logic        enable,
  output logic [12:0] code_number,
  output logic [4:0]  energy_shift,
  output logic [1:0]  est_shift,
  output logic [31:0] diag_load,
  output logic        trigger,
  output logic        lists_clear,
  output logic        frame_pos_write,
  output logic [16:0] frame_pos_value,
  output logic [15:0] sinr_min,

  // Engine
  input  logic        busy,
  input  logic        waiting,
  input  logic        done_pulse,
  input  logic        aborted_pulse,
  input  logic        dropped_pulse,
  input  logic [19:0] search_cycles,
  input  logic        search_cycles_load,

  // Sample writer
  input  logic        discard_pulse,
  input  logic        timing_valid,
  input  logic [16:0] frame_pos_next,
  input  logic [10:0] contiguous,

  // Candidate list
  input  logic [6:0]  active_count,
  output logic [5:0]  win_list_index,
  input  logic [8:0]  win_list_delay,

  // Energy profile and path store windows
  output logic        win_req,
  output logic [1:0]  win_sel,
  output logic [8:0]  win_addr,
  input  logic        ep_win_ack,
  input  logic [31:0] ep_win_data,
  input  logic        ps_win_ack,
  input  logic [31:0] ps_win_data
);

  localparam logic [11:0] ADDR_CAP = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h001;
  localparam logic [11:0] ADDR_CMD = 12'h002;
  localparam logic [11:0] ADDR_STATUS = 12'h003;
  localparam logic [11:0] ADDR_CODE = 12'h004;
  localparam logic [11:0] ADDR_FRAME_POS = 12'h005;
  localparam logic [11:0] ADDR_SCALE = 12'h006;
  localparam logic [11:0] ADDR_LOAD = 12'h007;
  localparam logic [11:0] ADDR_CANDIDATES = 12'h008;
  localparam logic [11:0] ADDR_SEARCHES = 12'h009;
  localparam logic [11:0] ADDR_DISCARDS = 12'h00A;
  localparam logic [11:0] ADDR_DROPS = 12'h00B;
  localparam logic [11:0] ADDR_SEARCH_CYCLES = 12'h00C;
  localparam logic [11:0] ADDR_SAMPLES = 12'h00D;
  localparam logic [11:0] ADDR_SINR_MIN = 12'h00E;

  localparam logic [1:0] WINDOW_EP = 2'd0;
  localparam logic [1:0] WINDOW_PS0 = 2'd1;
  localparam logic [1:0] WINDOW_PS1 = 2'd2;

  localparam logic [16:0] FRAME_POS_LAST = 17'(FRAME_SAMPLES - 1);
  localparam logic [7:0] REVISION = 8'd1;
  localparam logic [31:0] CAP_VALUE = {REVISION, 8'(PATHS), 8'(FINGERS), 8'(LANES)};

  logic        done;
  logic        aborted;
  logic        dropped;
  logic [15:0] searches;
  logic [15:0] discards;
  logic [15:0] drops;
  logic [19:0] last_search_cycles;

  logic        window_wait;
  logic        window_ack;
  logic [31:0] window_data;

  // Address decode
  logic is_ep;
  logic is_ps0;
  logic is_ps1;
  logic is_window;
  logic is_list;
  logic is_config;
  logic is_register;

  assign is_ep = reg_addr[11:9] == 3'b010;
  assign is_ps0 = reg_addr[11:8] == 4'b1000;
  assign is_ps1 = reg_addr[11:8] == 4'b1001;
  assign is_window = is_ep | is_ps0 | is_ps1;
  assign is_list = reg_addr[11:6] == 6'b110000;
  assign is_config = reg_addr == ADDR_CTRL || reg_addr == ADDR_CODE || reg_addr == ADDR_FRAME_POS
                     || reg_addr == ADDR_SCALE || reg_addr == ADDR_LOAD || reg_addr == ADDR_SINR_MIN;
  assign is_register = reg_addr <= ADDR_SINR_MIN;

  // Refusals
  logic frame_pos_bad;
  logic write_refused;
  logic read_refused;
  logic refused;
  logic write_ok;
  logic start_window;

  assign frame_pos_bad = reg_addr == ADDR_FRAME_POS && reg_wdata[16:0] > FRAME_POS_LAST;
  assign write_refused = !is_register || reg_addr == ADDR_CAP
                         || (reg_addr >= ADDR_CANDIDATES && reg_addr <= ADDR_SAMPLES)
                         || (is_config && busy) || frame_pos_bad;
  assign read_refused = !(is_register || is_window || is_list) || (is_window && busy);
  assign refused = reg_write ? write_refused : read_refused;
  assign write_ok = reg_valid & reg_write & ~write_refused;
  assign start_window = reg_valid & ~reg_write & is_window & ~busy;

  // Candidate list reads take one more cycle, because the list's read
  // multiplexer and the read multiplexer below do not fit one period together
  logic start_list;
  logic list_wait;
  logic [8:0] list_data;

  assign start_list = reg_valid & ~reg_write & is_list;

  // Read multiplexer
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (reg_addr)
      ADDR_CAP: read_value = CAP_VALUE;
      ADDR_CTRL: read_value[0] = enable;
      ADDR_STATUS: read_value[10:0] = {dropped, aborted, done, 5'd0, timing_valid, waiting, busy};
      ADDR_CODE: read_value[12:0] = code_number;
      ADDR_FRAME_POS: read_value[16:0] = frame_pos_next;
      ADDR_SCALE: read_value[9:0] = {est_shift, 3'd0, energy_shift};
      ADDR_LOAD: read_value = diag_load;
      ADDR_CANDIDATES: read_value[6:0] = active_count;
      ADDR_SEARCHES: read_value[15:0] = searches;
      ADDR_DISCARDS: read_value[15:0] = discards;
      ADDR_DROPS: read_value[15:0] = drops;
      ADDR_SEARCH_CYCLES: read_value[19:0] = last_search_cycles;
      ADDR_SAMPLES: read_value[10:0] = contiguous;
      ADDR_SINR_MIN: read_value[15:0] = sinr_min;
      default: read_value = '0;
    endcase
  end

  assign win_list_index = reg_addr[5:0];

  // Answer plain accesses at once, window reads on the unit's acknowledge
  logic answer_now;
  logic response_clk;

  assign answer_now = reg_valid & ~start_window & ~start_list;
  assign window_ack = (window_wait & (win_sel == WINDOW_EP ? ep_win_ack : ps_win_ack)) | list_wait;
  assign window_data = list_wait ? {23'd0, list_data} : win_sel == WINDOW_EP ? ep_win_data : ps_win_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_wait <= 1'b0;
      list_data <= '0;
    end else begin
      list_wait <= start_list;
      if (start_list) begin
        list_data <= win_list_delay;
      end
    end
  end

  srch_clock_gate u_gate_response (
    .clk       (clk),
    .enable    (answer_now | window_ack),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
      reg_slverr <= 1'b0;
    end else if (window_ack) begin
      reg_rdata <= window_data;
      reg_slverr <= 1'b0;
    end else begin
      reg_rdata <= (reg_write || refused) ? 32'd0 : read_value;
      reg_slverr <= refused;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      window_wait <= 1'b0;
      win_req <= 1'b0;
    end else begin
      reg_ack <= answer_now | window_ack;
      win_req <= start_window;
      if (start_window) begin
        window_wait <= 1'b1;
      end else if (window_ack) begin
        window_wait <= 1'b0;
      end
    end
  end

  // Window select and address
  logic window_clk;

  srch_clock_gate u_gate_window (
    .clk       (clk),
    .enable    (start_window),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      win_sel <= WINDOW_EP;
      win_addr <= '0;
    end else if (is_ep) begin
      win_sel <= WINDOW_EP;
      win_addr <= reg_addr[8:0];
    end else begin
      win_sel <= is_ps0 ? WINDOW_PS0 : WINDOW_PS1;
      win_addr <= {1'b0, reg_addr[7:0]};
    end
  end

  // Control, command and scale
  logic write_ctrl;
  logic write_scale;

  assign write_ctrl = write_ok && reg_addr == ADDR_CTRL;
  assign write_scale = write_ok && reg_addr == ADDR_SCALE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      energy_shift <= 5'h10;
      est_shift <= 2'd2;
      trigger <= 1'b0;
      lists_clear <= 1'b0;
      frame_pos_write <= 1'b0;
    end else begin
      if (write_ctrl) begin
        enable <= reg_wdata[0];
      end
      if (write_scale) begin
        energy_shift <= reg_wdata[4:0];
        est_shift <= reg_wdata[9:8];
      end
      trigger <= write_ok && reg_addr == ADDR_CMD && reg_wdata[0];
      lists_clear <= write_ctrl && reg_wdata[0] && !enable;
      frame_pos_write <= write_ok && reg_addr == ADDR_FRAME_POS;
    end
  end

  // Code number
  logic write_code;
  logic code_clk;

  assign write_code = write_ok && reg_addr == ADDR_CODE;

  srch_clock_gate u_gate_code (
    .clk       (clk),
    .enable    (write_code),
    .scan_en   (scan_en),
    .gated_clk (code_clk)
  );

  always_ff @(posedge code_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_number <= '0;
    end else begin
      code_number <= reg_wdata[12:0];
    end
  end

  // Diagonal load
  logic write_load;
  logic load_clk;

  assign write_load = write_ok && reg_addr == ADDR_LOAD;

  srch_clock_gate u_gate_load (
    .clk       (clk),
    .enable    (write_load),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      diag_load <= 32'h0001_0000;
    end else begin
      diag_load <= reg_wdata;
    end
  end

  // Frame position value for the writer
  logic write_frame_pos;
  logic frame_pos_clk;

  assign write_frame_pos = write_ok && reg_addr == ADDR_FRAME_POS;

  srch_clock_gate u_gate_frame_pos (
    .clk       (clk),
    .enable    (write_frame_pos),
    .scan_en   (scan_en),
    .gated_clk (frame_pos_clk)
  );

  always_ff @(posedge frame_pos_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_pos_value <= '0;
    end else begin
      frame_pos_value <= reg_wdata[16:0];
    end
  end

  // SINR floor for finger records
  logic write_sinr_min;
  logic sinr_min_clk;

  assign write_sinr_min = write_ok && reg_addr == ADDR_SINR_MIN;

  srch_clock_gate u_gate_sinr_min (
    .clk       (clk),
    .enable    (write_sinr_min),
    .scan_en   (scan_en),
    .gated_clk (sinr_min_clk)
  );

  always_ff @(posedge sinr_min_clk or negedge rst_n) begin
    if (!rst_n) begin
      sinr_min <= '0;
    end else begin
      sinr_min <= reg_wdata[15:0];
    end
  end

  // Sticky status, set wins over a clear in the same cycle
  logic write_status;

  assign write_status = write_ok && reg_addr == ADDR_STATUS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      aborted <= 1'b0;
      dropped <= 1'b0;
    end else begin
      done <= done_pulse | (done & ~(write_status & reg_wdata[8]));
      aborted <= aborted_pulse | (aborted & ~(write_status & reg_wdata[9]));
      dropped <= dropped_pulse | (dropped & ~(write_status & reg_wdata[10]));
    end
  end

  // Completed searches, wrapping
  logic searches_clk;

  srch_clock_gate u_gate_searches (
    .clk       (clk),
    .enable    (done_pulse),
    .scan_en   (scan_en),
    .gated_clk (searches_clk)
  );

  always_ff @(posedge searches_clk or negedge rst_n) begin
    if (!rst_n) begin
      searches <= '0;
    end else begin
      searches <= searches + 16'd1;
    end
  end

  // Discarded samples, saturating
  logic discards_clk;

  srch_clock_gate u_gate_discards (
    .clk       (clk),
    .enable    (discard_pulse && discards != 16'hFFFF),
    .scan_en   (scan_en),
    .gated_clk (discards_clk)
  );

  always_ff @(posedge discards_clk or negedge rst_n) begin
    if (!rst_n) begin
      discards <= '0;
    end else begin
      discards <= discards + 16'd1;
    end
  end

  // Dropped triggers, saturating
  logic drops_clk;

  srch_clock_gate u_gate_drops (
    .clk       (clk),
    .enable    (dropped_pulse && drops != 16'hFFFF),
    .scan_en   (scan_en),
    .gated_clk (drops_clk)
  );

  always_ff @(posedge drops_clk or negedge rst_n) begin
    if (!rst_n) begin
      drops <= '0;
    end else begin
      drops <= drops + 16'd1;
    end
  end

  // Cycles of the last completed search
  logic cycles_clk;

  srch_clock_gate u_gate_cycles (
    .clk       (clk),
    .enable    (search_cycles_load),
    .scan_en   (scan_en),
    .gated_clk (cycles_clk)
  );

  always_ff @(posedge cycles_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_search_cycles <= '0;
    end else begin
      last_search_cycles <= search_cycles;
    end
  end

endmodule
