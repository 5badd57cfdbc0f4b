// APB slave and core handshake

module srch_apb_bridge (
  // APB side
  input  logic        pclk,
  input  logic        presetn,
  input  logic        core_reset_apb_n,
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
  input  logic        apb_reset_core_n,
  input  logic        scan_en,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_slverr
);

  // APB side state
  logic        apb_handshake_rst_n;
  logic        busy;
  logic        request;
  logic        acknowledge_seen;
  logic        start;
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

  // Core side state
  logic        core_handshake_rst_n;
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

  // Either reset clears both handshake flops and both synchronizers
  assign apb_handshake_rst_n = presetn & core_reset_apb_n;
  assign core_handshake_rst_n = rst_n & apb_reset_core_n;

  // Start on every select not yet answered, also one pending from reset
  assign start = psel & ~busy & ~pready_q;
  assign accept = start & core_reset_apb_n;
  assign finish = busy & (~core_reset_apb_n | (acknowledge_seen == request));

  // Hold the access while the request differs from the acknowledge
  srch_clock_gate u_gate_hold (
    .clk       (pclk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge presetn) begin
    if (!presetn) begin
      held_write <= 1'b0;
      held_addr <= '0;
      held_wdata <= '0;
    end else begin
      held_write <= pwrite;
      held_addr <= paddr[13:2];
      held_wdata <= pwdata;
    end
  end

  // Toggle the request for each accepted access
  always_ff @(posedge pclk or negedge apb_handshake_rst_n) begin
    if (!apb_handshake_rst_n) begin
      request <= 1'b0;
    end else if (accept) begin
      request <= ~request;
    end
  end

  srch_sync_bit u_sync_ack (
    .clk   (pclk),
    .rst_n (apb_handshake_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // Wait for the acknowledge, or refuse while the core is in reset
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      busy <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      pready_q <= (start & ~core_reset_apb_n) | finish;
      if (start & ~core_reset_apb_n) begin
        pslverr_q <= 1'b1;
      end else if (finish) begin
        pslverr_q <= ~core_reset_apb_n | response_slverr;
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
    end else if (finish & core_reset_apb_n) begin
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
    .rst_n (core_handshake_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // Launch one register access per request toggle
  assign launch = (request_seen != acknowledge) & ~pending & ~in_flight;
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

  always_ff @(posedge clk or negedge core_handshake_rst_n) begin
    if (!core_handshake_rst_n) begin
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

  // Hold the answer until the next access
  srch_clock_gate u_gate_response (
    .clk       (clk),
    .enable    (answer),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      response_rdata <= '0;
      response_slverr <= 1'b0;
    end else begin
      response_rdata <= reg_rdata;
      response_slverr <= reg_slverr;
    end
  end

endmodule
