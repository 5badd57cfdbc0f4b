// SINR floor change on the 1.0 netlist

// The inputs are outputs of 1.0 registers, the new floor register and the 1.0 next-state nets of the
// response registers, so that the change adds cells and moves no 1.0 cell
module sinr_floor_delta (
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [1:0]  ctrl_state,
  input  logic        done_pulse,
  input  logic        aborted_pulse,
  input  logic        window_wait,
  input  logic        list_wait,
  input  logic [1:0]  win_sel,
  input  logic [1:0]  energy_read_source,
  input  logic        ps_win_ack,
  input  logic        result_valid,
  input  logic [15:0] result_sinr,
  input  logic [15:0] sinr_min,
  input  logic        slverr_next_1v0,
  input  logic [15:0] rdata_next_1v0,
  input  logic        rdata_24_next_1v0,
  output logic        write_sinr_min,
  output logic        slverr_next,
  output logic [15:0] rdata_next,
  output logic        rdata_24_next,
  output logic        accepted
);

  logic is_sinr_min;
  logic is_cap;
  logic busy;
  logic window_ack;

  // Decode and engine state
  assign is_sinr_min = reg_addr == 12'h00E;
  assign is_cap = reg_addr == 12'h000;
  assign busy = ctrl_state != 2'd0 || done_pulse || aborted_pulse;
  assign window_ack = (window_wait && (win_sel == 2'd0 ? energy_read_source == 2'd3 : ps_win_ack)) || list_wait;

  // Floor register's clock enable, refused while busy like the other config registers
  assign write_sinr_min = reg_valid && reg_write && is_sinr_min && !busy;

  // Answers at 0x038, which 1.0 refused. At that address the 1.0 error bit is set exactly when no
  // window data is due, so it stands in for the window acknowledge there.
  assign slverr_next = slverr_next_1v0 && !(is_sinr_min && !(reg_write && busy));
  assign rdata_next = rdata_next_1v0 | ({16{is_sinr_min && slverr_next_1v0 && !reg_write}} & sinr_min);

  // Revision 1 in CAP[31:24]
  assign rdata_24_next = rdata_24_next_1v0 || (is_cap && !window_ack && !reg_write);

  // Results below the floor never reach the ranker
  assign accepted = result_valid && result_sinr >= sinr_min;

endmodule
