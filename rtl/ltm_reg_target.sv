// Register port, clk side of the request and acknowledge crossing
// We take the synchronized inner request, sample the held address and data
// once, pass one access to the register file and raise the acknowledge when its
// read data is held. After a core reset the port stays closed until the reg_clk
// side has confirmed the reset, so that a request opened before it is withdrawn
// and seen again as new.
module ltm_reg_target (
  input  logic        clk,
  input  logic        rst,

  // from the reg_clk side
  input  logic        bridge_req,
  input  logic        hold_write,
  input  logic [15:0] hold_addr,
  input  logic [19:0] hold_wdata,
  input  logic        notice_ack,

  // to the reg_clk side
  output logic        core_ack,
  output logic        reset_notice,

  // to the register file
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [19:0] access_wdata,
  input  logic        response_valid
);

  import ltm_pkg::*;

  logic req_sync;
  logic notice_ack_sync;
  logic ready;
  logic busy;
  logic start;

  // crossings in
  ltm_sync u_req_sync (
    .clk (clk),
    .d   (bridge_req),
    .q   (req_sync)
  );

  ltm_sync u_notice_ack_sync (
    .clk (clk),
    .d   (notice_ack),
    .q   (notice_ack_sync)
  );

  // core reset announcement
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_notice <= 1'b1;
    end else if (notice_ack_sync && !req_sync) begin
      reset_notice <= 1'b0;
    end
  end

  assign ready = !reset_notice && !notice_ack_sync;

  // access
  assign start = req_sync && ready && !busy && !core_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= start;
    end
  end

  // The hold registers are stable while the synchronized request is high.
  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= hold_write;
      access_addr <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (response_valid) begin
      busy <= 1'b0;
    end
  end

  // acknowledge, held until the request falls
  always_ff @(posedge clk) begin
    if (rst) begin
      core_ack <= 1'b0;
    end else if (busy && response_valid) begin
      core_ack <= 1'b1;
    end else if (!req_sync) begin
      core_ack <= 1'b0;
    end
  end

endmodule
