// Overlap histogram, update of one bin word by one pair
// Both outcomes of the halving test are built side by side and picked last, and
// each dithered step is split into the shifted value and a carry, so the 21-bit
// add starts as soon as the exponent is known.
module ltm_hist_update (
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
  logic             halve;
  logic [14:0]      reversed;
  logic [1:0][4:0]  shift;
  logic [1:0][14:0] dither;
  logic [1:0][20:0] base_a;
  logic [1:0][20:0] base_b;
  logic [1:0][20:0] next_a;
  logic [1:0][20:0] next_b;

  assign count = word[17:0];
  assign exponent = word[21:18];
  assign sum_a = word[42:22];
  assign sum_b = word[63:43];

  // halve with round to odd when either sum is within one step of overflow
  assign halve = (&sum_a[20:12]) | (&sum_b[20:12]);

  always_comb begin
    for (int i = 0; i < 15; i++) begin
      reversed[14-i] = count[i];
    end
  end

  // one candidate without and one with the halving
  function automatic logic [20:0] add_step(logic [20:0] base, logic [11:0] value, logic [4:0] scale,
                                           logic [14:0] offset);
    logic [15:0] low;
    logic [15:0] carry_sum;
    logic        carry;
    logic [20:0] plain;
    low = {4'd0, value} & ((16'd1 << scale) - 16'd1);
    carry_sum = low + {1'b0, offset};
    carry = carry_sum[scale[3:0]];
    plain = base + {9'd0, value >> scale};
    return carry ? plain + 21'd1 : plain;
  endfunction

  for (genvar h = 0; h < 2; h++) begin : g_candidate
    assign shift[h] = {1'b0, exponent} + 5'(h);
    assign dither[h] = 15'({reversed, 1'b0} >> (5'd16 - shift[h]));
    assign base_a[h] = (h == 1) ? {1'b0, sum_a[20:2], sum_a[1] | sum_a[0]} : sum_a;
    assign base_b[h] = (h == 1) ? {1'b0, sum_b[20:2], sum_b[1] | sum_b[0]} : sum_b;
    assign next_a[h] = add_step(base_a[h], value_a, shift[h], dither[h]);
    assign next_b[h] = add_step(base_b[h], value_b, shift[h], dither[h]);
  end

  // a full count ignores further pairs
  always_comb begin
    if (&count) begin
      updated = word;
    end else if (halve) begin
      updated = {next_b[1], next_a[1], exponent + 4'd1, count + 18'd1};
    end else begin
      updated = {next_b[0], next_a[0], exponent, count + 18'd1};
    end
  end

endmodule
