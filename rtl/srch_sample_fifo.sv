// Sample FIFO, front end to core

module srch_sample_fifo (
  // Front-end side
  input  logic        fe_clk,
  input  logic        fe_rst_n,
  input  logic        core_reset_fe_n,
  input  logic        fe_valid,
  input  logic [31:0] fe_data,

  // Core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fe_reset_core_n,
  input  logic        scan_en,
  output logic        sample_valid,
  output logic [31:0] sample_data
);

  localparam int DEPTH = 8;
  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int POINTER_WIDTH = INDEX_WIDTH + 1;

  // A reset of either domain empties both sides
  logic write_rst_n;
  logic read_rst_n;

  assign write_rst_n = fe_rst_n & core_reset_fe_n;
  assign read_rst_n = rst_n & fe_reset_core_n;

  // Input register, held in reset for the first two edges after a release
  logic        input_valid;
  logic [31:0] input_data;
  logic        input_clk;

  srch_clock_gate u_gate_input (
    .clk       (fe_clk),
    .enable    (fe_valid),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge fe_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= fe_valid;
    end
  end

  always_ff @(posedge input_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      input_data <= '0;
    end else begin
      input_data <= fe_data;
    end
  end

  // Write pointer, binary and Gray
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] read_gray_seen;
  logic [POINTER_WIDTH-1:0] write_pointer_next;
  logic                     full;
  logic                     push;

  assign full = write_gray == {~read_gray_seen[POINTER_WIDTH-1:POINTER_WIDTH-2],
                               read_gray_seen[POINTER_WIDTH-3:0]};
  assign push = input_valid & ~full;
  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge fe_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Storage words, each behind its own clock gate
  logic [31:0] words [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic        word_clk;
    logic [31:0] word;

    srch_clock_gate u_gate_word (
      .clk       (fe_clk),
      .enable    (push && write_pointer[INDEX_WIDTH-1:0] == INDEX_WIDTH'(i)),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk or negedge write_rst_n) begin
      if (!write_rst_n) begin
        word <= '0;
      end else begin
        word <= input_data;
      end
    end

    assign words[i] = word;
  end

  // Gray pointers across, one synchronizer a bit
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] write_gray_seen;

  for (genvar i = 0; i < POINTER_WIDTH; i++) begin : g_sync
    srch_sync_bit u_sync_write (
      .clk   (clk),
      .rst_n (read_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_seen[i])
    );

    srch_sync_bit u_sync_read (
      .clk   (fe_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_seen[i])
    );
  end

  // Pop one word a cycle into the output register
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer_next;
  logic                     pop;
  logic                     output_clk;

  assign pop = read_gray != write_gray_seen;
  assign read_pointer_next = read_pointer + 1'b1;

  always_ff @(posedge clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= pop;
      if (pop) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
    end
  end

  srch_clock_gate u_gate_output (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      sample_data <= '0;
    end else begin
      sample_data <= words[read_pointer[INDEX_WIDTH-1:0]];
    end
  end

endmodule
