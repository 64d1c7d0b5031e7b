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

  logic [11:0] red;
  logic [11:0] green;
  logic [11:0] blue;

  assign red = rgb[11:0];
  assign green = rgb[23:12];
  assign blue = rgb[35:24];

  // weighted channels: 77 = 64+8+4+1, 150 = 128+16+4+2, 29 = 16+8+4+1
  logic [18:0] red_term_next;
  logic [19:0] green_term_next;
  logic [16:0] blue_term_next;
  logic [18:0] red_term;
  logic [19:0] green_term;
  logic [16:0] blue_term;
  logic [35:0] rgb_term;

  // the rounding half rides on the red term
  assign red_term_next = (19'(red) << 6) + (19'(red) << 3) + (19'(red) << 2) + 19'(red) + 19'd128;
  assign green_term_next = (20'(green) << 7) + (20'(green) << 4) + (20'(green) << 2) + (20'(green) << 1);
  assign blue_term_next = (17'(blue) << 4) + (17'(blue) << 3) + (17'(blue) << 2) + 17'(blue);

  always_ff @(posedge clk) begin
    if (term_en) begin
      red_term <= red_term_next;
      green_term <= green_term_next;
      blue_term <= blue_term_next;
      rgb_term <= rgb;
    end
  end

  // sum, ties to even
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0] biased;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        tie;

  assign biased = 20'(red_term) + green_term + 20'(blue_term);
  assign tie = (biased[7:0] == 8'd0);

  always_ff @(posedge clk) begin
    if (sum_en) begin
      luma <= {biased[19:9], biased[8] & ~tie};
      rgb_out <= rgb_term;
    end
  end

endmodule
