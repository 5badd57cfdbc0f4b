// Eliasite-SRCH path searcher

module eliasite_srch
  import srch_pkg::*;
(
  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fe_clk,
  input  logic         fe_rst_n,
  input  logic         apb_pclk,
  input  logic         apb_presetn,

  // Front-end samples
  input  logic         fe_valid,
  input  logic [31:0]  fe_data,

  // Finger records
  output logic         fgr_valid,
  output logic [79:0]  fgr_data,
  input  logic         fgr_ready,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [13:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  // Scan outputs are driven by the stitched chains after layout
  assign scan_out = '0;

  // Reset synchronizers, one a domain
  logic rst_n;
  logic fe_rst_sync_n;
  logic apb_rst_sync_n;

  srch_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  srch_reset_sync u_fe_reset (
    .clk       (fe_clk),
    .rst_in_n  (fe_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fe_rst_sync_n)
  );

  srch_reset_sync u_apb_reset (
    .clk       (apb_pclk),
    .rst_in_n  (apb_presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_sync_n)
  );

  // APB bridge
  logic        reg_valid;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_slverr;

  srch_apb_bridge u_apb_bridge (
    .pclk             (apb_pclk),
    .presetn          (apb_rst_sync_n),
    .psel             (apb_psel),
    .penable          (apb_penable),
    .pwrite           (apb_pwrite),
    .paddr            (apb_paddr),
    .pwdata           (apb_pwdata),
    .prdata           (apb_prdata),
    .pready           (apb_pready),
    .pslverr          (apb_pslverr),
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_slverr       (reg_slverr)
  );

  // Registers
  logic        enable;
  logic [12:0] code_number;
  logic [4:0]  energy_shift;
  logic [1:0]  est_shift;
  logic [31:0] diag_load;
  logic        trigger;
  logic        lists_clear;
  logic        frame_pos_write;
  logic [16:0] frame_pos_value;
  logic [15:0] sinr_min;
  logic        busy;
  logic        waiting;
  logic        done_pulse;
  logic        aborted_pulse;
  logic        dropped_pulse;
  logic [19:0] search_cycles;
  logic        search_cycles_load;
  logic        discard_pulse;
  logic        timing_valid;
  logic [16:0] frame_pos_next;
  logic [10:0] contiguous;
  logic [6:0]  active_count;
  logic [5:0]  win_list_index;
  logic [8:0]  win_list_delay;
  logic        win_req;
  logic [1:0]  win_sel;
  logic [8:0]  win_addr;
  logic        ep_win_ack;
  logic [31:0] ep_win_data;
  logic        ps_win_ack;
  logic [31:0] ps_win_data;

  srch_regs u_regs (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .reg_valid          (reg_valid),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .reg_slverr         (reg_slverr),
    .enable             (enable),
    .code_number        (code_number),
    .energy_shift       (energy_shift),
    .est_shift          (est_shift),
    .diag_load          (diag_load),
    .trigger            (trigger),
    .lists_clear        (lists_clear),
    .frame_pos_write    (frame_pos_write),
    .frame_pos_value    (frame_pos_value),
    .sinr_min           (sinr_min),
    .busy               (busy),
    .waiting            (waiting),
    .done_pulse         (done_pulse),
    .aborted_pulse      (aborted_pulse),
    .dropped_pulse      (dropped_pulse),
    .search_cycles      (search_cycles),
    .search_cycles_load (search_cycles_load),
    .discard_pulse      (discard_pulse),
    .timing_valid       (timing_valid),
    .frame_pos_next     (frame_pos_next),
    .contiguous         (contiguous),
    .active_count       (active_count),
    .win_list_index     (win_list_index),
    .win_list_delay     (win_list_delay),
    .win_req            (win_req),
    .win_sel            (win_sel),
    .win_addr           (win_addr),
    .ep_win_ack         (ep_win_ack),
    .ep_win_data        (ep_win_data),
    .ps_win_ack         (ps_win_ack),
    .ps_win_data        (ps_win_data)
  );

  // Sample FIFO
  logic        sample_valid;
  logic [31:0] sample_data;
  logic        fe_in_reset;

  srch_sample_fifo u_sample_fifo (
    .fe_clk          (fe_clk),
    .fe_rst_n        (fe_rst_sync_n),
    .fe_valid        (fe_valid),
    .fe_data         (fe_data),
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .sample_valid    (sample_valid),
    .sample_data     (sample_data),
    .fe_in_reset     (fe_in_reset)
  );

  // Sample writer
  logic        search_active;
  logic [15:0] write_limit;
  logic [15:0] write_count;
  logic        sb_write_en;
  logic [15:0] sb_write_index;
  logic [31:0] sb_write_data;

  srch_sample_writer u_sample_writer (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .sample_valid    (sample_valid),
    .sample_data     (sample_data),
    .fe_in_reset     (fe_in_reset),
    .frame_pos_write (frame_pos_write),
    .frame_pos_value (frame_pos_value),
    .search_active   (search_active),
    .write_limit     (write_limit),
    .write_count     (write_count),
    .frame_pos_next  (frame_pos_next),
    .contiguous      (contiguous),
    .timing_valid    (timing_valid),
    .discard_pulse   (discard_pulse),
    .sb_write_en     (sb_write_en),
    .sb_write_index  (sb_write_index),
    .sb_write_data   (sb_write_data)
  );

  // Job and search sequencer
  logic        search_start;
  logic        search_abort;
  logic        list_swap;
  logic [7:0]  first_symbol;
  logic [15:0] window_low;
  logic        code_ready;
  logic        batch_ready;
  logic        batch_last;
  logic        energy_idle;
  logic        estimator_idle;
  logic        read_en;
  logic [15:0] read_index;
  logic        line_shift;
  logic        line_load;
  logic        chip_valid;
  logic        chip_first;
  logic        chip_last;
  logic        chip_capture;
  logic        replay_restart;
  logic        replay_step;
  logic        segment_advance;
  logic [1:0]  done_segment;
  logic [8:0]  done_base;
  logic        done_last;
  logic        select_start;
  logic        solve_start;
  logic        select_done;
  logic        solver_done;
  logic        records_done;

  srch_ctrl u_ctrl (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .enable             (enable),
    .trigger            (trigger),
    .busy               (busy),
    .waiting            (waiting),
    .done_pulse         (done_pulse),
    .aborted_pulse      (aborted_pulse),
    .dropped_pulse      (dropped_pulse),
    .search_cycles      (search_cycles),
    .search_cycles_load (search_cycles_load),
    .write_count        (write_count),
    .frame_pos_next     (frame_pos_next),
    .contiguous         (contiguous),
    .timing_valid       (timing_valid),
    .fe_in_reset        (fe_in_reset),
    .search_active      (search_active),
    .write_limit        (write_limit),
    .search_start       (search_start),
    .search_abort       (search_abort),
    .list_swap          (list_swap),
    .first_symbol       (first_symbol),
    .window_low         (window_low),
    .code_ready         (code_ready),
    .batch_ready        (batch_ready),
    .batch_last         (batch_last),
    .energy_idle        (energy_idle),
    .estimator_idle     (estimator_idle),
    .read_en            (read_en),
    .read_index         (read_index),
    .line_shift         (line_shift),
    .line_load          (line_load),
    .chip_valid         (chip_valid),
    .chip_first         (chip_first),
    .chip_last          (chip_last),
    .chip_capture       (chip_capture),
    .replay_restart     (replay_restart),
    .replay_step        (replay_step),
    .segment_advance    (segment_advance),
    .done_segment       (done_segment),
    .done_base          (done_base),
    .done_last          (done_last),
    .select_start       (select_start),
    .solve_start        (solve_start),
    .select_done        (select_done),
    .solver_done        (solver_done),
    .records_done       (records_done)
  );

  // Scrambling code
  logic chip_i;
  logic chip_q;

  srch_code_gen u_code_gen (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .code_number     (code_number),
    .setup_start     (search_start),
    .first_symbol    (first_symbol),
    .code_ready      (code_ready),
    .segment_advance (segment_advance),
    .replay_restart  (replay_restart),
    .replay_step     (replay_step),
    .chip_i          (chip_i),
    .chip_q          (chip_q)
  );

  // Sample buffer
  logic [31:0] pair_first;
  logic [31:0] pair_second;

  srch_sample_buf u_sample_buf (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .sb_write_en    (sb_write_en),
    .sb_write_index (sb_write_index),
    .sb_write_data  (sb_write_data),
    .read_en        (read_en),
    .read_index     (read_index),
    .pair_first     (pair_first),
    .pair_second    (pair_second),
    .search_active  (search_active),
    .window_low     (window_low)
  );

  // Delay line and lanes
  logic [LANES-1:0][3:0][SYMBOL_WIDTH-1:0] hold_sums;
  logic [1:0] batch_segment;
  logic [8:0] batch_base;

  srch_delay_line u_delay_line (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .flush         (search_abort),
    .line_shift    (line_shift),
    .line_load     (line_load),
    .chip_valid    (chip_valid),
    .chip_first    (chip_first),
    .chip_last     (chip_last),
    .chip_capture  (chip_capture),
    .done_segment  (done_segment),
    .done_base     (done_base),
    .done_last     (done_last),
    .pair_first    (pair_first),
    .pair_second   (pair_second),
    .code_i        (chip_i),
    .code_q        (chip_q),
    .hold_sums     (hold_sums),
    .batch_ready   (batch_ready),
    .batch_segment (batch_segment),
    .batch_base    (batch_base),
    .batch_last    (batch_last)
  );

  // Energy profile
  logic        profile_read;
  logic [8:0]  profile_addr;
  logic        profile_valid;
  logic [31:0] profile_data;

  srch_energy u_energy (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .energy_shift  (energy_shift),
    .search_abort  (search_abort),
    .batch_ready   (batch_ready),
    .batch_segment (batch_segment),
    .batch_base    (batch_base),
    .hold_sums     (hold_sums),
    .energy_idle   (energy_idle),
    .profile_read  (profile_read),
    .profile_addr  (profile_addr),
    .profile_valid (profile_valid),
    .profile_data  (profile_data),
    .win_req       (win_req),
    .win_sel       (win_sel),
    .win_addr      (win_addr),
    .ep_win_ack    (ep_win_ack),
    .ep_win_data   (ep_win_data)
  );

  // Candidate selection
  logic [5:0] est_list_index;
  logic [8:0] est_list_delay;
  logic [5:0] rank_list_index;
  logic [8:0] rank_list_delay;

  srch_select u_select (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .lists_clear     (lists_clear),
    .list_swap       (list_swap),
    .select_start    (select_start),
    .select_done     (select_done),
    .profile_read    (profile_read),
    .profile_addr    (profile_addr),
    .profile_valid   (profile_valid),
    .profile_data    (profile_data),
    .est_list_index  (est_list_index),
    .est_list_delay  (est_list_delay),
    .rank_list_index (rank_list_index),
    .rank_list_delay (rank_list_delay),
    .win_list_index  (win_list_index),
    .win_list_delay  (win_list_delay),
    .active_count    (active_count)
  );

  // Path estimator
  logic             solver_read;
  logic [3:0][7:0]  solver_address;
  logic [3:0][31:0] ps_read_data;

  srch_estimator u_estimator (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .est_shift      (est_shift),
    .search_start   (search_start),
    .search_abort   (search_abort),
    .batch_ready    (batch_ready),
    .batch_segment  (batch_segment),
    .batch_base     (batch_base),
    .batch_last     (batch_last),
    .hold_sums      (hold_sums),
    .active_count   (active_count),
    .est_list_index (est_list_index),
    .est_list_delay (est_list_delay),
    .estimator_idle (estimator_idle),
    .solver_read    (solver_read),
    .solver_address (solver_address),
    .ps_read_data   (ps_read_data),
    .win_req        (win_req),
    .win_sel        (win_sel),
    .win_addr       (win_addr),
    .ps_win_ack     (ps_win_ack),
    .ps_win_data    (ps_win_data)
  );

  // Solver
  logic             result_valid;
  logic [5:0]       result_path;
  logic [15:0]      result_sinr;
  logic [5:0]       result_weight_exp;
  logic [3:0][11:0] result_weights;

  srch_solver u_solver (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .solve_start       (solve_start),
    .active_count      (active_count),
    .diag_load         (diag_load),
    .solver_done       (solver_done),
    .solver_read       (solver_read),
    .solver_address    (solver_address),
    .ps_read_data      (ps_read_data),
    .result_valid      (result_valid),
    .result_path       (result_path),
    .result_sinr       (result_sinr),
    .result_weight_exp (result_weight_exp),
    .result_weights    (result_weights)
  );

  // Ranking and finger records
  srch_ranker u_ranker (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .solve_start       (solve_start),
    .solver_done       (solver_done),
    .result_valid      (result_valid),
    .result_path       (result_path),
    .result_sinr       (result_sinr),
    .result_weight_exp (result_weight_exp),
    .result_weights    (result_weights),
    .sinr_min          (sinr_min),
    .rank_list_index   (rank_list_index),
    .rank_list_delay   (rank_list_delay),
    .fgr_valid         (fgr_valid),
    .fgr_data          (fgr_data),
    .fgr_ready         (fgr_ready),
    .records_done      (records_done)
  );

endmodule
