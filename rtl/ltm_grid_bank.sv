// One grid macro with its read capture and read-modify-write adder
// The two write data registers hold the word to write. A flush adds the lanes'
// sums to its half of the word just read and passes the other half through.
// The grid processor gathers the weighted neighbours of one cell at a time into
// the low register, and a clear loads zero into both before the clear writes.
// The macro runs on clk behind its own gate, the registers on bank_clk, which
// the grid gates while none of them loads.
module ltm_grid_bank (
  input  logic        clk,
  input  logic        bank_clk,
  input  logic        scan_en,

  // macro port, shared by all banks
  input  logic        ram_ce,
  input  logic        ram_we,
  input  logic [7:0]  ram_addr,

  // read capture, one cycle after the read
  input  logic        capture,

  // adder controls, taken with the capture and used one cycle later
  input  logic        control_load,
  input  logic        next_keep,
  input  logic        next_flush,
  input  logic [5:0]  next_select,
  input  logic        next_high,

  // write data enables, two cycles after the read
  input  logic [1:0]  accumulate,

  // lanes' sums of the flushed cell, held for the whole read-modify-write
  input  logic [21:0] flush_sum,
  input  logic [9:0]  flush_count,

  // write data, low cell first; the low cell is also the gathered cell
  output logic [32:0] cell_sum [2],
  output logic [20:0] cell_count [2]
);

  import ltm_pkg::*;

  // bits 63:54 and 127:118 of a word are always zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [127:0] write_data;
  logic [32:0]  read_sum [2];
  logic [20:0]  read_count [2];

  // macro
  assign write_data = {10'd0, cell_count[1], cell_sum[1], 10'd0, cell_count[0], cell_sum[0]};

  ltm_sram_256x128 u_ram (
    .clk   (clk),
    .scan_en (scan_en),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (write_data),
    .rdata (read_data)
  );

  // read capture
  always_ff @(posedge bank_clk) begin
    if (capture) begin
      read_sum[0] <= read_data[32:0];
      read_count[0] <= read_data[53:33];
      read_sum[1] <= read_data[96:64];
      read_count[1] <= read_data[117:97];
    end
  end

  // Every bank keeps its own three copies of the controls, one for each
  // half of the sum and one for the count. Shared ones would fan out to all
  // eight adders and cost the stage a buffer tree.
  localparam int PARTS = 3;

  logic [PARTS-1:0] keep;
  logic [PARTS-1:0] flush;
  logic [5:0]       select [PARTS];
  logic [PARTS-1:0] high;

  always_ff @(posedge bank_clk) begin
    if (control_load) begin
      for (int p = 0; p < PARTS; p++) begin
        keep[p] <= next_keep;
        flush[p] <= next_flush;
        select[p] <= next_select;
        high[p] <= next_high;
      end
    end
  end

  // operands, the term is one-hot over half and weight
  logic [32:0] flush_wide_sum;
  logic [20:0] flush_wide_count;
  logic [32:0] base_sum;
  logic [20:0] base_count;
  logic [32:0] term_sum;
  logic [20:0] term_count;
  logic [32:0] other_sum;
  logic [20:0] other_count;
  logic [32:0] sum_high;
  logic [32:0] result_sum;
  logic [20:0] result_count;

  assign flush_wide_sum = {11'd0, flush_sum};
  assign flush_wide_count = {11'd0, flush_count};

  for (genvar i = 0; i < 33; i++) begin : g_sum_bit
    localparam int P = i < 17 ? 0 : 1;

    always_comb begin
      base_sum[i] = (keep[P] && cell_sum[0][i]) || (flush[P] && flush_wide_sum[i]);
      term_sum[i] = 1'b0;
      for (int h = 0; h < 2; h++) begin
        for (int s = 0; s <= 2 && s <= i; s++) begin
          term_sum[i] = term_sum[i] || (select[P][3*h+s] && read_sum[h][i-s]);
        end
      end
      other_sum[i] = flush[P] && read_sum[high[P] ? 0 : 1][i];
      sum_high[i] = high[P];
    end
  end

  for (genvar i = 0; i < 21; i++) begin : g_count_bit
    always_comb begin
      base_count[i] = (keep[2] && cell_count[0][i]) || (flush[2] && flush_wide_count[i]);
      term_count[i] = 1'b0;
      for (int h = 0; h < 2; h++) begin
        for (int s = 0; s <= 2 && s <= i; s++) begin
          term_count[i] = term_count[i] || (select[2][3*h+s] && read_count[h][i-s]);
        end
      end
      other_count[i] = flush[2] && read_count[high[2] ? 0 : 1][i];
    end
  end

  assign result_sum = base_sum + term_sum;
  assign result_count = base_count + term_count;

  // write data, the sum into its half and the read word or zero into the other
  always_ff @(posedge bank_clk) begin
    if (accumulate[0]) begin
      for (int i = 0; i < 33; i++) begin
        cell_sum[0][i] <= sum_high[i] ? other_sum[i] : result_sum[i];
      end
      cell_count[0] <= high[2] ? other_count : result_count;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (accumulate[1]) begin
      for (int i = 0; i < 33; i++) begin
        cell_sum[1][i] <= sum_high[i] ? result_sum[i] : other_sum[i];
      end
      cell_count[1] <= high[2] ? result_count : other_count;
    end
  end

endmodule
