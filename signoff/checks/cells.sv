// Zero-delay models of the kit's sequential cells for Verilator, which reads
// no UDP table. Every Vt flavour is renamed to the _R cell before the build.

module SDFHx1_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

// Clock gates
// The enable latch is open while CLK is low, and every enable settles in the
// high phase, so taking it at the falling edge gives the same gated clock.
module icg_cell (output logic GCLK, input logic ENA, SE, CLK);
  logic enable;
  always_ff @(negedge CLK) enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  icg_cell u_cell (.*);
endmodule

module ICGx2_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  icg_cell u_cell (.*);
endmodule

module ICGx3_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  icg_cell u_cell (.*);
endmodule

module ICGx4_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  icg_cell u_cell (.*);
endmodule

module ICGx5_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  icg_cell u_cell (.*);
endmodule

// Scan lockup latch, open while CLK is low
module DLLx3_ASAP7_75t_R (output logic Q, input logic D, CLK);
  always_latch if (!CLK) Q = D;
endmodule

module TAPCELL_ASAP7_75t_R;
endmodule
