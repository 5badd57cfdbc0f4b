// APB slave and core handshake

module srch_apb_bridge (
  // APB side
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [13:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_slverr
);

  // Core side state
  logic        request_meta;
  logic [1:0]  request_delay;
  logic        request_seen;
  logic        acknowledge;
  logic        pending;
  logic        in_flight;
  logic        launch;
  logic        answer;
  logic [31:0] response_rdata;
  logic        response_slverr;
  logic        capture_clk;
  logic        response_clk;

  // Each side is cleared by its own reset only. The other side learns of it
  // from a notice, and the toggles cross in four stages so that the notice
  // always blocks them first.
  logic apb_wait;
  logic apb_notice;
  logic core_wait;
  logic core_notice;

  srch_reset_notice u_notice_apb_reset (
    .source_clk    (pclk),
    .source_rst_n  (presetn),
    .source_wait   (apb_wait),
    .target_clk    (clk),
    .target_rst_n  (rst_n),
    .target_notice (apb_notice)
  );

  srch_reset_notice u_notice_core_reset (
    .source_clk    (clk),
    .source_rst_n  (rst_n),
    .source_wait   (core_wait),
    .target_clk    (pclk),
    .target_rst_n  (presetn),
    .target_notice (core_notice)
  );

  // APB side state
  logic        busy;
  logic        request;
  logic        acknowledge_meta;
  logic [1:0]  acknowledge_delay;
  logic        acknowledge_seen;
  logic        start;
  logic        refuse;
  logic        finish;
  logic        accept;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        hold_clk;
  logic        prdata_clk;

  // Start on every select not yet answered, also one pending from reset,
  // once the core has seen the last APB reset or is itself in reset
  assign start = psel & ~busy & ~pready_q & (~apb_wait | core_notice);
  assign refuse = start & core_notice;
  assign accept = start & ~core_notice;
  assign finish = busy & (core_notice | (acknowledge_seen == request));

  // Hold the access while the request differs from the acknowledge
  srch_clock_gate u_gate_hold (
    .clk       (pclk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_write <= pwrite;
    held_addr <= paddr[13:2];
    held_wdata <= pwdata;
  end

  // Toggle the request for each accepted access, and return to 0 while the core is reset
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      request <= 1'b0;
    end else if (core_notice) begin
      request <= 1'b0;
    end else if (accept) begin
      request <= ~request;
    end
  end

  srch_sync_bit u_sync_ack (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (acknowledge),
    .q     (acknowledge_meta)
  );

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      acknowledge_delay <= '0;
    end else begin
      acknowledge_delay <= {acknowledge_delay[0], acknowledge_meta};
    end
  end

  assign acknowledge_seen = acknowledge_delay[1];

  // Wait for the acknowledge, or refuse while the core is in reset
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      busy <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      pready_q <= refuse | finish;
      if (refuse) begin
        pslverr_q <= 1'b1;
      end else if (finish) begin
        pslverr_q <= core_notice | response_slverr;
      end else begin
        pslverr_q <= 1'b0;
      end
      if (accept) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
    end
  end

  // Take the read data once the acknowledge is seen
  srch_clock_gate u_gate_prdata (
    .clk       (pclk),
    .enable    (start | finish),
    .scan_en   (scan_en),
    .gated_clk (prdata_clk)
  );

  always_ff @(posedge prdata_clk or negedge presetn) begin
    if (!presetn) begin
      prdata_q <= '0;
    end else if (finish & ~core_notice) begin
      prdata_q <= response_rdata;
    end else begin
      prdata_q <= '0;
    end
  end

  assign pready = pready_q;
  assign pslverr = pslverr_q;
  assign prdata = prdata_q;

  // Core side: synchronize the request
  srch_sync_bit u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_meta)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_delay <= '0;
    end else begin
      request_delay <= {request_delay[0], request_meta};
    end
  end

  assign request_seen = request_delay[1];

  // Launch one register access per request toggle, never while either notice stands
  assign launch = (request_seen != acknowledge) & ~pending & ~in_flight & ~apb_notice & ~core_wait;
  assign answer = reg_ack & pending;

  srch_clock_gate u_gate_capture (
    .clk       (clk),
    .enable    (launch),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_write <= 1'b0;
      reg_addr <= '0;
      reg_wdata <= '0;
    end else begin
      reg_write <= held_write;
      reg_addr <= held_addr;
      reg_wdata <= held_wdata;
    end
  end

  // An APB reset clears pending but not in_flight, so the answer to an
  // abandoned access is dropped and the next access waits for it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_valid <= 1'b0;
      in_flight <= 1'b0;
    end else begin
      reg_valid <= launch;
      if (launch) begin
        in_flight <= 1'b1;
      end else if (reg_ack) begin
        in_flight <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      acknowledge <= 1'b0;
    end else if (apb_notice) begin
      pending <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (launch) begin
        pending <= 1'b1;
      end else if (answer) begin
        pending <= 1'b0;
      end
      if (answer) begin
        acknowledge <= ~acknowledge;
      end
    end
  end

  // Hold the answer until the next access. It has no reset, so that a core
  // reset cannot change it while the APB side takes it.
  srch_clock_gate u_gate_response (
    .clk       (clk),
    .enable    (answer),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_rdata <= reg_rdata;
    response_slverr <= reg_slverr;
  end

endmodule
