// Overlap histogram, update of one bin word by one pair in two stages
// The first stage decides the halving, scales both values by the exponent and
// registers the sums, the scaled values and their fractions. The second adds the
// dither carry and the scaled value to each sum and counts the pair.
module ltm_hist_update (
  input  logic        clk,
  input  logic        enable,
  input  logic [63:0] word,
  input  logic [11:0] value_a,
  input  logic [11:0] value_b,
  output logic [63:0] updated
);

  import ltm_pkg::*;

  logic [17:0]      count;
  logic [3:0]       exponent;
  logic [20:0]      sum_a;
  logic [20:0]      sum_b;
  logic             full;
  logic             halve;
  logic [1:0][27:0] scaled_a;
  logic [1:0][27:0] scaled_b;

  assign count = word[17:0];
  assign exponent = word[21:18];
  assign sum_a = word[42:22];
  assign sum_b = word[63:43];
  assign full = &count;

  // halve with round to odd when either sum is within one step of overflow
  assign halve = (&sum_a[20:12]) | (&sum_b[20:12]);

  // value scaled by 2^-e and by 2^-(e+1), the fraction below the point in [15:0]
  for (genvar h = 0; h < 2; h++) begin : g_scale
    assign scaled_a[h] = ({value_a, 16'd0} >> h) >> exponent;
    assign scaled_b[h] = ({value_b, 16'd0} >> h) >> exponent;
  end

  // first stage
  logic [17:0] keep_count;
  logic        advance;
  logic [3:0]  next_exponent;
  logic [20:0] base_a;
  logic [20:0] base_b;
  logic [11:0] step_a;
  logic [11:0] step_b;
  logic [15:0] fraction_a;
  logic [15:0] fraction_b;

  always_ff @(posedge clk) begin
    if (enable) begin
      keep_count <= count;
      advance <= ~full;
      if (full) begin
        next_exponent <= exponent;
        base_a <= sum_a;
        base_b <= sum_b;
        step_a <= 12'd0;
        step_b <= 12'd0;
        fraction_a <= 16'd0;
        fraction_b <= 16'd0;
      end else if (halve) begin
        next_exponent <= exponent + 4'd1;
        base_a <= {1'b0, sum_a[20:2], sum_a[1] | sum_a[0]};
        base_b <= {1'b0, sum_b[20:2], sum_b[1] | sum_b[0]};
        step_a <= scaled_a[1][27:16];
        step_b <= scaled_b[1][27:16];
        fraction_a <= scaled_a[1][15:0];
        fraction_b <= scaled_b[1][15:0];
      end else begin
        next_exponent <= exponent;
        base_a <= sum_a;
        base_b <= sum_b;
        step_a <= scaled_a[0][27:16];
        step_b <= scaled_b[0][27:16];
        fraction_a <= scaled_a[0][15:0];
        fraction_b <= scaled_b[0][15:0];
      end
    end
  end

  // second stage
  // The dither is the count's low bits reversed, so aligned with the fraction it is
  // the reversed count itself, and its carry into the integer part is the carry out
  // of a 16-bit add.
  logic [15:0] dither;
  logic        carry_a;
  logic        carry_b;
  logic [20:0] next_a;
  logic [20:0] next_b;

  always_comb begin
    dither[0] = 1'b0;
    for (int i = 0; i < 15; i++) begin
      dither[15-i] = keep_count[i];
    end
  end

  assign carry_a = ({1'b0, fraction_a} + {1'b0, dither}) >> 16 != 17'd0;
  assign carry_b = ({1'b0, fraction_b} + {1'b0, dither}) >> 16 != 17'd0;
  assign next_a = base_a + {9'd0, step_a} + {20'd0, carry_a};
  assign next_b = base_b + {9'd0, step_b} + {20'd0, carry_b};
  assign updated = {next_b, next_a, next_exponent, keep_count + {17'd0, advance}};

endmodule
