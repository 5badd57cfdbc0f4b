// Sample FIFO, front end to core

module srch_sample_fifo (
  // Front-end side
  input  logic        fe_clk,
  input  logic        fe_rst_n,
  input  logic        fe_valid,
  input  logic [31:0] fe_data,

  // Core side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        sample_valid,
  output logic [31:0] sample_data,
  output logic        fe_in_reset
);

  localparam int DEPTH = 8;
  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int POINTER_WIDTH = INDEX_WIDTH + 1;
  localparam int RELEASE_EDGES = srch_pkg::FE_RELEASE_EDGES;
  localparam int RELEASE_WIDTH = $clog2(RELEASE_EDGES + 1);

  // Each side is cleared by its own reset only and empties its side of the
  // FIFO while the other side's notice stands. The pointers cross in four
  // stages, so that the notice always stops them first.
  logic fe_wait;
  logic fe_notice;
  logic core_wait;
  logic core_notice;

  srch_reset_notice u_notice_fe_reset (
    .source_clk    (fe_clk),
    .source_rst_n  (fe_rst_n),
    .source_wait   (fe_wait),
    .target_clk    (clk),
    .target_rst_n  (rst_n),
    .target_notice (fe_notice)
  );

  srch_reset_notice u_notice_core_reset (
    .source_clk    (clk),
    .source_rst_n  (rst_n),
    .source_wait   (core_wait),
    .target_clk    (fe_clk),
    .target_rst_n  (fe_rst_n),
    .target_notice (core_notice)
  );

  assign fe_in_reset = fe_notice;

  // Count a fixed number of edges after the front-end reset, so that the
  // first sample taken is known to software whatever the clocks' phase
  logic [RELEASE_WIDTH-1:0] release_count;
  logic                     released;

  assign released = release_count == RELEASE_WIDTH'(RELEASE_EDGES);

  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      release_count <= '0;
    end else if (!released) begin
      release_count <= release_count + 1'b1;
    end
  end

  // Input register, taking samples only once both sides are ready
  logic        input_valid;
  logic [31:0] input_data;
  logic        input_clk;

  srch_clock_gate u_gate_input (
    .clk       (fe_clk),
    .enable    (fe_valid),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= fe_valid & released & ~fe_wait & ~core_notice;
    end
  end

  always_ff @(posedge input_clk) begin
    input_data <= fe_data;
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
  assign push = input_valid & ~full & ~core_notice;
  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (core_notice) begin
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

    always_ff @(posedge word_clk) begin
      word <= input_data;
    end

    assign words[i] = word;
  end

  // Gray pointers across, one synchronizer a bit and two more stages
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] write_gray_meta;
  logic [POINTER_WIDTH-1:0] read_gray_meta;
  logic [POINTER_WIDTH-1:0] write_gray_delay;
  logic [POINTER_WIDTH-1:0] read_gray_delay;
  logic [POINTER_WIDTH-1:0] write_gray_seen;

  for (genvar i = 0; i < POINTER_WIDTH; i++) begin : g_sync
    srch_sync_bit u_sync_write (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_meta[i])
    );

    srch_sync_bit u_sync_read (
      .clk   (fe_clk),
      .rst_n (fe_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_meta[i])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_gray_delay <= '0;
      write_gray_seen <= '0;
    end else begin
      write_gray_delay <= write_gray_meta;
      write_gray_seen <= write_gray_delay;
    end
  end

  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      read_gray_delay <= '0;
      read_gray_seen <= '0;
    end else begin
      read_gray_delay <= read_gray_meta;
      read_gray_seen <= read_gray_delay;
    end
  end

  // Pop one word a cycle into the output register
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer_next;
  logic                     pop;
  logic                     output_clk;

  assign pop = (read_gray != write_gray_seen) & ~fe_notice & ~core_wait;
  assign read_pointer_next = read_pointer + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= pop;
      if (fe_notice) begin
        read_pointer <= '0;
        read_gray <= '0;
      end else if (pop) begin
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

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_data <= '0;
    end else begin
      sample_data <= words[read_pointer[INDEX_WIDTH-1:0]];
    end
  end

  // The handshake after a front-end reset must end within the release count
  assert property (@(posedge fe_clk) disable iff (!fe_rst_n)
                   !(released && $past(!released)) || !fe_wait || core_notice)
    else $error("srch_sample_fifo: the reset notice outlasted the release count");

endmodule
