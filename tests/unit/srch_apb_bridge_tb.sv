// APB bridge and register file testbench

`timescale 1ns / 1ps

module srch_apb_bridge_tb;

  localparam logic [13:0] CAP = 14'h000;
  localparam logic [13:0] CTRL = 14'h004;
  localparam logic [13:0] CMD = 14'h008;
  localparam logic [13:0] STATUS = 14'h00C;
  localparam logic [13:0] CODE = 14'h010;
  localparam logic [13:0] FRAME_POS = 14'h014;
  localparam logic [13:0] SCALE = 14'h018;
  localparam logic [13:0] LOAD = 14'h01C;
  localparam logic [13:0] SEARCHES = 14'h024;
  localparam logic [31:0] LOAD_RESET = 32'h0001_0000;

  logic apb_pclk = 1'b0;
  logic core_clk = 1'b0;
  logic apb_presetn = 1'b0;
  logic core_rst_n = 1'b0;

  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [13:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  int seed;
  int errors = 0;
  real pclk_half = 10.0;
  real core_half = 6.4;

  initial begin
    int first;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    first = $urandom(seed);
    $display("bridge: seed %0d", seed);
  end

  initial begin
    #($urandom_range(0, 19000) / 1000.0);
    forever #(pclk_half) apb_pclk = ~apb_pclk;
  end

  initial begin
    #($urandom_range(0, 12000) / 1000.0);
    forever #(core_half) core_clk = ~core_clk;
  end

  // Reset synchronizers as the top places them
  logic apb_rst_sync_n;
  logic core_rst_sync_n;

  srch_reset_sync u_apb_reset (.clk(apb_pclk), .rst_in_n(apb_presetn), .test_mode(1'b0), .rst_out_n(apb_rst_sync_n));
  srch_reset_sync u_core_reset (.clk(core_clk), .rst_in_n(core_rst_n), .test_mode(1'b0), .rst_out_n(core_rst_sync_n));

  logic        reg_valid;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_slverr;

  srch_apb_bridge dut (
    .pclk             (apb_pclk),
    .presetn          (apb_rst_sync_n),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .paddr            (paddr),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (1'b0),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_slverr       (reg_slverr)
  );

  // Register file with the engine, writer and window units played by the bench
  logic        busy = 1'b0;
  logic        trigger;
  logic        win_req;
  logic [1:0]  win_sel;
  logic [8:0]  win_addr;
  logic        ep_win_ack = 1'b0;
  logic [31:0] ep_win_data = '0;
  logic        ps_win_ack = 1'b0;
  logic [31:0] ps_win_data = '0;
  logic [5:0]  win_list_index;
  logic [31:0] diag_load;

  srch_regs u_regs (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (1'b0),
    .reg_valid          (reg_valid),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .reg_slverr         (reg_slverr),
    .enable             (),
    .code_number        (),
    .energy_shift       (),
    .est_shift          (),
    .diag_load          (diag_load),
    .trigger            (trigger),
    .lists_clear        (),
    .frame_pos_write    (),
    .frame_pos_value    (),
    .busy               (busy),
    .waiting            (1'b0),
    .done_pulse         (1'b0),
    .aborted_pulse      (1'b0),
    .dropped_pulse      (1'b0),
    .search_cycles      (20'd0),
    .search_cycles_load (1'b0),
    .discard_pulse      (1'b0),
    .timing_valid       (1'b0),
    .frame_pos_next     (17'd0),
    .contiguous         (11'd0),
    .active_count       (7'd0),
    .win_list_index     (win_list_index),
    .win_list_delay     ({3'd0, win_list_index}),
    .win_req            (win_req),
    .win_sel            (win_sel),
    .win_addr           (win_addr),
    .ep_win_ack         (ep_win_ack),
    .ep_win_data        (ep_win_data),
    .ps_win_ack         (ps_win_ack),
    .ps_win_data        (ps_win_data)
  );

  // Window units answer after a random wait; a core reset drops the answer
  int window_delay_min = 1;
  int window_delay_max = 40;

  always @(negedge core_clk) begin
    if (win_req) begin
      fork
        begin
          int wait_cycles;
          logic [1:0] sel;
          logic [8:0] addr;
          sel = win_sel;
          addr = win_addr;
          wait_cycles = $urandom_range(window_delay_min, window_delay_max);
          repeat (wait_cycles) @(negedge core_clk);
          if (core_rst_sync_n) begin
            if (sel == 2'd0) begin
              ep_win_data = {16'hE0E0, 7'd0, addr};
              ep_win_ack = 1'b1;
            end else begin
              ps_win_data = {16'hB0B0, 4'd0, sel, 1'b0, addr};
              ps_win_ack = 1'b1;
            end
            @(negedge core_clk);
            ep_win_ack = 1'b0;
            ps_win_ack = 1'b0;
          end
        end
      join_none
    end
  end

  // Count trigger pulses
  int triggers = 0;

  always @(negedge core_clk) begin
    if (trigger) triggers++;
  end

  // APB master; the access is dropped if the APB reset falls
  logic [31:0] last_rdata;
  logic        last_slverr;
  bit          last_done;
  int          last_latency;

  // The master is reset with the bridge and drops its access at once
  bit master_reset = 1'b0;

  always @(negedge apb_presetn) begin
    master_reset = 1'b1;
    psel <= 1'b0;
    penable <= 1'b0;
  end

  // Drive just after a rising edge and sample at the falling edge, clear of the DUT's edge
  task automatic apb_setup(input bit write, input logic [13:0] addr, input logic [31:0] data);
    master_reset = 1'b0;
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = data;
  endtask

  task automatic apb_finish();
    int cycles;
    cycles = 1;
    @(posedge apb_pclk);
    #1;
    penable = !master_reset;
    last_done = 1'b0;
    forever begin
      @(negedge apb_pclk);
      if (master_reset) break;
      if (pready) begin
        last_rdata = prdata;
        last_slverr = pslverr;
        last_done = 1'b1;
        break;
      end
      cycles++;
      if (cycles > 500) begin
        $display("bridge: ERROR access to %h never completed", paddr);
        errors++;
        break;
      end
    end
    @(posedge apb_pclk);
    #1;
    last_latency = cycles;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb(input bit write, input logic [13:0] addr, input logic [31:0] data);
    apb_setup(write, addr, data);
    apb_finish();
  endtask

  task automatic expect_read(input logic [13:0] addr, input logic [31:0] value, input bit slverr);
    apb(1'b0, addr, 32'd0);
    if (!last_done || last_slverr !== slverr || last_rdata !== value) begin
      $display("bridge: ERROR read %h gave %h error %b, expected %h error %b", addr, last_rdata, last_slverr,
               value, slverr);
      errors++;
    end
  endtask

  task automatic expect_write(input logic [13:0] addr, input logic [31:0] value, input bit slverr);
    apb(1'b1, addr, value);
    if (!last_done || last_slverr !== slverr) begin
      $display("bridge: ERROR write %h = %h gave error %b, expected %b", addr, value, last_slverr, slverr);
      errors++;
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge apb_pclk);
  endtask

  // pready never rises while the bridge is in reset
  always @(negedge apb_pclk) begin
    if (!apb_rst_sync_n && pready) begin
      $display("bridge: ERROR pready high in reset");
      errors++;
    end
  end

  // An access may be refused up to this edge after core_rst_n rises
  localparam int CORE_REFUSED_EDGES = 12;
  int latest_refused = 0;

  // Count the register accesses that the core sees
  int register_accesses = 0;

  always @(posedge core_clk) begin
    if (reg_valid) register_accesses++;
  end

  int min_latency = 1000;
  int max_latency = 0;

  initial begin
    int triggers_before;
    int triggers_at_rise;
    logic [31:0] value;

    // Release, then assert the resets, so that flops behind gated clocks see a reset edge
    core_rst_n = 1'b1;
    apb_presetn = 1'b1;
    #100;
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    #(50 + $urandom_range(0, 30));
    core_rst_n = 1'b1;
    apb_presetn = 1'b1;
    idle(CORE_REFUSED_EDGES);

    $display("bridge: plain accesses and latency");
    expect_read(CAP, {8'd0, 8'd64, 8'd12, 8'(srch_pkg::LANES)}, 1'b0);
    expect_read(LOAD, LOAD_RESET, 1'b0);
    for (int i = 0; i < 40; i++) begin
      value = $urandom;
      expect_write(LOAD, value, 1'b0);
      min_latency = last_latency < min_latency ? last_latency : min_latency;
      max_latency = last_latency > max_latency ? last_latency : max_latency;
      expect_read(LOAD, value, 1'b0);
      min_latency = last_latency < min_latency ? last_latency : min_latency;
      max_latency = last_latency > max_latency ? last_latency : max_latency;
      if (diag_load !== value) begin
        $display("bridge: ERROR LOAD output %h after writing %h", diag_load, value);
        errors++;
      end
    end
    $display("bridge: register accesses take %0d to %0d pclk cycles, setup cycle included",
             min_latency + 1, max_latency + 1);

    $display("bridge: refusals");
    expect_write(FRAME_POS, 32'd76800, 1'b1);
    expect_write(FRAME_POS, 32'd76799, 1'b0);
    expect_write(CAP, 32'hFFFF_FFFF, 1'b1);
    expect_write(SEARCHES, 32'd1, 1'b1);
    expect_write(14'h1000, 32'd1, 1'b1);
    expect_read(14'h0100, 32'd0, 1'b1);
    expect_read(14'h3FFC, 32'd0, 1'b1);
    expect_read(CMD, 32'd0, 1'b0);
    busy = 1'b1;
    expect_write(LOAD, 32'h1234_5678, 1'b1);
    expect_read(LOAD, value, 1'b0);
    expect_read(14'h1004, 32'd0, 1'b1);
    expect_read(14'h3008, 32'd2, 1'b0);
    triggers_before = triggers;
    expect_write(CMD, 32'd1, 1'b0);
    idle(2);
    if (triggers != triggers_before + 1) begin
      $display("bridge: ERROR CMD write while busy gave %0d triggers", triggers - triggers_before);
      errors++;
    end
    busy = 1'b0;

    $display("bridge: window reads wait for the unit");
    for (int i = 0; i < 30; i++) begin
      int h;
      h = $urandom_range(0, 511);
      expect_read(14'h1000 + 14'(4 * h), {16'hE0E0, 7'd0, 9'(h)}, 1'b0);
      h = $urandom_range(0, 255);
      expect_read(14'h2000 + 14'(4 * h), {16'hB0B0, 4'd0, 2'd1, 1'b0, 9'(h)}, 1'b0);
      expect_read(14'h2400 + 14'(4 * h), {16'hB0B0, 4'd0, 2'd2, 1'b0, 9'(h)}, 1'b0);
    end
    $display("bridge: the last window read took %0d pclk cycles, setup cycle included", last_latency + 1);

    $display("bridge: core reset during accesses");
    for (int i = 0; i < 40; i++) begin
      int delay_ns;
      delay_ns = $urandom_range(0, 300);
      triggers_before = triggers;
      value = $urandom;
      fork
        begin
          apb(1'b1, (i % 2) ? LOAD : CMD, (i % 2) ? value : 32'd1);
        end
        begin
          #(delay_ns);
          core_rst_n = 1'b0;
          #($urandom_range(5, 200));
          core_rst_n = 1'b1;
          triggers_at_rise = triggers;
        end
      join
      if (!last_done) begin
        $display("bridge: ERROR access not answered across a core reset");
        errors++;
      end
      idle(20);
      if (triggers > triggers_before + 1) begin
        $display("bridge: ERROR CMD write took effect %0d times", triggers - triggers_before);
        errors++;
      end
      if (triggers != triggers_at_rise) begin
        $display("bridge: ERROR CMD write replayed after a core reset");
        errors++;
      end
      expect_read(LOAD, LOAD_RESET, 1'b0);
    end

    $display("bridge: accesses in the first cycles after a core reset");
    for (int k = 0; k < 24; k++) begin
      core_rst_n = 1'b0;
      idle(3);
      #($urandom_range(0, 19));
      core_rst_n = 1'b1;
      @(posedge apb_pclk);
      repeat (k) @(posedge apb_pclk);
      value = $urandom;
      // The setup edge is the (k + 2)th rising edge after the reset rose
      apb(1'b1, LOAD, value);
      if (!last_done) begin
        $display("bridge: ERROR access not answered after a core reset");
        errors++;
      end
      if (last_slverr && k + 2 > latest_refused) latest_refused = k + 2;
      if (k + 2 > CORE_REFUSED_EDGES && last_slverr) begin
        $display("bridge: ERROR access at edge %0d after a core reset refused", k + 2);
        errors++;
      end
      idle(10);
      expect_read(LOAD, last_slverr ? LOAD_RESET : value, 1'b0);
    end
    $display("bridge: the latest access refused after a core reset started at edge %0d", latest_refused);

    $display("bridge: APB resets alone between accesses");
    for (int i = 0; i < 40; i++) begin
      int accesses_before;
      // Leave the toggles at 1 or 0 by an odd or even number of writes
      for (int j = 0; j <= i % 2; j++) expect_write(LOAD, 32'(i * 2 + j), 1'b0);
      idle($urandom_range(0, 5));
      accesses_before = register_accesses;
      triggers_before = triggers;
      #($urandom_range(0, 19));
      apb_presetn = 1'b0;
      #($urandom_range(5, 120));
      apb_presetn = 1'b1;
      idle(30);
      if (register_accesses != accesses_before || triggers != triggers_before) begin
        $display("bridge: ERROR an APB reset alone gave %0d register accesses in the core",
                 register_accesses - accesses_before);
        errors++;
      end
      expect_read(LOAD, 32'(i * 2 + i % 2), 1'b0);
    end

    $display("bridge: APB reset during accesses");
    for (int i = 0; i < 40; i++) begin
      int delay_ns;
      bit window;
      // A window read is still waiting for its unit when the reset comes
      window = i % 3 == 0;
      delay_ns = window ? $urandom_range(150, 400) : $urandom_range(0, 400);
      window_delay_min = window ? 40 : 1;
      window_delay_max = window ? 60 : 40;
      triggers_before = triggers;
      fork
        begin
          if (window) apb(1'b0, 14'h1000 + 14'(4 * i), 32'd0);
          else apb(1'b1, CMD, 32'd1);
        end
        begin
          #(delay_ns);
          apb_presetn = 1'b0;
          #($urandom_range(5, 200));
          apb_presetn = 1'b1;
        end
      join
      // Start the next access in the first cycle after the reset
      value = $urandom;
      expect_write(LOAD, value, 1'b0);
      expect_read(LOAD, value, 1'b0);
      if (window) begin
        expect_read(14'h1000 + 14'(4 * i), {16'hE0E0, 7'd0, 9'(i)}, 1'b0);
      end
      idle(30);
      if (!window && triggers > triggers_before + 1) begin
        $display("bridge: ERROR CMD write replayed, %0d triggers", triggers - triggers_before);
        errors++;
      end
      if (window && triggers != triggers_before) begin
        $display("bridge: ERROR trigger without a CMD write");
        errors++;
      end
    end

    $display("bridge: access pending while the bridge leaves reset");
    for (int i = 0; i < 4; i++) begin
      value = $urandom;
      apb_presetn = 1'b0;
      idle(2);
      apb_setup(1'b1, LOAD, value);
      @(posedge apb_pclk);
      #1;
      penable = 1'b1;
      #($urandom_range(0, 19));
      apb_presetn = 1'b1;
      begin
        int cycles;
        cycles = 0;
        @(negedge apb_pclk);
        while (!pready && cycles < 100) begin
          @(negedge apb_pclk);
          cycles++;
        end
        if (!pready || pslverr) begin
          $display("bridge: ERROR pending access not served after the reset");
          errors++;
        end
      end
      @(posedge apb_pclk);
      #1;
      psel = 1'b0;
      penable = 1'b0;
      expect_read(LOAD, value, 1'b0);
    end

    idle(10);
    if (errors == 0) begin
      $display("PASS srch_apb_bridge");
      $finish;
    end else begin
      $display("FAIL srch_apb_bridge: %0d errors", errors);
      $fatal(1, "srch_apb_bridge failed");
    end
  end

  initial begin
    #2ms;
    $display("FAIL srch_apb_bridge: timeout");
    $fatal(1, "timeout");
  end

endmodule
