// Seam solver, one divider lane: bin weight and both bin means
// A lane takes one prepared bin, divides both scaled sums by the count one quotient
// bit a cycle for 17 cycles and rounds to Q12.4. The two dividers share the count.
module ltm_solver_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        load,
  input  logic [15:0] load_weight,
  input  logic [17:0] load_count,
  input  logic [1:0]  load_over,
  input  logic [1:0][17:0] load_rem,
  input  logic [1:0][16:0] load_low,
  output logic        done,
  output logic [15:0] weight,
  output logic [15:0] mean_a,
  output logic [15:0] mean_b
);

  import ltm_pkg::*;

  localparam int STEPS = 17;

  logic        busy;
  logic [4:0]  step;
  logic        empty;
  logic        over_a;
  logic        over_b;
  logic [17:0] divisor;
  logic [17:0] rem_a;
  logic [17:0] rem_b;
  logic [16:0] quot_a;
  logic [16:0] quot_b;
  logic [18:0] trial_a;
  logic [18:0] trial_b;
  logic        fit_a;
  logic        fit_b;
  logic        finish;

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= 5'd0;
      done <= 1'b0;
    end else begin
      done <= finish;
      if (load) begin
        busy <= 1'b1;
        step <= 5'd0;
      end else if (busy) begin
        step <= step + 5'd1;
        if (finish) begin
          busy <= 1'b0;
        end
      end
    end
  end

  assign finish = busy & (step == STEPS[4:0]);

  // restoring division
  assign trial_a = {rem_a, quot_a[16]};
  assign trial_b = {rem_b, quot_b[16]};
  assign fit_a = trial_a >= {1'b0, divisor};
  assign fit_b = trial_b >= {1'b0, divisor};

  always_ff @(posedge clk) begin
    if (load) begin
      divisor <= load_count;
      empty <= (load_count == 18'd0);
      over_a <= load_over[0];
      over_b <= load_over[1];
      rem_a <= load_rem[0];
      rem_b <= load_rem[1];
      quot_a <= load_low[0];
      quot_b <= load_low[1];
      weight <= load_weight;
    end else if (busy & ~finish) begin
      rem_a <= fit_a ? trial_a[17:0] - divisor : trial_a[17:0];
      rem_b <= fit_b ? trial_b[17:0] - divisor : trial_b[17:0];
      quot_a <= {quot_a[15:0], fit_a};
      quot_b <= {quot_b[15:0], fit_b};
    end
  end

  // round to nearest even and limit to 16 bits
  function automatic logic [15:0] round_mean(logic [16:0] quotient, logic [17:0] remainder,
                                             logic over, logic zero);
    logic [16:0] rounded;
    rounded = {1'b0, quotient[16:1]} + {16'd0, quotient[0] & ((remainder != 18'd0) | quotient[1])};
    if (zero) begin
      return 16'd0;
    end else if (over | rounded[16]) begin
      return 16'hFFFF;
    end else begin
      return rounded[15:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (finish) begin
      mean_a <= round_mean(quot_a, rem_a, over_a, empty);
      mean_b <= round_mean(quot_b, rem_b, over_b, empty);
    end
  end

endmodule
