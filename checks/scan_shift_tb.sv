// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 10;
  localparam int BITS = 256;
  localparam real PERIOD_NS = 40.0;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic fgr_valid;
  logic [79:0] fgr_data;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // All three clocks come from the tester at the shift rate, resets held inactive
  eliasite_srch dut (
    .core_clk    (clock),
    .core_rst_n  (1'b1),
    .fe_clk      (clock),
    .fe_rst_n    (1'b1),
    .apb_pclk    (clock),
    .apb_presetn (1'b1),
    .fe_valid    (1'b0),
    .fe_data     (32'd0),
    .fgr_valid   (fgr_valid),
    .fgr_data    (fgr_data),
    .fgr_ready   (1'b0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (14'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(PERIOD_NS / 2) clock = ~clock;

  int length [CHAINS];
  bit pattern [CHAINS][BITS];
  int matched [CHAINS];
  int mismatched [CHAINS];
  int cycles;

  initial begin
    int unsigned state;
    int failed;
    int file;
    int value;
    int position;
    string length_file;

    // Read each chain's length from the file named by +lengths
    if (!$value$plusargs("lengths=%s", length_file)) begin
      $display("SCAN FAIL no +lengths file given");
      $finish;
    end
    file = $fopen(length_file, "r");
    if (file == 0) begin
      $display("SCAN FAIL cannot open %s", length_file);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d", value) != 1 || value < 1) begin
        $display("SCAN FAIL no length for chain %0d in %s", chain, length_file);
        $finish;
      end
      length[chain] = value;
    end
    $fclose(file);

    // Make one pseudo-random pattern a chain, different for each
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 ^ (chain * 32'h01000193 + 1);
      for (int i = 0; i < BITS; i++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][i] = state[7];
      end
    end

    // Count from zero, since the simulator may start every variable at random
    for (int chain = 0; chain < CHAINS; chain++) begin
      matched[chain] = 0;
      mismatched[chain] = 0;
    end
    cycles = BITS;
    for (int chain = 0; chain < CHAINS; chain++) cycles = (length[chain] + BITS > cycles) ? length[chain] + BITS : cycles;
    $display("SCAN shifting %0d bits through %0d chains in %0d cycles", BITS, CHAINS, cycles);

    // Drive bit 0, then at each falling edge compare the outputs and drive the next bit
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][0];
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = edge_count - length[chain];
        if (position >= 0 && position < BITS) begin
          if (scan_out[chain] === pattern[chain][position]) matched[chain]++;
          else mismatched[chain]++;
        end
        scan_in[chain] = (edge_count < BITS) ? pattern[chain][edge_count] : 1'b0;
      end
      if (edge_count % 500 == 0) $display("SCAN cycle %0d of %0d", edge_count, cycles);
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (matched[chain] == BITS) begin
        $display("SCAN chain %0d: %0d flops, %0d of %0d bits out after exactly %0d cycles", chain, length[chain],
                 matched[chain], BITS, length[chain]);
      end else begin
        $display("SCAN FAIL chain %0d: %0d flops expected, %0d of %0d bits wrong", chain, length[chain],
                 mismatched[chain], BITS);
        failed++;
      end
    end
    if (failed) $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    else $display("SCAN PASS");
    $finish;
  end

endmodule
