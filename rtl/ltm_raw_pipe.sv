// Raw bus pass-through, three stages each way
module ltm_raw_pipe (
  input  logic         clk,
  input  logic [255:0] raw_in_data,
  input  logic         raw_in_valid,
  input  logic [15:0]  raw_in_side,
  output logic         raw_in_credit,
  output logic [255:0] raw_out_data,
  output logic         raw_out_valid,
  output logic [15:0]  raw_out_side,
  input  logic         raw_out_credit
);

  import ltm_pkg::*;

  localparam int STAGES = 3;

  // The bus has no ready and cannot refuse a beat, so nothing here is reset.
  // A core reset then neither drops nor adds a beat or a credit.
  logic [STAGES-1:0]        valid;
  logic [STAGES-1:0][255:0] data;
  logic [STAGES-1:0][15:0]  side;
  logic [STAGES-1:0]        credit;

  // forward beats
  always_ff @(posedge clk) begin
    valid[0] <= raw_in_valid;
  end

  always_ff @(posedge clk) begin
    if (raw_in_valid) data[0] <= raw_in_data;
  end

  always_ff @(posedge clk) begin
    if (raw_in_valid) side[0] <= raw_in_side;
  end

  for (genvar s = 1; s < STAGES; s++) begin : g_stage
    always_ff @(posedge clk) begin
      valid[s] <= valid[s-1];
    end

    always_ff @(posedge clk) begin
      if (valid[s-1]) data[s] <= data[s-1];
    end

    always_ff @(posedge clk) begin
      if (valid[s-1]) side[s] <= side[s-1];
    end
  end

  assign raw_out_valid = valid[STAGES-1];
  assign raw_out_data = data[STAGES-1];
  assign raw_out_side = side[STAGES-1];

  // credit return
  always_ff @(posedge clk) begin
    credit <= {credit[STAGES-2:0], raw_out_credit};
  end

  assign raw_in_credit = credit[STAGES-1];

endmodule
