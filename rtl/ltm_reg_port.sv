// Register port, from the reg_clk request and acknowledge to the register file
module ltm_reg_port #(
  parameter int LANES = 2
) (
  // reg_clk side
  input  logic                           reg_clk,
  input  logic                           reg_rst_n,
  input  logic                           reg_req,
  input  logic                           reg_write,
  input  logic [15:0]                    reg_addr,
  input  logic [31:0]                    reg_wdata,
  output logic                           reg_ack,
  output logic [31:0]                    reg_rdata,

  // core side
  input  logic                           clk,
  input  logic                           scan_en,
  input  logic                           core_rst,
  input  logic                           load_shadow,
  input  logic                           frame_start,
  input  logic [ltm_pkg::STATUS_W-1:0]   status_set,
  output ltm_pkg::cfg_t                  cfg,
  output ltm_pkg::tone_t                 tone,
  output logic                           update_pending,
  output logic                           configured
);

  import ltm_pkg::*;

  // crossing
  logic        bridge_req;
  logic        hold_write;
  logic [15:0] hold_addr;
  logic [19:0] hold_wdata;
  logic        notice_ack;
  logic        core_ack;
  logic        reset_notice;
  logic [31:0] response_data;

  // access into the register file
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_addr;
  logic [19:0] access_wdata;
  logic        response_valid;

  ltm_reg_bridge u_bridge (
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .bridge_req   (bridge_req),
    .hold_write   (hold_write),
    .hold_addr    (hold_addr),
    .hold_wdata   (hold_wdata),
    .notice_ack   (notice_ack),
    .core_ack     (core_ack),
    .reset_notice (reset_notice),
    .core_rdata   (response_data)
  );

  ltm_reg_target u_target (
    .clk            (clk),
    .rst            (core_rst),
    .bridge_req     (bridge_req),
    .hold_write     (hold_write),
    .hold_addr      (hold_addr),
    .hold_wdata     (hold_wdata),
    .notice_ack     (notice_ack),
    .core_ack       (core_ack),
    .reset_notice   (reset_notice),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .response_valid (response_valid)
  );

  ltm_reg_file #(
    .LANES (LANES)
  ) u_file (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst            (core_rst),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .response_valid (response_valid),
    .response_data  (response_data),
    .load_shadow    (load_shadow),
    .frame_start    (frame_start),
    .status_set     (status_set),
    .cfg            (cfg),
    .tone           (tone),
    .update_pending (update_pending),
    .configured     (configured)
  );

endmodule
