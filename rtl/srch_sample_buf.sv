// Sample buffer

module srch_sample_buf
  import srch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Write port from the sample writer
  input  logic        sb_write_en,
  input  logic [15:0] sb_write_index,
  input  logic [31:0] sb_write_data,

  // Read port: samples n and n + 1 of a pair
  input  logic        read_en,
  input  logic [15:0] read_index,
  output logic [31:0] pair_first,
  output logic [31:0] pair_second,

  // Search window, for the checks
  input  logic        search_active,
  input  logic [15:0] window_low
);

  // Write registers
  logic [3:0] write_select;
  logic [8:0] write_word;
  logic [31:0] write_data;
  logic [15:0] write_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= '0;
      write_word <= '0;
      write_data <= '0;
      write_index <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        write_select[bank] <= sb_write_en && ({sb_write_index[10], sb_write_index[0]} == 2'(bank));
      end
      write_word <= sb_write_index[9:1];
      write_data <= sb_write_data;
      write_index <= sb_write_index;
    end
  end

  // Read registers: one even and one odd sample
  logic [15:0] even_index;
  logic [15:0] odd_index;
  logic [3:0] read_select;
  logic [8:0] even_word;
  logic [8:0] odd_word;
  logic [2:0] route_address;
  logic [15:0] read_index_q;

  assign even_index = read_index[0] ? read_index + 16'd1 : read_index;
  assign odd_index = read_index[0] ? read_index : read_index + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= '0;
      even_word <= '0;
      odd_word <= '0;
      route_address <= '0;
      read_index_q <= '0;
    end else begin
      read_select[0] <= read_en && !even_index[10];
      read_select[1] <= read_en && !odd_index[10];
      read_select[2] <= read_en && even_index[10];
      read_select[3] <= read_en && odd_index[10];
      even_word <= even_index[9:1];
      odd_word <= odd_index[9:1];
      route_address <= {read_index[0], odd_index[10], even_index[10]};
      read_index_q <= read_index;
    end
  end

  // Macros
  logic [31:0] read_data [4];

  srch_sram_512x32 u_sb0 (
    .clk         (clk),
    .port0_en    (write_select[0]),
    .port0_write (write_select[0]),
    .port0_addr  (write_word),
    .port0_wdata (write_data),
    .port0_rdata (),
    .port1_en    (read_select[0]),
    .port1_addr  (even_word),
    .port1_rdata (read_data[0])
  );

  srch_sram_512x32 u_sb1 (
    .clk         (clk),
    .port0_en    (write_select[1]),
    .port0_write (write_select[1]),
    .port0_addr  (write_word),
    .port0_wdata (write_data),
    .port0_rdata (),
    .port1_en    (read_select[1]),
    .port1_addr  (odd_word),
    .port1_rdata (read_data[1])
  );

  srch_sram_512x32 u_sb2 (
    .clk         (clk),
    .port0_en    (write_select[2]),
    .port0_write (write_select[2]),
    .port0_addr  (write_word),
    .port0_wdata (write_data),
    .port0_rdata (),
    .port1_en    (read_select[2]),
    .port1_addr  (even_word),
    .port1_rdata (read_data[2])
  );

  srch_sram_512x32 u_sb3 (
    .clk         (clk),
    .port0_en    (write_select[3]),
    .port0_write (write_select[3]),
    .port0_addr  (write_word),
    .port0_wdata (write_data),
    .port0_rdata (),
    .port1_en    (read_select[3]),
    .port1_addr  (odd_word),
    .port1_rdata (read_data[3])
  );

  // Capture registers, one per macro
  logic [31:0] captured [4];
  logic [2:0] route_captured;
  logic [2:0] route_macro;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 4; bank++) begin
        captured[bank] <= '0;
      end
      route_macro <= '0;
      route_captured <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        captured[bank] <= read_data[bank];
      end
      route_macro <= route_address;
      route_captured <= route_macro;
    end
  end

  // Pair in sample order
  logic [31:0] even_sample;
  logic [31:0] odd_sample;

  assign even_sample = route_captured[0] ? captured[2] : captured[0];
  assign odd_sample = route_captured[1] ? captured[3] : captured[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_first <= '0;
      pair_second <= '0;
    end else begin
      pair_first <= route_captured[2] ? odd_sample : even_sample;
      pair_second <= route_captured[2] ? even_sample : odd_sample;
    end
  end

  // Sample accounting at the macro ports. written_end is one past the last
  // sample written, and stored counts the samples written since reset, up to
  // one buffer.
  logic [15:0] written_end;
  logic [11:0] stored;
  logic write_now;
  logic read_now;
  logic [15:0] read_age;
  logic [15:0] write_margin;
  logic [11:0] read_reach;

  assign write_now = |write_select;
  assign read_now = |read_select;
  assign read_age = written_end - read_index_q;
  assign write_margin = write_index - window_low;
  assign read_reach = write_now ? 12'(BUFFER_SAMPLES - 1) : 12'(BUFFER_SAMPLES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_end <= '0;
      stored <= '0;
    end else if (write_now) begin
      written_end <= write_index + 16'd1;
      if (stored != 12'(BUFFER_SAMPLES)) begin
        stored <= stored + 12'd1;
      end
    end
  end

  // A pair read may take only samples already written and not yet
  // overwritten, including by a write at the same edge
  read_after_write: assert property (@(posedge clk) disable iff (!rst_n)
    !read_now || ((read_age >= 16'd2) && ({4'd0, read_reach} >= read_age) && ({4'd0, stored} >= read_age)))
    else $error("sample buffer: sample %0d read before it was written or after it was overwritten",
                read_index_q);

  // While a search runs, the write may not overwrite a sample still to be read
  write_below_limit: assert property (@(posedge clk) disable iff (!rst_n)
    !(write_now && search_active) || (write_margin < 16'(BUFFER_SAMPLES)))
    else $error("sample buffer: sample %0d written over a sample the search still reads", write_index);

  // Writes come in sample order
  writes_in_order: assert property (@(posedge clk) disable iff (!rst_n)
    !(write_now && stored != 12'd0) || (write_index == written_end))
    else $error("sample buffer: sample %0d written out of order", write_index);

endmodule
