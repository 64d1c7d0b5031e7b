// Two-stage interpolation between two Q4.12 gains with a 10-bit weight
// The first stage reduces low x (1024 - weight) + high x weight + 511 to two carry-save words: each
// weight bit picks low or high as its row, and low itself is one more row. The second stage adds the
// two words once. The difference term has to round to nearest even by its own parity, so a tie is
// found from the carry-save words and drops the carry-in instead of needing a second sum.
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

  localparam int SUM_W = 26;
  localparam int TERMS = 12;

  // terms: one row per weight bit, then low, then the rounding bias
  logic [TERMS-1:0][SUM_W-1:0] rows;

  always_comb begin
    for (int j = 0; j < 10; j++) begin
      rows[j] = SUM_W'(weight[j] ? high : low) << j;
    end
    rows[10] = SUM_W'(low);
    rows[11] = SUM_W'(511);
  end

  // carry-save reduction, three rows into two at each level
  logic [SUM_W-1:0] sum_word;
  logic [SUM_W-1:0] carry_word;

  always_comb begin
    logic [TERMS-1:0][SUM_W-1:0] level;
    logic [TERMS-1:0][SUM_W-1:0] next;
    int count;
    int next_count;

    level = rows;
    count = TERMS;
    for (int step = 0; step < 5; step++) begin
      next = '0;
      next_count = 0;
      for (int i = 0; i < TERMS / 3; i++) begin
        if (3 * i + 2 < count) begin
          next[next_count] = level[3*i] ^ level[3*i+1] ^ level[3*i+2];
          next[next_count+1] = ((level[3*i] & level[3*i+1]) | (level[3*i] & level[3*i+2]) |
                                (level[3*i+1] & level[3*i+2])) << 1;
          next_count = next_count + 2;
        end
      end
      for (int i = 0; i < TERMS; i++) begin
        if (i >= count - count % 3 && i < count) begin
          next[next_count] = level[i];
          next_count = next_count + 1;
        end
      end
      level = next;
      count = next_count;
    end
    sum_word = level[0];
    carry_word = level[1];
  end

  logic [SUM_W-1:0] partial_sum;
  logic [SUM_W-1:0] partial_carry;
  logic             low_parity;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      partial_sum <= sum_word;
      partial_carry <= carry_word;
      low_parity <= low[0];
    end
  end

  // final add
  // The words hold the true sum less one. A tie leaves the low ten bits of the words complementary,
  // and rounding down then means leaving out the carry-in.
  logic             tie;
  logic             round_down;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SUM_W-1:0] total;
  /* verilator lint_on UNUSEDSIGNAL */

  assign tie = (partial_sum[9:0] ^ partial_carry[9:0]) == 10'h3FF;
  assign round_down = tie & !(partial_sum[10] ^ partial_carry[10] ^ low_parity);
  assign total = partial_sum + partial_carry + SUM_W'(!round_down);

  always_ff @(posedge clk) begin
    if (mid_valid) begin
      result <= total[25:10];
    end
  end

endmodule
