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

endmodule
