// Color lane: lens correction of one pixel per beat, then its luma
// The six table parameters of the beat's interval arrive as the left column and the
// difference to the right one, already blended in y, so the lane interpolates in x only.
// Each stage register is enabled by the valid bit of the stage before it.
module ltm_color_lane (
  input  logic                 clk,
  input  logic [8:1]           valid,
  input  logic [35:0]          pixel,
  input  logic [5:0][9:0]      weight,
  input  logic [5:0][16:0]     param_diff,
  input  logic [5:0][16:0]     param_base,
  output logic [35:0]          rgb,
  output logic [11:0]          luma
);

  import ltm_pkg::*;

  // tile parameters in x, stages 2 to 4
  logic [5:0][15:0] param;

  ltm_param_lerp #(
    .PARAMS (6)
  ) u_lerp (
    .clk        (clk),
    .product_en (valid[1]),
    .sum_en     (valid[2]),
    .result_en  (valid[3]),
    .diff       (param_diff),
    .weight     (weight),
    .base       (param_base),
    .result     (param)
  );

  logic [35:0] pixel_2;
  logic [35:0] pixel_3;
  logic [35:0] pixel_4;

  always_ff @(posedge clk) begin
    if (valid[1]) begin
      pixel_2 <= pixel;
    end
    if (valid[2]) begin
      pixel_3 <= pixel_2;
    end
    if (valid[3]) begin
      pixel_4 <= pixel_3;
    end
  end

  // gain, offset, rounding and saturation, stages 5 to 7
  logic [35:0] corrected;

  for (genvar c = 0; c < 3; c++) begin : g_channel
    logic [11:0]        value;
    logic [15:0]        gain;
    logic [15:0]        offset;
    logic [17:0][30:0]  rows;
    logic [30:0]        sum_next;
    logic [30:0]        carry_next;
    logic [30:0]        product_sum;
    logic [30:7]        product_carry;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [30:0]        biased_next;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [18:0]        biased;
    logic               tie;
    logic [18:0]        rounded;
    logic [11:0]        saturated;

    assign value = pixel_4[12*c +: 12];
    assign gain = param[2*c];
    assign offset = param[2*c+1];

    // p x gain + offset x 256 + 2048 in carry-save form, the carry chain in the next stage
    for (genvar j = 0; j < 16; j++) begin : g_row
      assign rows[j] = gain[j] ? (31'(value) << j) : 31'd0;
    end
    assign rows[16] = 31'($signed(offset)) << 8;
    assign rows[17] = 31'd2048;

    ltm_carry_save #(
      .ROWS  (18),
      .WIDTH (31)
    ) u_product (
      .rows  (rows),
      .sum   (sum_next),
      .carry (carry_next)
    );

    // The seven low bits of the carry word are zero for every input, so they are not kept.
    always_ff @(posedge clk) begin
      if (valid[4]) begin
        product_sum <= sum_next;
        product_carry <= carry_next[30:7];
        assert (carry_next[6:0] == 7'd0);
      end
    end

    assign biased_next = product_sum + {product_carry, 7'd0};

    always_ff @(posedge clk) begin
      if (valid[5]) begin
        biased <= biased_next[30:12];
        tie <= (biased_next[11:0] == 12'd0);
      end
    end

    assign rounded = {biased[18:1], biased[0] & ~tie};
    assign saturated = rounded[18] ? 12'd0 : (rounded[17:12] != 6'd0) ? 12'd4095 : rounded[11:0];

    always_ff @(posedge clk) begin
      if (valid[6]) begin
        corrected[12*c +: 12] <= saturated;
      end
    end
  end

  // luma, stages 8 and 9
  ltm_luma u_luma (
    .clk     (clk),
    .term_en (valid[7]),
    .sum_en  (valid[8]),
    .rgb     (corrected),
    .rgb_out (rgb),
    .luma    (luma)
  );

endmodule
