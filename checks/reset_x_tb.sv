// Four-state reset testbench

`timescale 1ns/1ps

module reset_x_tb;

  localparam int SETTLE_CYCLES = 100;
  localparam int RESET_CYCLES = 10;

  logic core_clk = 1'b0;
  logic fe_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fe_rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  logic fgr_valid;
  logic [79:0] fgr_data;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [9:0] scan_out;

  // Inputs idle and known, rake ready, functional mode
  eliasite_srch dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .fe_clk      (fe_clk),
    .fe_rst_n    (fe_rst_n),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .fe_valid    (1'b0),
    .fe_data     (32'd0),
    .fgr_valid   (fgr_valid),
    .fgr_data    (fgr_data),
    .fgr_ready   (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (14'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (10'd0),
    .scan_out    (scan_out)
  );

  always #6.4 core_clk = ~core_clk;
  always #16.276 fe_clk = ~fe_clk;
  always #10.0 apb_pclk = ~apb_pclk;

  // Count unknown samples of each output while checking is on
  localparam int OUTPUTS = 6;
  string names [OUTPUTS] = '{"fgr_valid", "apb_pready", "apb_pslverr", "scan_out", "fgr_data", "apb_prdata"};
  bit checking = 1'b0;
  string phase = "";
  int samples = 0;
  int unknown [OUTPUTS];
  string first_seen [OUTPUTS];

  always #1.0 begin
    logic [OUTPUTS-1:0] seen;
    string values [OUTPUTS];
    if (checking) begin
      seen = {$isunknown(apb_prdata), $isunknown(fgr_data), $isunknown(scan_out), $isunknown(apb_pslverr),
              $isunknown(apb_pready), $isunknown(fgr_valid)};
      values = '{$sformatf("%b", fgr_valid), $sformatf("%b", apb_pready), $sformatf("%b", apb_pslverr),
                 $sformatf("%b", scan_out), $sformatf("%h", fgr_data), $sformatf("%h", apb_prdata)};
      samples++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if (seen[i]) begin
          if (unknown[i] == 0) first_seen[i] = $sformatf("%s at %0t as %s", phase, $realtime, values[i]);
          unknown[i]++;
        end
      end
    end
  end

  // Assert one or more resets, hold them, release them and let the design run
  task automatic cycle_reset(string name, bit core, bit fe, bit apb);
    phase = name;
    $display("RESETX %s: asserted at %0t", name, $realtime);
    if (core) core_rst_n = 1'b0;
    if (fe) fe_rst_n = 1'b0;
    if (apb) apb_presetn = 1'b0;
    repeat (2) @(posedge fe_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #3.1;
    core_rst_n = 1'b1;
    fe_rst_n = 1'b1;
    apb_presetn = 1'b1;
    $display("RESETX %s: released at %0t", name, $realtime);
    repeat (SETTLE_CYCLES) @(posedge core_clk);
  endtask

  initial begin
    int failed;

    // Power up with every reset asserted, then assert each alone
    $timeformat(-9, 1, " ns", 0);
    for (int i = 0; i < OUTPUTS; i++) unknown[i] = 0;
    cycle_reset("all resets", 1, 1, 1);
    cycle_reset("core_rst_n alone", 1, 0, 0);
    cycle_reset("fe_rst_n alone", 0, 1, 0);
    cycle_reset("apb_presetn alone", 0, 0, 1);
    checking = 1'b0;

    // Report each output
    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] == 0) begin
        $display("RESETX %s known in all %0d samples", names[i], samples);
      end else begin
        $display("RESETX FAIL %s unknown in %0d of %0d samples, first in %s", names[i], unknown[i], samples,
                 first_seen[i]);
        failed++;
      end
    end
    if (failed) $display("RESETX FAIL %0d outputs unknown after reset", failed);
    else $display("RESETX PASS");
    $finish;
  end

endmodule
