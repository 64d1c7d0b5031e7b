// Luma of a corrected pixel, two stages
module ltm_luma (
  input  logic        clk,
  input  logic        term_en,
  input  logic        sum_en,
  input  logic [35:0] rgb,
  output logic [35:0] rgb_out,
  output logic [11:0] luma
);

  import ltm_pkg::*;

  logic [19:0] red;
  logic [19:0] green;
  logic [19:0] blue;

  assign red = 20'(rgb[11:0]);
  assign green = 20'(rgb[23:12]);
  assign blue = 20'(rgb[35:24]);

  // weighted channels: 77 = 64+8+4+1, 150 = 128+16+4+2, 29 = 16+8+4+1, with the rounding half
  logic [12:0][19:0] rows;
  logic [19:0]       sum_next;
  logic [19:0]       carry_next;
  logic [19:0]       term_sum;
  logic [19:2]       term_carry;
  logic [35:0]       rgb_term;

  assign rows[0] = red << 6;
  assign rows[1] = red << 3;
  assign rows[2] = red << 2;
  assign rows[3] = red;
  assign rows[4] = green << 7;
  assign rows[5] = green << 4;
  assign rows[6] = green << 2;
  assign rows[7] = green << 1;
  assign rows[8] = blue << 4;
  assign rows[9] = blue << 3;
  assign rows[10] = blue << 2;
  assign rows[11] = blue;
  assign rows[12] = 20'd128;

  ltm_carry_save #(
    .ROWS  (13),
    .WIDTH (20)
  ) u_terms (
    .rows  (rows),
    .sum   (sum_next),
    .carry (carry_next)
  );

  // The two low bits of the carry word are zero for every input, so they are not kept.
  always_ff @(posedge clk) begin
    if (term_en) begin
      term_sum <= sum_next;
      term_carry <= carry_next[19:2];
      rgb_term <= rgb;
      assert (carry_next[1:0] == 2'd0);
    end
  end

  // sum, ties to even
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0] biased;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        tie;

  assign biased = term_sum + {term_carry, 2'd0};
  assign tie = (biased[7:0] == 8'd0);

  always_ff @(posedge clk) begin
    if (sum_en) begin
      luma <= {biased[19:9], biased[8] & ~tie};
      rgb_out <= rgb_term;
    end
  end

endmodule
