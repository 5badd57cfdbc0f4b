// APB master of the testbench

`timescale 1ns/1ps

module srch_tb_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [13:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int TIMEOUT_CYCLES = 4000;

  typedef enum int {PHASE_IDLE, PHASE_SETUP, PHASE_ACCESS} phase_t;

  bit locked = '0;
  bit in_access = '0;
  int unsigned accesses = '0;

  // Request from the bench and its response
  bit request_valid = '0;
  bit request_write = '0;
  logic [13:0] request_address = '0;
  logic [31:0] request_data = '0;
  bit response_valid = '0;
  logic [31:0] response_data = '0;
  bit response_error = '0;
  bit response_aborted = '0;
  bit response_hung = '0;

  phase_t phase = PHASE_IDLE;
  int unsigned waited = '0;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  // Leave the bus at once when the APB reset is asserted
  always @(negedge presetn) begin
    psel = 1'b0;
    penable = 1'b0;
  end

  // Serve one caller at a time
  task automatic lock_bus();
    while (locked) @(posedge pclk);
    locked = 1'b1;
  endtask

  task automatic unlock_bus();
    locked = 1'b0;
  endtask

  function automatic void respond(bit aborted, bit hung);
    response_aborted = aborted;
    response_hung = hung;
    if (presetn) begin
      psel <= 1'b0;
      penable <= 1'b0;
    end
    accesses++;
    in_access = 1'b0;
    request_valid = 1'b0;
    phase = PHASE_IDLE;
    response_valid = 1'b1;
  endfunction

  // Run each access from its setup phase to the response
  always @(posedge pclk) begin
    case (phase)
      PHASE_SETUP: begin
        if (!presetn) begin
          respond(1'b1, 1'b0);
        end else begin
          penable <= 1'b1;
          waited = 0;
          phase = PHASE_ACCESS;
        end
      end
      PHASE_ACCESS: begin
        if (!presetn) begin
          respond(1'b1, 1'b0);
        end else if (pready) begin
          response_data = prdata;
          response_error = pslverr;
          respond(1'b0, 1'b0);
        end else begin
          waited++;
          if (waited > TIMEOUT_CYCLES) respond(1'b0, 1'b1);
        end
      end
      default: begin
        if (request_valid && !response_valid) begin
          response_data = '0;
          response_error = 1'b0;
          in_access = 1'b1;
          psel <= 1'b1;
          penable <= 1'b0;
          pwrite <= request_write;
          paddr <= request_address;
          pwdata <= request_data;
          phase = PHASE_SETUP;
        end
      end
    endcase
  end

  task automatic access(input bit write, input logic [13:0] address, input logic [31:0] write_data,
                        output logic [31:0] read_data, output bit error, output bit aborted,
                        output bit hung);
    request_write = write;
    request_address = address;
    request_data = write_data;
    response_valid = 1'b0;
    request_valid = 1'b1;
    wait (response_valid);
    read_data = response_data;
    error = response_error;
    aborted = response_aborted;
    hung = response_hung;
  endtask

endmodule
