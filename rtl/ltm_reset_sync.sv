// Reset synchronizer
// No ASAP7 scan flop has an asynchronous reset, so the pin is sampled like any
// other asynchronous input. The domain sees a synchronous reset that starts
// and ends two cycles after the pin.
module ltm_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst
);

  logic rst_n_sync;

  ltm_sync u_sync (
    .clk (clk),
    .d   (rst_n_pin),
    .q   (rst_n_sync)
  );

  assign rst = ~rst_n_sync;

endmodule
