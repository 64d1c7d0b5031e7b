// Table parameter interpolation with a 10-bit weight, three stages
module ltm_param_lerp #(
  parameter int PARAMS = 6
) (
  input  logic                    clk,
  input  logic                    product_en,
  input  logic                    sum_en,
  input  logic                    result_en,
  input  logic [PARAMS-1:0][16:0] diff,
  input  logic [PARAMS-1:0][9:0]  weight,
  input  logic [PARAMS-1:0][16:0] base,
  output logic [PARAMS-1:0][15:0] result
);

  import ltm_pkg::*;

  // The sign bit of each row is inverted and the rows' -2^16 corrections are summed into one
  // constant with the rounding half, so the rows need no sign extension.
  localparam logic [27:0] ROW_CONSTANT = 28'd512 - (28'd1023 << 16);

  logic [PARAMS-1:0][27:0] product_sum;
  logic [PARAMS-1:0][27:6] product_carry;
  logic [PARAMS-1:0][17:0] biased;
  logic [PARAMS-1:0]       tie;

  for (genvar p = 0; p < PARAMS; p++) begin : g_param
    logic [10:0][27:0] rows;
    logic [27:0]       sum_next;
    logic [27:0]       carry_next;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [27:0]       biased_next;
    logic [17:0]       total_next;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [17:0]       rounded;

    // diff x weight + 512, left in carry-save form for the next stage. Each parameter has
    // its own copy of the weight, to keep the fan-out of its bits low.
    for (genvar j = 0; j < 10; j++) begin : g_row
      logic [16:0] row;

      assign row = weight[p][j] ? diff[p] : 17'd0;
      assign rows[j] = 28'({~row[16], row[15:0]}) << j;
    end
    assign rows[10] = ROW_CONSTANT;

    ltm_carry_save #(
      .ROWS  (11),
      .WIDTH (28)
    ) u_product (
      .rows  (rows),
      .sum   (sum_next),
      .carry (carry_next)
    );

    // The six low bits of the carry word are zero for every input, so they are not kept.
    always_ff @(posedge clk) begin
      if (product_en) begin
        product_sum[p] <= sum_next;
        product_carry[p] <= carry_next[27:6];
        assert (carry_next[5:0] == 6'd0);
      end
    end

    // carry-propagate add; a tie leaves the low ten bits at zero
    assign biased_next = product_sum[p] + {product_carry[p], 6'd0};

    always_ff @(posedge clk) begin
      if (sum_en) begin
        biased[p] <= biased_next[27:10];
        tie[p] <= (biased_next[9:0] == 10'd0);
      end
    end

    // round half to even and add the base
    assign rounded = {biased[p][17:1], biased[p][0] & ~tie[p]};
    assign total_next = {base[p][16], base[p]} + rounded;

    always_ff @(posedge clk) begin
      if (result_en) begin
        result[p] <= total_next[15:0];
      end
    end
  end

endmodule
