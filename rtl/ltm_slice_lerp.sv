// Two-stage interpolation between two Q4.12 gains with a 10-bit weight
// The first stage forms low x (1024 - weight) + high x weight as two partial sums, split at weight
// bit 5. The second stage adds them and rounds the difference term to nearest even. The rounding
// has to follow the parity of the difference, not of the result, so both roundings are formed
// and the low input's parity picks one on a tie.
module ltm_slice_lerp (
  input  logic        clk,
  input  logic        in_valid,
  input  logic        mid_valid,
  input  logic [15:0] low,
  input  logic [15:0] high,
  input  logic [9:0]  weight,
  output logic [15:0] result
);

  import ltm_pkg::*;

  // partial sums
  logic [9:0]  weight_inverse;
  logic [22:0] sum_low;
  logic [21:0] sum_high;
  logic        low_parity;

  // low x (1023 - weight) + low is low x (1024 - weight), and 511 biases the rounding
  assign weight_inverse = ~weight;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      sum_low <= 23'(low * weight_inverse[4:0]) + 23'(high * weight[4:0]) + 23'(low) + 23'd511;
      sum_high <= 22'(low * weight_inverse[9:5]) + 22'(high * weight[9:5]);
      low_parity <= low[0];
    end
  end

  // final add and rounding
  // Only the quotient of the lower sum is used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0] total_down;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [25:0] total_up;
  logic        tie;
  logic        round_down;

  assign total_down = 26'({sum_high, 5'b0}) + 26'(sum_low);
  assign total_up = 26'({sum_high, 5'b0}) + 26'(sum_low) + 26'd1;
  assign tie = total_up[9:0] == 10'd0;
  assign round_down = tie & (total_up[10] ^ low_parity);

  always_ff @(posedge clk) begin
    if (mid_valid) begin
      result <= round_down ? total_down[25:10] : total_up[25:10];
    end
  end

endmodule
