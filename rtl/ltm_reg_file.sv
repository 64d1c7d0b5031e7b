// Configuration and status registers
// An access from the port is decoded in one cycle, written or read in the next,
// and its read data is held in the third. Writes go to the staging registers,
// and load_shadow copies staging into the shadow registers that the units use.
// STATUS and CONTROL take core events and port writes in one cycle by fixed rules.
module ltm_reg_file #(
  parameter int LANES = 2
) (
  input  logic                           clk,
  input  logic                           scan_en,
  input  logic                           rst,

  // access from the port
  input  logic                           access_valid,
  input  logic                           access_write,
  input  logic [15:0]                    access_addr,
  input  logic [19:0]                    access_wdata,
  output logic                           response_valid,
  output logic [31:0]                    response_data,

  // core events
  input  logic                           load_shadow,
  input  logic                           frame_start,
  input  logic [ltm_pkg::STATUS_W-1:0]   status_set,

  // shadow registers and state
  output ltm_pkg::cfg_t                  cfg,
  output ltm_pkg::tone_t                 tone,
  output logic                           update_pending,
  output logic                           configured
);

  import ltm_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h4C54_4D00 + 32'(LANES);

  // Base release in bits 15:8, metal revision in bits 7:0
  localparam logic [15:0] REVISION_VALUE = 16'h1200;

  localparam cfg_t CFG_RESET = '{
    cell_w:       10'd240,
    row_h:        10'd240,
    seam:         4'd0,
    recip_cell_w: 18'd4369,
    recip_tile_w: 18'd2185,
    recip_row_h:  20'd4369,
    ridge:        16'h0100,
    weight_cap:   16'h0400
  };

  localparam tone_t TONE_RESET = {TONE_POINTS{GAIN_ONE}};

  // register selects, one per row of the map
  typedef enum int {
    SEL_ID,
    SEL_CONTROL,
    SEL_STATUS,
    SEL_FRAME_COUNT,
    SEL_CELL_W,
    SEL_ROW_H,
    SEL_SEAM,
    SEL_RECIP_CELL_W,
    SEL_RECIP_TILE_W,
    SEL_RECIP_ROW_H,
    SEL_RIDGE,
    SEL_WEIGHT_CAP,
    SEL_TONE,
    SEL_REVISION,
    SELECTS
  } select_t;

  logic [SELECTS-1:0]  hit;
  logic [SELECTS-1:0]  select;
  logic                decode_valid;
  logic                read_valid;
  logic                write_enable;
  logic [5:0]          tone_index;

  cfg_t                staging;
  tone_t               staging_tone;
  logic [STATUS_W-1:0] status;
  logic [31:0]         frame_count;
  logic                update_set;
  logic [STATUS_W-1:0] status_clear;

  logic [31:0]         register_read;
  logic [15:0]         tone_read;
  logic [31:0]         misc_data;
  logic [15:0]         tone_data;

  // decode
  always_comb begin
    hit = '0;
    hit[SEL_ID] = access_addr == REG_ID;
    hit[SEL_CONTROL] = access_addr == REG_CONTROL;
    hit[SEL_STATUS] = access_addr == REG_STATUS;
    hit[SEL_FRAME_COUNT] = access_addr == REG_FRAME_COUNT;
    hit[SEL_CELL_W] = access_addr == REG_CELL_W;
    hit[SEL_ROW_H] = access_addr == REG_ROW_H;
    hit[SEL_SEAM] = access_addr == REG_SEAM;
    hit[SEL_RECIP_CELL_W] = access_addr == REG_RECIP_CELL_W;
    hit[SEL_RECIP_TILE_W] = access_addr == REG_RECIP_TILE_W;
    hit[SEL_RECIP_ROW_H] = access_addr == REG_RECIP_ROW_H;
    hit[SEL_RIDGE] = access_addr == REG_RIDGE;
    hit[SEL_WEIGHT_CAP] = access_addr == REG_WEIGHT_CAP;
    hit[SEL_TONE] = access_addr[15:8] == REG_TONE_BASE[15:8] && access_addr[1:0] == 2'b00;
    hit[SEL_REVISION] = access_addr == REG_REVISION;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_valid <= 1'b0;
      read_valid <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      decode_valid <= access_valid;
      read_valid <= decode_valid;
      response_valid <= read_valid;
    end
  end

  // Coarse clock gate of the register file. Outside reset, a register here
  // loads only with an access in one of its three stages, a shadow load, a
  // frame start or a status event, so its clock runs only then. The three
  // access stage flags above stay on the free clock.
  logic file_clk;

  ltm_clock_gate u_file_gate (
    .clk         (clk),
    .enable      (rst | access_valid | decode_valid | read_valid | load_shadow | frame_start | (|status_set)),
    .test_enable (scan_en),
    .gated_clk   (file_clk)
  );

  always_ff @(posedge file_clk) begin
    if (access_valid) select <= hit;
  end

  assign write_enable = decode_valid && access_write;
  assign tone_index = access_addr[7:2];

  // staging registers
  always_ff @(posedge file_clk) begin
    if (rst) begin
      staging <= CFG_RESET;
    end else begin
      if (write_enable && select[SEL_CELL_W]) staging.cell_w <= access_wdata[9:0];
      if (write_enable && select[SEL_ROW_H]) staging.row_h <= access_wdata[9:0];
      if (write_enable && select[SEL_SEAM]) staging.seam <= access_wdata[3:0];
      if (write_enable && select[SEL_RECIP_CELL_W]) staging.recip_cell_w <= access_wdata[17:0];
      if (write_enable && select[SEL_RECIP_TILE_W]) staging.recip_tile_w <= access_wdata[17:0];
      if (write_enable && select[SEL_RECIP_ROW_H]) staging.recip_row_h <= access_wdata[19:0];
      if (write_enable && select[SEL_RIDGE]) staging.ridge <= access_wdata[15:0];
      if (write_enable && select[SEL_WEIGHT_CAP]) staging.weight_cap <= access_wdata[15:0];
    end
  end

  for (genvar i = 0; i < TONE_POINTS; i++) begin : g_tone
    logic tone_write;

    assign tone_write = write_enable && select[SEL_TONE] && tone_index == 6'(i);

    always_ff @(posedge file_clk) begin
      if (rst) begin
        staging_tone[i] <= GAIN_ONE;
      end else if (tone_write) begin
        staging_tone[i] <= access_wdata[15:0];
      end
    end
  end

  // shadow registers
  always_ff @(posedge file_clk) begin
    if (rst) begin
      cfg <= CFG_RESET;
    end else if (load_shadow) begin
      cfg <= staging;
    end
  end

  always_ff @(posedge file_clk) begin
    if (rst) begin
      tone <= TONE_RESET;
    end else if (load_shadow) begin
      tone <= staging_tone;
    end
  end

  // Update bit. A set in the load cycle wins, so the later writes that it
  // stands for are loaded at the next gate.
  assign update_set = write_enable && select[SEL_CONTROL] && access_wdata[0];

  always_ff @(posedge file_clk) begin
    if (rst) begin
      update_pending <= 1'b0;
    end else if (update_set || load_shadow) begin
      update_pending <= update_set;
    end
  end

  always_ff @(posedge file_clk) begin
    if (rst) begin
      configured <= 1'b0;
    end else if (load_shadow) begin
      configured <= 1'b1;
    end
  end

  // Sticky status. An event in the cycle of its clear wins.
  assign status_clear = write_enable && select[SEL_STATUS] ? access_wdata[STATUS_W-1:0] : '0;

  always_ff @(posedge file_clk) begin
    if (rst) begin
      status <= '0;
    end else if (|status_set || |status_clear) begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // frame counter
  always_ff @(posedge file_clk) begin
    if (rst) begin
      frame_count <= '0;
    end else if (frame_start) begin
      frame_count <= frame_count + 32'd1;
    end
  end

  // Revision: each bit from a tie cell pair that a metal-only change can
  // move it between
  logic [15:0] revision;

  for (genvar i = 0; i < 16; i++) begin : g_rev_bit
    ltm_rev_bit #(
      .VALUE (REVISION_VALUE[i])
    ) u_rev_bit (
      .value (revision[i])
    );
  end

  // read
  always_comb begin
    register_read = '0;
    if (select[SEL_ID]) register_read = register_read | ID_VALUE;
    if (select[SEL_CONTROL]) register_read = register_read | 32'(update_pending);
    if (select[SEL_STATUS]) register_read = register_read | 32'(status);
    if (select[SEL_FRAME_COUNT]) register_read = register_read | frame_count;
    if (select[SEL_CELL_W]) register_read = register_read | 32'(staging.cell_w);
    if (select[SEL_ROW_H]) register_read = register_read | 32'(staging.row_h);
    if (select[SEL_SEAM]) register_read = register_read | 32'(staging.seam);
    if (select[SEL_RECIP_CELL_W]) register_read = register_read | 32'(staging.recip_cell_w);
    if (select[SEL_RECIP_TILE_W]) register_read = register_read | 32'(staging.recip_tile_w);
    if (select[SEL_RECIP_ROW_H]) register_read = register_read | 32'(staging.recip_row_h);
    if (select[SEL_RIDGE]) register_read = register_read | 32'(staging.ridge);
    if (select[SEL_WEIGHT_CAP]) register_read = register_read | 32'(staging.weight_cap);
    if (select[SEL_REVISION]) register_read = register_read | 32'(revision);
  end

  assign tone_read = select[SEL_TONE] ? staging_tone[tone_index] : '0;

  always_ff @(posedge file_clk) begin
    if (decode_valid) begin
      misc_data <= register_read;
      tone_data <= tone_read;
    end
  end

  always_ff @(posedge file_clk) begin
    if (read_valid) response_data <= access_write ? '0 : misc_data | 32'(tone_data);
  end

endmodule
