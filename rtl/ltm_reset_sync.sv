// Reset synchronizer
// No ASAP7 scan flop has an asynchronous reset, so the pin is sampled like any
// other asynchronous input. rst_early starts and ends two cycles after the pin,
// and rst one cycle later. Port handshake flops are cleared by rst_early, so they
// are already low in the first cycle of rst.
module ltm_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst_early,
  output logic rst
);

  logic rst_n_sync;

  ltm_sync u_sync (
    .clk (clk),
    .d   (rst_n_pin),
    .q   (rst_n_sync)
  );

  assign rst_early = ~rst_n_sync;

  always_ff @(posedge clk) begin
    rst <= rst_early;
  end

endmodule
