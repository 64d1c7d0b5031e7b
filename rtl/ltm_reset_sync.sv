// Reset synchronizer, asynchronous assert at the pin, synchronous release
// No ASAP7 scan flop has an asynchronous reset, so the pin is sampled like
// any other asynchronous input and the domain sees a synchronous reset that
// lasts two cycles past the pin's release.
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
