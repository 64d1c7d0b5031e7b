// Register port, reg_clk side of the request and acknowledge crossing
// We take one master request at a time into hold registers and raise an inner
// four-phase request towards the core. The inner handshake is closed only by
// the core or by a core reset, never by reg_rst_n, so a reset here cannot leave
// the core halfway through an access. A core reset is announced by the core
// and withdraws any inner request that is still open.
module ltm_reg_bridge (
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // master side
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  // Bits above the widest register field are not held.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // towards the core
  output logic        bridge_req,
  output logic        hold_write,
  output logic [15:0] hold_addr,
  output logic [19:0] hold_wdata,
  output logic        notice_ack,

  // from the core
  input  logic        core_ack,
  input  logic        reset_notice,
  input  logic [31:0] core_rdata
);

  import ltm_pkg::*;

  logic reg_rst_early;
  logic reg_rst;
  logic ack_sync;
  logic notice_sync;
  logic pending;
  logic start;
  logic complete;
  logic answer;

  // reset and crossings in
  ltm_reset_sync u_reset (
    .clk       (reg_clk),
    .rst_n_pin (reg_rst_n),
    .rst_early (reg_rst_early),
    .rst       (reg_rst)
  );

  ltm_sync u_ack_sync (
    .clk (reg_clk),
    .d   (core_ack),
    .q   (ack_sync)
  );

  ltm_sync u_notice_sync (
    .clk (reg_clk),
    .d   (reset_notice),
    .q   (notice_sync)
  );

  // A new inner request waits until the last one is closed at both ends and
  // no core reset is being announced. The early reset blocks it too, because
  // pending is cleared in the next cycle and its answer would be lost.
  assign start = reg_req
                 && !reg_ack
                 && !reg_rst_early
                 && !reg_rst
                 && !bridge_req
                 && !ack_sync
                 && !notice_sync
                 && !notice_ack;

  assign complete = bridge_req && ack_sync && !notice_sync;

  // A master that drops its request before the acknowledge has been reset,
  // and the access it left is finished without one.
  assign answer = complete && pending && reg_req;

  // hold registers
  always_ff @(posedge reg_clk) begin
    if (start) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata[19:0];
    end
  end

  // Inner request. Its reset is the announced core reset, so that a reset of
  // this domain alone lets an access already passed on finish in the core.
  always_ff @(posedge reg_clk) begin
    if (notice_sync) begin
      bridge_req <= 1'b0;
    end else if (start) begin
      bridge_req <= 1'b1;
    end else if (ack_sync) begin
      bridge_req <= 1'b0;
    end
  end

  // the master's own request is open
  always_ff @(posedge reg_clk) begin
    if (reg_rst || notice_sync || !reg_req) begin
      pending <= 1'b0;
    end else if (start) begin
      pending <= 1'b1;
    end else if (complete) begin
      pending <= 1'b0;
    end
  end

  // The acknowledge is cleared by the early reset too, so that it is low in every cycle of
  // reg_rst.
  always_ff @(posedge reg_clk) begin
    if (reg_rst_early || reg_rst) begin
      reg_ack <= 1'b0;
    end else if (answer) begin
      reg_ack <= 1'b1;
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (answer) reg_rdata <= core_rdata;
  end

  // core reset announcement, confirmed once no inner request is open
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      notice_ack <= 1'b0;
    end else if (notice_sync && !bridge_req) begin
      notice_ack <= 1'b1;
    end else if (!notice_sync) begin
      notice_ack <= 1'b0;
    end
  end

endmodule
