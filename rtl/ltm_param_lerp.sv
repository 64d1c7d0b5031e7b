// Table parameter interpolation with a 10-bit weight, three stages
module ltm_param_lerp #(
  parameter int PARAMS = 6
) (
  input  logic                    clk,
  input  logic                    product_en,
  input  logic                    sum_en,
  input  logic                    result_en,
  input  logic [PARAMS-1:0][16:0] diff,
  input  logic [PARAMS/2-1:0][9:0] weight,
  input  logic [PARAMS-1:0][16:0] base,
  output logic [PARAMS-1:0][15:0] result
);

  import ltm_pkg::*;

  logic [PARAMS-1:0][21:0] product_high;
  logic [PARAMS-1:0][21:0] product_low;
  logic [PARAMS-1:0][17:0] biased;
  logic [PARAMS-1:0]       tie;

  for (genvar p = 0; p < PARAMS; p++) begin : g_param
    logic signed [21:0] high_next;
    logic signed [21:0] low_next;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [27:0] biased_next;
    logic [17:0]        sum_next;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [17:0]        rounded;

    // Each weight copy drives one gain and one offset, to keep its fan-out low. The
    // half LSB of the result rides on the low product.
    assign high_next = $signed(diff[p]) * $signed({1'b0, weight[p/2][9:5]});
    assign low_next = $signed(diff[p]) * $signed({1'b0, weight[p/2][4:0]}) + 22'sd512;

    always_ff @(posedge clk) begin
      if (product_en) begin
        product_high[p] <= high_next;
        product_low[p] <= low_next;
      end
    end

    // join; a tie leaves the low ten bits at zero
    assign biased_next = (28'($signed(product_high[p])) <<< 5) + 28'($signed(product_low[p]));

    always_ff @(posedge clk) begin
      if (sum_en) begin
        biased[p] <= biased_next[27:10];
        tie[p] <= (biased_next[9:0] == 10'd0);
      end
    end

    // round half to even and add the base
    assign rounded = {biased[p][17:1], biased[p][0] & ~tie[p]};
    assign sum_next = {base[p][16], base[p]} + rounded;

    always_ff @(posedge clk) begin
      if (result_en) begin
        result[p] <= sum_next[15:0];
      end
    end
  end

endmodule
