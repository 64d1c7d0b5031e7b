// Lens tables: two macros as front and back sets, swapped between frames
module ltm_table_store (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst,

  // solver side, back set
  input  logic         write_en,
  input  logic [7:0]   write_addr,
  input  logic [127:0] write_data,
  input  logic         set_done,
  input  logic         table_swap,
  output logic         set_ready,

  // reader side, front set
  input  logic         tab_rd_en,
  input  logic [7:0]   tab_rd_addr,
  output logic [127:0] tab_rd_data,
  output logic         tab_valid
);

  import ltm_pkg::*;

  logic         front;
  logic         read_select;
  logic [1:0]   macro_ce;
  logic [1:0]   macro_we;
  logic [1:0][7:0] macro_addr;
  logic [1:0][127:0] macro_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      front <= 1'b0;
      tab_valid <= 1'b0;
      set_ready <= 1'b0;
    end else begin
      if (set_done) begin
        set_ready <= 1'b1;
      end
      if (table_swap & set_ready) begin
        front <= ~front;
        tab_valid <= 1'b1;
        set_ready <= 1'b0;
      end
    end
  end

  // front set to the reader, back set to the solver
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      if (front == m[0]) begin
        macro_ce[m] = tab_rd_en;
        macro_we[m] = 1'b0;
        macro_addr[m] = tab_rd_addr;
      end else begin
        macro_ce[m] = write_en;
        macro_we[m] = write_en;
        macro_addr[m] = write_addr;
      end
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_macro
    ltm_sram_256x128 u_sram (
      .clk   (clk),
      .scan_en (scan_en),
      .ce    (macro_ce[m]),
      .we    (macro_we[m]),
      .addr  (macro_addr[m]),
      .wdata (write_data),
      .rdata (macro_rdata[m])
    );
  end

  always_ff @(posedge clk) begin
    if (tab_rd_en) begin
      read_select <= front;
    end
  end

  assign tab_rd_data = macro_rdata[read_select];

endmodule
