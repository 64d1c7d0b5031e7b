// Tone curve lookup, G = lerp(TONE[i], TONE[min(63, i+1)], (v mod 64) x 16)
module ltm_grid_tone (
  input  logic          clk,
  input  logic          rst,
  input  ltm_pkg::tone_t tone,
  input  logic          in_valid,
  input  logic [11:0]   in_value,
  output logic          out_valid,
  output logic [15:0]   out_gain
);

  import ltm_pkg::*;

  logic [4:0] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      out_valid <= 1'b0;
    end else begin
      valid <= {valid[3:0], in_valid};
      out_valid <= valid[4];
    end
  end

  // point pair, first level of the 64-way selects
  logic [5:0]  point;
  logic [5:0]  next_point;
  logic [1:0]  low_group;
  logic [1:0]  high_group;
  logic [5:0]  fraction;
  logic [15:0] low_part [4];
  logic [15:0] high_part [4];

  assign point = in_value[11:6];
  assign next_point = (point == 6'd63) ? 6'd63 : point + 6'd1;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      low_group <= point[5:4];
      high_group <= next_point[5:4];
      fraction <= in_value[5:0];
      for (int g = 0; g < 4; g++) begin
        low_part[g] <= tone[{2'(g), point[3:0]}];
        high_part[g] <= tone[{2'(g), next_point[3:0]}];
      end
    end
  end

  // second level
  logic [15:0] low_gain;
  logic [15:0] high_gain;
  logic [5:0]  pair_weight;

  always_ff @(posedge clk) begin
    if (valid[0]) begin
      low_gain <= low_part[low_group];
      high_gain <= high_part[high_group];
      pair_weight <= fraction;
    end
  end

  // difference
  logic        [15:0] base_gain;
  logic        [5:0]  weight;
  logic signed [16:0] difference;

  always_ff @(posedge clk) begin
    if (valid[1]) begin
      base_gain <= low_gain;
      difference <= $signed({1'b0, high_gain}) - $signed({1'b0, low_gain});
      weight <= pair_weight;
    end
  end

  // partial products
  logic        [15:0] product_gain;
  logic signed [20:0] product_low;
  logic signed [20:0] product_high;

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      product_gain <= base_gain;
      product_low <= difference * $signed({1'b0, weight[2:0]});
      product_high <= difference * $signed({1'b0, weight[5:3]});
    end
  end

  logic        [15:0] sum_gain;
  logic signed [23:0] product;

  always_ff @(posedge clk) begin
    if (valid[3]) begin
      sum_gain <= product_gain;
      product <= 24'(product_low) + (24'(product_high) <<< 3);
    end
  end

  // round to nearest even on the 6 fraction bits and add
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [24:0] total;
  /* verilator lint_on UNUSEDSIGNAL */

  assign total = $signed({3'd0, sum_gain, 6'd0}) + 25'(product) + 25'sd31 + 25'(product[6]);

  always_ff @(posedge clk) begin
    if (valid[4]) begin
      out_gain <= total[21:6];
    end
  end

endmodule
