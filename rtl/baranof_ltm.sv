// Baranof-LTM, panorama tone and color harmonizer
// The pixel path runs free from the input register to the output FIFO, and the
// seam and grid units feed it tables and gains between frames. The frame
// controller orders the hand-overs. The raw bus only passes through.
module baranof_ltm #(
  parameter int LANES = 2
) (
  // core clock and reset
  input  logic                  clk,
  input  logic                  rst_n,

  // pixel input
  input  logic [36*LANES-1:0]   pix_in_tdata,
  input  logic                  pix_in_tvalid,
  output logic                  pix_in_tready,
  input  logic                  pix_in_tlast,
  input  logic                  pix_in_tuser,

  // overlap pairs
  input  logic [76:0]           ovl_in_tdata,
  input  logic                  ovl_in_tvalid,
  output logic                  ovl_in_tready,
  input  logic                  ovl_in_tlast,

  // pixel output
  output logic [36*LANES-1:0]   pix_out_tdata,
  output logic                  pix_out_tvalid,
  input  logic                  pix_out_tready,
  output logic                  pix_out_tlast,
  output logic                  pix_out_tuser,

  // raw pass-through
  input  logic [255:0]          raw_in_data,
  input  logic                  raw_in_valid,
  input  logic [15:0]           raw_in_side,
  output logic                  raw_in_credit,
  output logic [255:0]          raw_out_data,
  output logic                  raw_out_valid,
  output logic [15:0]           raw_out_side,
  input  logic                  raw_out_credit,

  // register port
  input  logic                  reg_clk,
  input  logic                  reg_rst_n,
  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [15:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,

  // scan
  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out
);

  import ltm_pkg::*;

  // Chains are stitched after placement, so the outputs stay low here.
  assign scan_out = '0;

  // resets
  logic core_rst_early;
  logic core_rst;

  ltm_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .rst_early (core_rst_early),
    .rst       (core_rst)
  );

  // raw pass-through
  ltm_raw_pipe u_raw (
    .clk            (clk),
    .raw_in_data    (raw_in_data),
    .raw_in_valid   (raw_in_valid),
    .raw_in_side    (raw_in_side),
    .raw_in_credit  (raw_in_credit),
    .raw_out_data   (raw_out_data),
    .raw_out_valid  (raw_out_valid),
    .raw_out_side   (raw_out_side),
    .raw_out_credit (raw_out_credit)
  );

  // register port and configuration
  cfg_t                cfg;
  tone_t               tone;
  logic                load_shadow;
  logic                update_pending;
  logic                configured;
  logic                frame_start;
  logic [STATUS_W-1:0] status_set;

  ltm_reg_port #(
    .LANES (LANES)
  ) u_regs (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .clk            (clk),
    .scan_en        (scan_en),
    .core_rst       (core_rst),
    .load_shadow    (load_shadow),
    .frame_start    (frame_start),
    .status_set     (status_set),
    .cfg            (cfg),
    .tone           (tone),
    .update_pending (update_pending),
    .configured     (configured)
  );

  // frame sequence
  logic grid_busy;
  logic solver_busy;
  logic set_ready;
  logic sof_pending;
  logic frame_end;
  logic frame_cut;
  logic table_swap;
  logic fill_start;
  logic tab_fill_done;
  logic gain_fill_done;
  logic frame_go;

  ltm_frame_ctrl u_frame (
    .clk            (clk),
    .rst            (core_rst),
    .configured     (configured),
    .update_pending (update_pending),
    .grid_busy      (grid_busy),
    .solver_busy    (solver_busy),
    .set_ready      (set_ready),
    .sof_pending    (sof_pending),
    .frame_end      (frame_end),
    .frame_cut      (frame_cut),
    .tab_fill_done  (tab_fill_done),
    .gain_fill_done (gain_fill_done),
    .load_shadow    (load_shadow),
    .table_swap     (table_swap),
    .fill_start     (fill_start),
    .frame_go       (frame_go),
    .frame_start    (frame_start)
  );

  // lens tables, read side
  logic         tab_rd_en;
  logic [7:0]   tab_rd_addr;
  logic [127:0] tab_rd_data;
  logic         tab_valid;

  // gains, read side
  logic         gain_rd_en;
  logic [3:0]   gain_rd_row;
  logic [4:0]   gain_rd_col;
  logic [255:0] gain_rd_data;
  logic         gains_valid;

  // corrected beats, from the color lanes to the slice and the grid
  logic                 cl_valid;
  logic                 cl_sof;
  logic                 cl_eol;
  logic                 cl_eof;
  logic                 cl_cut;
  logic [36*LANES-1:0]  cl_rgb;
  logic [12*LANES-1:0]  cl_luma;

  logic beat_in;
  logic pix_credit;
  logic status_line_length;
  logic status_early_sof;
  logic status_missing_sof;
  logic status_missing_ovl_last;

  // pixel input, lens correction and luma
  ltm_pix_front #(
    .LANES (LANES)
  ) u_front (
    .clk                (clk),
    .scan_en            (scan_en),
    .rst                (core_rst),
    .rst_early          (core_rst_early),
    .cfg                (cfg),
    .pix_in_tdata       (pix_in_tdata),
    .pix_in_tvalid      (pix_in_tvalid),
    .pix_in_tready      (pix_in_tready),
    .pix_in_tlast       (pix_in_tlast),
    .pix_in_tuser       (pix_in_tuser),
    .pix_credit         (pix_credit),
    .beat_in            (beat_in),
    .frame_go           (frame_go),
    .sof_pending        (sof_pending),
    .frame_end          (frame_end),
    .frame_cut          (frame_cut),
    .status_line_length (status_line_length),
    .status_early_sof   (status_early_sof),
    .status_missing_sof (status_missing_sof),
    .fill_start         (fill_start),
    .fill_done          (tab_fill_done),
    .tab_rd_en          (tab_rd_en),
    .tab_rd_addr        (tab_rd_addr),
    .tab_rd_data        (tab_rd_data),
    .tab_valid          (tab_valid),
    .cl_valid           (cl_valid),
    .cl_sof             (cl_sof),
    .cl_eol             (cl_eol),
    .cl_eof             (cl_eof),
    .cl_cut             (cl_cut),
    .cl_rgb             (cl_rgb),
    .cl_luma            (cl_luma)
  );

  // local tone slice and output
  ltm_pix_back #(
    .LANES (LANES)
  ) u_back (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst            (core_rst),
    .rst_early      (core_rst_early),
    .cfg            (cfg),
    .cl_valid       (cl_valid),
    .cl_sof         (cl_sof),
    .cl_eol         (cl_eol),
    .cl_eof         (cl_eof),
    .cl_cut         (cl_cut),
    .cl_rgb         (cl_rgb),
    .cl_luma        (cl_luma),
    .beat_in        (beat_in),
    .pix_credit     (pix_credit),
    .fill_start     (fill_start),
    .fill_done      (gain_fill_done),
    .gain_rd_en     (gain_rd_en),
    .gain_rd_row    (gain_rd_row),
    .gain_rd_col    (gain_rd_col),
    .gain_rd_data   (gain_rd_data),
    .gains_valid    (gains_valid),
    .pix_out_tdata  (pix_out_tdata),
    .pix_out_tvalid (pix_out_tvalid),
    .pix_out_tready (pix_out_tready),
    .pix_out_tlast  (pix_out_tlast),
    .pix_out_tuser  (pix_out_tuser)
  );

  // bilateral grid and gains
  ltm_grid #(
    .LANES (LANES)
  ) u_grid (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst          (core_rst),
    .cfg          (cfg),
    .tone         (tone),
    .cl_valid     (cl_valid),
    .cl_sof       (cl_sof),
    .cl_eol       (cl_eol),
    .cl_eof       (cl_eof),
    .cl_cut       (cl_cut),
    .cl_luma      (cl_luma),
    .grid_busy    (grid_busy),
    .gain_rd_en   (gain_rd_en),
    .gain_rd_row  (gain_rd_row),
    .gain_rd_col  (gain_rd_col),
    .gain_rd_data (gain_rd_data),
    .gains_valid  (gains_valid)
  );

  // overlap histogram, solver and lens tables
  ltm_seam u_seam (
    .clk                     (clk),
    .scan_en                 (scan_en),
    .rst                     (core_rst),
    .rst_early               (core_rst_early),
    .cfg                     (cfg),
    .ovl_in_tdata            (ovl_in_tdata),
    .ovl_in_tvalid           (ovl_in_tvalid),
    .ovl_in_tready           (ovl_in_tready),
    .ovl_in_tlast            (ovl_in_tlast),
    .pix_frame_end           (frame_end),
    .table_swap              (table_swap),
    .set_ready               (set_ready),
    .solver_busy             (solver_busy),
    .status_missing_ovl_last (status_missing_ovl_last),
    .tab_rd_en               (tab_rd_en),
    .tab_rd_addr             (tab_rd_addr),
    .tab_rd_data             (tab_rd_data),
    .tab_valid               (tab_valid)
  );

  // status events
  always_comb begin
    status_set = '0;
    status_set[ST_LINE_LENGTH] = status_line_length;
    status_set[ST_EARLY_SOF] = status_early_sof;
    status_set[ST_MISSING_SOF] = status_missing_sof;
    status_set[ST_MISSING_OVL_LAST] = status_missing_ovl_last;
  end

endmodule
