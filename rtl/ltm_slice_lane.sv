// One pixel lane of the slice
// Stage 1 bins the luma and picks the two luma neighbours from both cached gain columns. Stages 2
// to 5 interpolate in x and then in luma, and stages 6 and 7 apply the gain to R, G and B with
// rounding and saturation. Every register loads only when the stage before it holds a beat.
module ltm_slice_lane (
  input  logic         clk,
  input  logic [6:0]   stage_valid,
  input  logic [35:0]  rgb_in,
  input  logic [11:0]  luma_in,
  input  logic [9:0]   weight_x,
  input  logic [127:0] left_column,
  input  logic [127:0] right_column,
  output logic [35:0]  rgb_out
);

  import ltm_pkg::*;

  // luma bins
  logic        below_range;
  logic        above_range;
  logic [11:0] luma_offset;
  logic [2:0]  bin_low;
  logic [2:0]  bin_high;
  logic [9:0]  weight_luma;

  assign below_range = luma_in[11:8] == 4'h0;
  assign above_range = luma_in[11:8] == 4'hF;
  assign luma_offset = luma_in - 12'd256;

  always_comb begin
    if (below_range) begin
      bin_low = 3'd0;
      bin_high = 3'd0;
      weight_luma = 10'd0;
    end else if (above_range) begin
      bin_low = 3'd7;
      bin_high = 3'd7;
      weight_luma = 10'd0;
    end else begin
      bin_low = luma_offset[11:9];
      bin_high = luma_offset[11:9] + 3'd1;
      weight_luma = {luma_offset[8:0], 1'b0};
    end
  end

  // stage 1: column select
  logic [15:0] left_low;
  logic [15:0] right_low;
  logic [15:0] left_high;
  logic [15:0] right_high;
  logic [9:0]  weight_x_1;
  logic [9:0]  weight_luma_1;
  logic [35:0] rgb_1;

  always_ff @(posedge clk) begin
    if (stage_valid[0]) begin
      left_low <= left_column[16*bin_low +: 16];
      right_low <= right_column[16*bin_low +: 16];
      left_high <= left_column[16*bin_high +: 16];
      right_high <= right_column[16*bin_high +: 16];
      weight_x_1 <= weight_x;
      weight_luma_1 <= weight_luma;
      rgb_1 <= rgb_in;
    end
  end

  // stages 2 and 3: interpolation in x
  logic [15:0] gain_low;
  logic [15:0] gain_high;

  ltm_slice_lerp u_lerp_low (
    .clk       (clk),
    .in_valid  (stage_valid[1]),
    .mid_valid (stage_valid[2]),
    .low       (left_low),
    .high      (right_low),
    .weight    (weight_x_1),
    .result    (gain_low)
  );

  ltm_slice_lerp u_lerp_high (
    .clk       (clk),
    .in_valid  (stage_valid[1]),
    .mid_valid (stage_valid[2]),
    .low       (left_high),
    .high      (right_high),
    .weight    (weight_x_1),
    .result    (gain_high)
  );

  logic [9:0]  weight_luma_2;
  logic [9:0]  weight_luma_3;
  logic [35:0] rgb_2;
  logic [35:0] rgb_3;

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      weight_luma_2 <= weight_luma_1;
      rgb_2 <= rgb_1;
    end
    if (stage_valid[2]) begin
      weight_luma_3 <= weight_luma_2;
      rgb_3 <= rgb_2;
    end
  end

  // stages 4 and 5: interpolation in luma
  logic [15:0] gain;
  logic [35:0] rgb_4;
  logic [35:0] rgb_5;

  ltm_slice_lerp u_lerp_luma (
    .clk       (clk),
    .in_valid  (stage_valid[3]),
    .mid_valid (stage_valid[4]),
    .low       (gain_low),
    .high      (gain_high),
    .weight    (weight_luma_3),
    .result    (gain)
  );

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      rgb_4 <= rgb_3;
    end
    if (stage_valid[4]) begin
      rgb_5 <= rgb_4;
    end
  end

  // stage 6: partial products, 2048 biases the rounding
  logic [2:0][19:0] product_high;
  logic [2:0][20:0] product_low;

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      for (int ch = 0; ch < 3; ch++) begin
        product_high[ch] <= 20'(rgb_5[12*ch +: 12] * gain[15:8]);
        product_low[ch] <= 21'(rgb_5[12*ch +: 12] * gain[7:0]) + 21'd2048;
      end
    end
  end

  // stage 7: sum, round to nearest even, saturate
  logic [2:0][28:0] product;
  logic [2:0][11:0] channel_out;

  always_comb begin
    for (int ch = 0; ch < 3; ch++) begin
      product[ch] = {1'b0, product_high[ch], 8'b0} + 29'(product_low[ch]);
      if (product[ch][28:24] != 5'd0) begin
        channel_out[ch] = 12'hFFF;
      end else begin
        channel_out[ch] = {product[ch][23:13], product[ch][12] & (product[ch][11:0] != 12'd0)};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[6]) begin
      rgb_out <= {channel_out[2], channel_out[1], channel_out[0]};
    end
  end

endmodule
