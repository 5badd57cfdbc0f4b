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

  bit locked = '0;
  bit in_access = '0;
  int unsigned accesses = '0;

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
    wait (!locked);
    locked = 1'b1;
  endtask

  task automatic unlock_bus();
    locked = 1'b0;
  endtask

  // Requests from the bench, served one at a time by the process below
  bit request_valid = '0;
  bit request_write = '0;
  logic [13:0] request_address = '0;
  logic [31:0] request_data = '0;
  bit response_valid = '0;
  logic [31:0] response_data = '0;
  bit response_error = '0;
  bit response_aborted = '0;
  bit response_hung = '0;

  // Run one access from its setup phase to the response
  initial begin
    int waited;
    forever begin
      wait (request_valid);
      response_data = '0;
      response_error = 1'b0;
      response_aborted = 1'b0;
      response_hung = 1'b0;
      in_access = 1'b1;

      // Setup phase
      @(posedge pclk);
      psel <= 1'b1;
      penable <= 1'b0;
      pwrite <= request_write;
      paddr <= request_address;
      pwdata <= request_data;

      // Access phase
      @(posedge pclk);
      if (!presetn) begin
        response_aborted = 1'b1;
      end else begin
        penable <= 1'b1;
        waited = 0;
        forever begin
          @(posedge pclk);
          if (!presetn) begin
            response_aborted = 1'b1;
            break;
          end
          if (pready) begin
            response_data = prdata;
            response_error = pslverr;
            break;
          end
          waited++;
          if (waited > TIMEOUT_CYCLES) begin
            response_hung = 1'b1;
            break;
          end
        end
      end

      // Idle
      if (presetn) begin
        psel <= 1'b0;
        penable <= 1'b0;
      end
      accesses++;
      in_access = 1'b0;
      request_valid = 1'b0;
      response_valid = 1'b1;
    end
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
