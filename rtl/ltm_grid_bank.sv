// One grid macro with its read capture and read-modify-write adder
// The accumulator doubles as the macro's write data. A flush adds the lanes'
// sums to the word just read, the grid processor gathers weighted neighbours
// into it, and a clear loads zero into it before the clear writes.
module ltm_grid_bank (
  input  logic        clk,

  // macro port, shared by all banks
  input  logic        ram_ce,
  input  logic        ram_we,
  input  logic [7:0]  ram_addr,

  // read capture and accumulate controls, one cycle after and two cycles after the read
  input  logic        capture,
  input  logic        accumulate,
  input  logic        keep,
  input  logic [1:0]  flush_add,
  input  logic [1:0]  term_enable,
  input  logic [1:0]  term_high,
  input  logic [1:0]  term_shift [2],

  // lanes' sums of the flushed cell, held for the whole read-modify-write
  input  logic [21:0] flush_sum,
  input  logic [9:0]  flush_count,

  // accumulated cells, low cell first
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
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (write_data),
    .rdata (read_data)
  );

  // read capture
  always_ff @(posedge clk) begin
    if (capture) begin
      read_sum[0] <= read_data[32:0];
      read_count[0] <= read_data[53:33];
      read_sum[1] <= read_data[96:64];
      read_count[1] <= read_data[117:97];
    end
  end

  // accumulate
  for (genvar h = 0; h < 2; h++) begin : g_cell
    logic [32:0] base_sum;
    logic [20:0] base_count;
    logic [32:0] term_sum;
    logic [20:0] term_count;

    always_comb begin
      base_sum = keep ? cell_sum[h] : 33'd0;
      base_count = keep ? cell_count[h] : 21'd0;
      if (flush_add[h]) begin
        base_sum = base_sum | {11'd0, flush_sum};
        base_count = base_count | {11'd0, flush_count};
      end

      term_sum = '0;
      term_count = '0;
      if (term_enable[h]) begin
        term_sum = read_sum[32'(term_high[h])] << term_shift[h];
        term_count = read_count[32'(term_high[h])] << term_shift[h];
      end
    end

    always_ff @(posedge clk) begin
      if (accumulate) begin
        cell_sum[h] <= base_sum + term_sum;
        cell_count[h] <= base_count + term_count;
      end
    end
  end

endmodule
