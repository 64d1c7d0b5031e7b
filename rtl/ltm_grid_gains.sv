// Gain store, two macros by row parity, written cell by cell and read two rows at a time
// Gains arrive in the grid processor's order (output word, then cell, then bin)
// and are packed eight to a word, so every eighth gain writes one word.
module ltm_grid_gains (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          rst,

  // gains from the tone curve
  input  logic          in_valid,
  input  logic [15:0]   in_gain,
  output logic          all_written,

  // read port
  input  logic          gain_rd_en,
  input  logic [3:0]    gain_rd_row,
  input  logic [4:0]    gain_rd_col,
  output logic [255:0]  gain_rd_data
);

  import ltm_pkg::*;

  // position of the next gain: output word, cell, bin
  logic [11:0]  position;
  logic [127:0] word;
  logic         write;
  logic         write_parity;
  logic [7:0]   write_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
      write <= 1'b0;
      all_written <= 1'b0;
    end else begin
      write <= in_valid && position[2:0] == 3'd7;
      all_written <= in_valid && position == 12'hfff;
      if (in_valid) begin
        position <= position + 12'd1;
      end
    end
  end

  // The word is shifted on while its write is under way. The macro samples it
  // at the same edge, so the next cell's first gain cannot disturb the write.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      word <= {in_gain, word[127:16]};
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && position[2:0] == 3'd7) begin
      write_parity <= position[8];
      write_addr <= {position[11:9], position[7:4], position[3]};
    end
  end

  // macros, even rows in 0 and odd rows in 1
  logic [2:0]   next_pair;
  logic [127:0] read_data [2];
  logic         read_swap;

  assign next_pair = gain_rd_row[3:1] + 3'(gain_rd_row[0]);

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic       ce;
    logic       we;
    logic [7:0] addr;

    assign we = write && write_parity == 1'(m);
    assign ce = we || gain_rd_en;
    if (m == 0) begin : g_even
      assign addr = we ? write_addr : {next_pair, gain_rd_col};
    end else begin : g_odd
      assign addr = we ? write_addr : {gain_rd_row[3:1], gain_rd_col};
    end

    ltm_sram_256x128 u_ram (
      .clk   (clk),
      .scan_en (scan_en),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (word),
      .rdata (read_data[m])
    );
  end

  always_ff @(posedge clk) begin
    if (gain_rd_en) begin
      read_swap <= gain_rd_row[0];
    end
  end

  assign gain_rd_data = read_swap ? {read_data[0], read_data[1]} : {read_data[1], read_data[0]};

endmodule
