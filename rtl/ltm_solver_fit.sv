// Seam solver, ridge least-squares fit of one seam tile and channel
// The determinant and the gain numerator are built by shift-and-add, two
// multiplier bits a cycle from the multiplicand and its triple, then divided one
// quotient bit a cycle. The offset follows from the rounded gain as
// (Sb - g Sa) / Sw, so an empty tile and a tile with one occupied bin come out
// exactly.
module ltm_solver_fit (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic [19:0]        sum_w,
  input  logic [35:0]        sum_a,
  input  logic [35:0]        sum_b,
  input  logic [52:0]        sum_aa,
  input  logic [52:0]        sum_ab,
  output logic               busy,
  output logic               done,
  output logic [13:0]        gain,
  output logic signed [15:0] offset
);

  import ltm_pkg::*;

  localparam int W = 76;
  localparam logic [13:0] GAIN_MIN = 14'h0800;
  localparam logic [13:0] GAIN_MAX = 14'h2000;

  typedef enum logic [3:0] {
    IDLE,
    PREP_W,
    MUL_W,
    MUL_A,
    DRAIN_GAIN,
    GAIN_TEST,
    GAIN_CHECK,
    GAIN_DIV,
    GAIN_ROUND,
    OFFSET_MUL,
    DRAIN_OFFSET,
    OFFSET_TEST,
    OFFSET_CHECK,
    OFFSET_DIV,
    OFFSET_ROUND,
    FINISH
  } fit_state_t;

  fit_state_t state;
  logic [4:0] count;

  logic [19:0]        keep_w;
  logic [35:0]        keep_a;
  logic [35:0]        keep_b;
  logic signed [38:0] negative_a;
  logic signed [38:0] negative_b;
  logic signed [38:0] triple_a;
  logic signed [38:0] triple_b;
  logic [35:0]        multiplier;
  logic signed [W-1:0] multiplicand_den;
  logic signed [W-1:0] multiplicand_num;
  logic signed [W-1:0] triple_den;
  logic signed [W-1:0] triple_num;
  logic               product_made;
  logic signed [W-1:0] acc_den;
  logic signed [W-1:0] acc_num;
  logic signed [W-1:0] product_den;
  logic signed [W-1:0] product_num;
  logic signed [W-1:0] addend_den;
  logic signed [W-1:0] addend_num;
  logic               addend_valid;
  logic               den_valid;
  logic               den_zero;
  logic               num_low;
  logic               num_over;
  logic [13:0]        quotient_g;
  logic [16:0]        quotient_o;
  logic               negative;

  logic [W-1:0]       trial_g;
  logic               fit_g;
  logic [32:0]        trial_o;
  logic [31:0]        divisor_o;
  logic               fit_o;
  logic [W-1:0]       magnitude;
  logic [13:0]        rounded_g;
  logic [16:0]        rounded_o;

  // radix-4 partial products of the two accumulations, added a cycle later
  always_comb begin
    case (multiplier[1:0])
      2'd0: begin
        product_den = '0;
        product_num = '0;
      end
      2'd1: begin
        product_den = multiplicand_den;
        product_num = multiplicand_num;
      end
      2'd2: begin
        product_den = multiplicand_den <<< 1;
        product_num = multiplicand_num <<< 1;
      end
      default: begin
        product_den = triple_den;
        product_num = triple_num;
      end
    endcase
  end

  assign product_made = (state == MUL_W) | (state == MUL_A) | ((state == OFFSET_MUL) & (count != 5'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      addend_valid <= 1'b0;
      den_valid <= 1'b0;
    end else begin
      addend_valid <= product_made;
      den_valid <= (state == MUL_W) | (state == MUL_A);
    end
  end

  // Each multiplicand comes with its triple. That of the first is formed in the
  // cycle after the start, those of -Sa and -Sb while the first product runs.
  always_ff @(posedge clk) begin
    if (state == PREP_W) begin
      triple_den <= multiplicand_den + (multiplicand_den <<< 1);
      triple_num <= multiplicand_num + (multiplicand_num <<< 1);
    end else if ((state == MUL_W) & (count == 5'd9)) begin
      triple_den <= W'(triple_a);
      triple_num <= W'(triple_b);
    end else if ((state == OFFSET_MUL) & (count == 5'd0)) begin
      triple_num <= W'(triple_a);
    end else if (product_made) begin
      triple_den <= triple_den <<< 2;
      triple_num <= triple_num <<< 2;
    end
  end

  always_ff @(posedge clk) begin
    if (state == PREP_W) begin
      negative_a <= -$signed({3'd0, keep_a});
      negative_b <= -$signed({3'd0, keep_b});
    end
  end

  always_ff @(posedge clk) begin
    if ((state == MUL_W) & (count == 5'd0)) begin
      triple_a <= negative_a + (negative_a <<< 1);
      triple_b <= negative_b + (negative_b <<< 1);
    end
  end

  always_ff @(posedge clk) begin
    if (product_made) begin
      addend_den <= product_den;
      addend_num <= product_num;
    end
  end

  // gain division: partial remainder in acc_num, divisor in acc_den
  assign trial_g = {acc_num[W-2:0], quotient_g[13]};
  assign fit_g = trial_g >= acc_den;

  // offset division by Sw * 2^12
  assign divisor_o = {keep_w, 12'd0};
  assign trial_o = {acc_num[31:0], quotient_o[16]};
  assign fit_o = trial_o >= {1'b0, divisor_o};

  assign magnitude = acc_num[W-1] ? -acc_num : acc_num;
  assign rounded_g = {1'b0, quotient_g[13:1]} + {13'd0, quotient_g[0] & ((acc_num != '0) | quotient_g[1])};
  assign rounded_o = {1'b0, quotient_o[16:1]} + {16'd0, quotient_o[0] & ((acc_num[31:0] != 32'd0) | quotient_o[1])};

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      count <= 5'd0;
    end else begin
      done <= 1'b0;
      count <= count + 5'd1;
      case (state)
        IDLE: begin
          count <= 5'd0;
          if (start) begin
            busy <= 1'b1;
            state <= PREP_W;
            if (sum_w == 20'd0) begin
              state <= FINISH;
            end
          end
        end
        PREP_W: begin
          count <= 5'd0;
          state <= MUL_W;
        end
        MUL_W: begin
          if (count == 5'd9) begin
            count <= 5'd0;
            state <= MUL_A;
          end
        end
        MUL_A: begin
          if (count == 5'd17) begin
            state <= DRAIN_GAIN;
          end
        end
        DRAIN_GAIN: begin
          state <= GAIN_TEST;
        end
        GAIN_TEST: begin
          state <= GAIN_CHECK;
        end
        GAIN_CHECK: begin
          count <= 5'd0;
          state <= GAIN_DIV;
          if (den_zero | num_low | num_over) begin
            state <= OFFSET_MUL;
          end
        end
        GAIN_DIV: begin
          if (count == 5'd13) begin
            state <= GAIN_ROUND;
          end
        end
        GAIN_ROUND: begin
          count <= 5'd0;
          state <= OFFSET_MUL;
        end
        OFFSET_MUL: begin
          if (count == 5'd7) begin
            state <= DRAIN_OFFSET;
          end
        end
        DRAIN_OFFSET: begin
          state <= OFFSET_TEST;
        end
        OFFSET_TEST: begin
          state <= OFFSET_CHECK;
        end
        OFFSET_CHECK: begin
          count <= 5'd0;
          state <= OFFSET_DIV;
          if ((acc_num >> 16) >= {{(W-32){1'b0}}, divisor_o}) begin
            state <= FINISH;
          end
        end
        OFFSET_DIV: begin
          if (count == 5'd16) begin
            state <= OFFSET_ROUND;
          end
        end
        OFFSET_ROUND: begin
          state <= FINISH;
        end
        default: begin
          state <= IDLE;
          busy <= 1'b0;
          done <= 1'b1;
        end
      endcase
    end
  end

  // datapath
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (start) begin
          keep_w <= sum_w;
          keep_a <= sum_a;
          keep_b <= sum_b;
          multiplier <= {16'd0, sum_w};
          multiplicand_den <= $signed({{(W-53){1'b0}}, sum_aa});
          multiplicand_num <= $signed({{(W-53){1'b0}}, sum_ab});
          acc_den <= '0;
          acc_num <= '0;
          gain <= 14'h1000;
          offset <= 16'sd0;
        end
      end
      MUL_W: begin
        multiplicand_den <= multiplicand_den <<< 2;
        multiplicand_num <= multiplicand_num <<< 2;
        multiplier <= multiplier >> 2;
        if (count == 5'd9) begin
          multiplier <= keep_a;
          multiplicand_den <= W'(negative_a);
          multiplicand_num <= W'(negative_b);
        end
      end
      MUL_A: begin
        multiplicand_den <= multiplicand_den <<< 2;
        multiplicand_num <= multiplicand_num <<< 2;
        multiplier <= multiplier >> 2;
      end
      GAIN_TEST: begin
        den_zero <= (acc_den == '0);
        num_low <= acc_num[W-1] | (acc_num == '0);
        num_over <= (acc_num >>> 1) >= acc_den;
      end
      GAIN_CHECK: begin
        quotient_g <= {acc_num[0], 13'd0};
        acc_num <= acc_num >>> 1;
        if (den_zero) begin
          gain <= 14'h1000;
        end else if (num_low) begin
          gain <= GAIN_MIN;
        end else begin
          gain <= GAIN_MAX;
        end
        multiplier <= '0;
      end
      GAIN_DIV: begin
        acc_num <= fit_g ? $signed(trial_g - acc_den) : $signed(trial_g);
        quotient_g <= {quotient_g[12:0], fit_g};
      end
      GAIN_ROUND: begin
        gain <= (rounded_g < GAIN_MIN) ? GAIN_MIN : rounded_g;
      end
      OFFSET_MUL: begin
        if (count == 5'd0) begin
          acc_num <= $signed({{(W-48){1'b0}}, keep_b, 12'd0});
          multiplier <= {22'd0, gain};
          multiplicand_num <= W'(negative_a);
        end else begin
          multiplicand_num <= multiplicand_num <<< 2;
          multiplier <= multiplier >> 2;
        end
      end
      OFFSET_TEST: begin
        negative <= acc_num[W-1];
        acc_num <= $signed(magnitude);
      end
      OFFSET_CHECK: begin
        acc_num <= $signed(acc_num >> 16);
        quotient_o <= {acc_num[15:0], 1'b0};
        offset <= negative ? -16'sd32768 : 16'sd32767;
      end
      OFFSET_DIV: begin
        acc_num[32:0] <= fit_o ? (trial_o - {1'b0, divisor_o}) : trial_o;
        quotient_o <= {quotient_o[15:0], fit_o};
      end
      OFFSET_ROUND: begin
        if (negative) begin
          offset <= (rounded_o > 17'd32768) ? -16'sd32768 : -$signed(rounded_o[15:0]);
        end else begin
          offset <= (rounded_o > 17'd32767) ? 16'sd32767 : $signed(rounded_o[15:0]);
        end
      end
      default: begin
      end
    endcase

    // A product made in the cycle before is added in whichever state follows, so
    // the adders take a flop as their select instead of the state decode.
    if (den_valid) begin
      acc_den <= acc_den + addend_den;
    end
    if (addend_valid) begin
      acc_num <= acc_num + addend_num;
    end
  end

endmodule
