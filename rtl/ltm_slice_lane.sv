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
  logic [9:0]  weight_x_low_1;
  logic [9:0]  weight_x_high_1;
  logic [9:0]  weight_luma_1;
  logic [35:0] rgb_1;

  always_ff @(posedge clk) begin
    if (stage_valid[0]) begin
      left_low <= left_column[16*bin_low +: 16];
      right_low <= right_column[16*bin_low +: 16];
      left_high <= left_column[16*bin_high +: 16];
      right_high <= right_column[16*bin_high +: 16];
      weight_x_low_1 <= weight_x;
      weight_x_high_1 <= weight_x;
      weight_luma_1 <= weight_luma;
      rgb_1 <= rgb_in;
    end
  end

  // stages 2 and 3: interpolation in x
  // Each interpolator has its own copy of the x weight, which keeps its fan-out into the rows low.
  logic [15:0] gain_low;
  logic [15:0] gain_high;

  ltm_slice_lerp u_lerp_low (
    .clk       (clk),
    .in_valid  (stage_valid[1]),
    .mid_valid (stage_valid[2]),
    .low       (left_low),
    .high      (right_low),
    .weight    (weight_x_low_1),
    .result    (gain_low)
  );

  ltm_slice_lerp u_lerp_high (
    .clk       (clk),
    .in_valid  (stage_valid[1]),
    .mid_valid (stage_valid[2]),
    .low       (left_high),
    .high      (right_high),
    .weight    (weight_x_high_1),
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

  // stage 6: each channel bit picks the gain as one row, and 2047 biases the rounding
  localparam int PRODUCT_W = 28;
  localparam int PRODUCT_ROWS = 13;

  logic [2:0][PRODUCT_W-1:0] sum_word;
  logic [2:0][PRODUCT_W-1:0] carry_word;
  logic [2:0][PRODUCT_W-1:0] product_sum;
  logic [2:0][PRODUCT_W-1:0] product_carry;

  always_comb begin
    logic [PRODUCT_ROWS-1:0][PRODUCT_W-1:0] level;
    logic [PRODUCT_ROWS-1:0][PRODUCT_W-1:0] next;
    int count;
    int next_count;

    for (int ch = 0; ch < 3; ch++) begin
      for (int j = 0; j < 12; j++) begin
        level[j] = rgb_5[12*ch+j] ? PRODUCT_W'(gain) << j : '0;
      end
      level[12] = PRODUCT_W'(2047);
      count = PRODUCT_ROWS;

      // carry-save reduction, three rows into two at each level
      for (int step = 0; step < 5; step++) begin
        next = '0;
        next_count = 0;
        for (int i = 0; i < PRODUCT_ROWS / 3; i++) begin
          if (3 * i + 2 < count) begin
            next[next_count] = level[3*i] ^ level[3*i+1] ^ level[3*i+2];
            next[next_count+1] = ((level[3*i] & level[3*i+1]) | (level[3*i] & level[3*i+2]) |
                                  (level[3*i+1] & level[3*i+2])) << 1;
            next_count = next_count + 2;
          end
        end
        for (int i = 0; i < PRODUCT_ROWS; i++) begin
          if (i >= count - count % 3 && i < count) begin
            next[next_count] = level[i];
            next_count = next_count + 1;
          end
        end
        level = next;
        count = next_count;
      end

      sum_word[ch] = level[0];
      carry_word[ch] = level[1];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      product_sum <= sum_word;
      product_carry <= carry_word;
    end
  end

  // stage 7: sum, round to nearest even, saturate
  // The words hold the product plus 2047. A tie leaves their low twelve bits complementary, and
  // rounding down to even then means leaving out the carry-in.
  logic [2:0][PRODUCT_W-1:0] product;
  logic [2:0]                round_down;
  logic [2:0][11:0]          channel_out;

  always_comb begin
    for (int ch = 0; ch < 3; ch++) begin
      round_down[ch] = (product_sum[ch][11:0] ^ product_carry[ch][11:0]) == 12'hFFF &&
                       !(product_sum[ch][12] ^ product_carry[ch][12]);
      product[ch] = product_sum[ch] + product_carry[ch] + PRODUCT_W'(!round_down[ch]);
      if (product[ch][27:24] != 4'd0) begin
        channel_out[ch] = 12'hFFF;
      end else begin
        channel_out[ch] = product[ch][23:12];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[6]) begin
      rgb_out <= {channel_out[2], channel_out[1], channel_out[0]};
    end
  end

endmodule
