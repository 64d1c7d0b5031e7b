// Normalization of a blurred cell, v = min(4095, rne_div(sum, count))
// A restoring divider with one quotient bit per stage, bit 12 first, takes one
// cell per cycle. A quotient bit 12 means v saturates, so the later bits need
// only 22-bit subtractors. An empty cell is replaced by its bin's centre over 1.
module ltm_grid_divider (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [2:0]  in_bin,
  input  logic [32:0] in_sum,
  input  logic [20:0] in_count,
  output logic        out_valid,
  output logic [11:0] out_value
);

  import ltm_pkg::*;

  localparam int STEPS = 13;

  // empty cell
  logic        start_valid;
  logic [32:0] start_sum;
  logic [20:0] start_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      if (in_count == 21'd0) begin
        start_sum <= {21'd0, in_bin, 9'd256};
        start_count <= 21'd1;
      end else begin
        start_sum <= in_sum;
        start_count <= in_count;
      end
    end
  end

  // quotient steps
  for (genvar j = 0; j < STEPS; j++) begin : g_step
    localparam int BIT = STEPS - 1 - j;
    localparam int IN_W = (j == 0) ? 33 : 22 + BIT;

    logic              valid;
    logic [20:0]       divisor;
    logic [20+BIT:0]   remainder;
    logic [j:0]        quotient;
    logic              step_valid;
    logic [IN_W-1:0]   step_remainder;
    logic [20:0]       step_divisor;
    logic [IN_W-BIT:0] difference;
    logic              fits;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [IN_W-1:0]   reduced;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [j:0]        step_quotient;

    if (j == 0) begin : g_first
      assign step_valid = start_valid;
      assign step_remainder = start_sum;
      assign step_divisor = start_count;
      assign step_quotient = fits;
    end else begin : g_next
      assign step_valid = g_step[j-1].valid;
      assign step_remainder = g_step[j-1].remainder;
      assign step_divisor = g_step[j-1].divisor;
      assign step_quotient = {g_step[j-1].quotient, fits};
    end

    assign difference = {1'b0, step_remainder[IN_W-1:BIT]} - {{(IN_W-BIT-20){1'b0}}, step_divisor};
    assign fits = !difference[IN_W-BIT];

    if (BIT == 0) begin : g_last_bit
      assign reduced = fits ? difference[IN_W-1:0] : step_remainder;
    end else begin : g_upper_bit
      assign reduced = fits ? {difference[IN_W-BIT-1:0], step_remainder[BIT-1:0]} : step_remainder;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= 1'b0;
      end else begin
        valid <= step_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (step_valid) begin
        divisor <= step_divisor;
        remainder <= reduced[20+BIT:0];
        quotient <= step_quotient;
      end
    end
  end

  // rounding, ties to even
  logic        round_valid;
  logic [12:0] round_quotient;
  logic        round_up;
  logic [21:0] twice_remainder;

  assign twice_remainder = {g_step[STEPS-1].remainder, 1'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      round_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      round_valid <= g_step[STEPS-1].valid;
      out_valid <= round_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (g_step[STEPS-1].valid) begin
      round_quotient <= g_step[STEPS-1].quotient;
      round_up <= twice_remainder > {1'b0, g_step[STEPS-1].divisor}
               || (twice_remainder == {1'b0, g_step[STEPS-1].divisor} && g_step[STEPS-1].quotient[0]);
    end
  end

  // saturation
  logic [12:0] rounded;

  assign rounded = {1'b0, round_quotient[11:0]} + 13'(round_up);

  always_ff @(posedge clk) begin
    if (round_valid) begin
      out_value <= (round_quotient[12] || rounded[12]) ? 12'd4095 : rounded[11:0];
    end
  end

endmodule
