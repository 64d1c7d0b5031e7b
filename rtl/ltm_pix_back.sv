// Local tone slice and pixel output
// A position counter that runs one beat ahead gives each beat its interpolation interval and the
// x weight of every lane, and moves the gain cache's window of two row-blended columns. The lanes
// interpolate in x and in luma and apply the gain, and the output FIFO absorbs pix_out_tready.
// Nothing stalls, so a beat reaches pix_out_tvalid exactly 8 cycles after it arrives on cl_valid.
module ltm_pix_back #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                rst,
  input  logic                rst_early,
  /* verilator lint_off UNUSEDSIGNAL */
  input  ltm_pkg::cfg_t       cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                cl_valid,
  input  logic                cl_sof,
  input  logic                cl_eol,
  input  logic                cl_eof,
  input  logic                cl_cut,
  input  logic [36*LANES-1:0] cl_rgb,
  input  logic [12*LANES-1:0] cl_luma,
  input  logic                beat_in,
  output logic                pix_credit,
  input  logic                fill_start,
  output logic                fill_done,
  output logic                gain_rd_en,
  output logic [3:0]          gain_rd_row,
  output logic [4:0]          gain_rd_col,
  input  logic [255:0]        gain_rd_data,
  input  logic                gains_valid,
  output logic [36*LANES-1:0] pix_out_tdata,
  output logic                pix_out_tvalid,
  input  logic                pix_out_tready,
  output logic                pix_out_tlast,
  output logic                pix_out_tuser
);

  import ltm_pkg::*;

  localparam int STAGES = 7;
  localparam logic [1:0] ZONE_LEFT = 2'd0;
  localparam logic [1:0] ZONE_INTERVAL = 2'd1;
  localparam logic [1:0] ZONE_RIGHT = 2'd2;

  // At full rate up to 18 beats are in flight between pix_in and pix_out (up to 10 in front, 8
  // here), and the credit is decided a cycle before its beat is accepted, so the FIFO holds 19.
  localparam int OUT_DEPTH = 19;

  // per-lane weight start and step, and the last offsets of the zones, fixed for the frame
  logic [LANES-1:0][19:0]      acc_start;
  logic [19:0]                 acc_step;
  logic [9:0]                  left_last;
  logic [9:0]                  interval_last;

  always_ff @(posedge clk) begin
    if (fill_start) begin
      for (int l = 0; l < LANES; l++) begin
        acc_start[l] <= 20'(l) * 20'(cfg.recip_cell_w) + 20'd512;
      end
      acc_step <= 20'(LANES) * 20'(cfg.recip_cell_w);
      left_last <= {1'b0, cfg.cell_w[9:1]} - 10'(LANES);
      interval_last <= cfg.cell_w - 10'(LANES);
    end
  end

  // Column position of the next beat. The end flags are registered with the offset, so that the
  // window moves and the accumulator loads are enabled straight from registers. Both flags start
  // low because the left edge and the first interval hold more than one beat (cell_w >= 8).
  logic [1:0]                  column_zone;
  logic [9:0]                  column_offset;
  logic [4:0]                  column_interval;
  logic [LANES-1:0][19:0]      column_acc;
  logic [LANES-1:0]            column_over;
  logic                        left_end;
  logic                        interval_end;
  logic                        interval_start;
  logic [9:0]                  offset_next;

  assign interval_start = (column_zone == ZONE_LEFT & left_end) |
                          (column_zone == ZONE_INTERVAL & interval_end & column_interval != 5'd30);

  always_comb begin
    offset_next = column_offset + 10'(LANES);
    if (cl_eol | (column_zone == ZONE_LEFT & left_end) | (column_zone == ZONE_INTERVAL & interval_end)) begin
      offset_next = 10'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | fill_start | cl_cut) begin
      column_zone <= ZONE_LEFT;
      column_offset <= 10'd0;
      column_interval <= 5'd0;
      left_end <= 1'b0;
      interval_end <= 1'b0;
    end else if (cl_valid) begin
      column_offset <= offset_next;
      left_end <= offset_next == left_last;
      interval_end <= offset_next == interval_last;
      if (cl_eol) begin
        column_zone <= ZONE_LEFT;
        column_interval <= 5'd0;
      end else begin
        case (column_zone)
          ZONE_LEFT: begin
            if (left_end) begin
              column_zone <= ZONE_INTERVAL;
            end
          end
          ZONE_INTERVAL: begin
            if (interval_end) begin
              if (column_interval == 5'd30) begin
                column_zone <= ZONE_RIGHT;
              end else begin
                column_interval <= column_interval + 5'd1;
              end
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Weight accumulators hold offset x RECIP_CELL_W + 512 for each lane. The sum only grows within
  // an interval, so we keep its low 20 bits and a sticky flag for anything above, which clamps the
  // weight. The start and the step stay below 2^20 for up to three lanes.
  logic [LANES-1:0][20:0] column_acc_next;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      column_acc_next[l] = {1'b0, column_acc[l]} + {1'b0, acc_step};
    end
  end

  always_ff @(posedge clk) begin
    if (cl_valid) begin
      for (int l = 0; l < LANES; l++) begin
        column_acc[l] <= interval_start ? acc_start[l] : column_acc_next[l][19:0];
        column_over[l] <= !interval_start & (column_over[l] | column_acc_next[l][20]);
      end
    end
  end

  // x weights
  logic [LANES-1:0][9:0] weight_x;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (column_zone != ZONE_INTERVAL) begin
        weight_x[l] = 10'd0;
      end else if (column_over[l]) begin
        weight_x[l] = 10'd1023;
      end else begin
        weight_x[l] = {column_acc[l][19:11], column_acc[l][10] & (column_acc[l][9:0] != 10'd0)};
      end
    end
  end

  // window moves
  logic step_window;
  logic take_column;
  logic line_start;

  assign step_window = cl_valid & !cl_eol & column_zone == ZONE_INTERVAL & interval_end;
  assign take_column = step_window & column_interval != 5'd30;
  assign line_start = cl_valid & cl_eol & !cl_eof;

  // gain cache
  logic [127:0] left_column;
  logic [127:0] right_column;

  ltm_gain_cache u_cache (
    .clk          (clk),
    .rst          (rst),
    .cfg          (cfg),
    .fill_start   (fill_start),
    .fill_done    (fill_done),
    .frame_cut    (cl_cut),
    .step_window  (step_window),
    .take_column  (take_column),
    .line_start   (line_start),
    .gain_rd_en   (gain_rd_en),
    .gain_rd_row  (gain_rd_row),
    .gain_rd_col  (gain_rd_col),
    .gain_rd_data (gain_rd_data),
    .gains_valid  (gains_valid),
    .left_column  (left_column),
    .right_column (right_column)
  );

  // stage valids and frame flags
  logic [STAGES:1] stage_valid;
  logic [STAGES:1] stage_sof;
  logic [STAGES:1] stage_eol;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], cl_valid};
    end
  end

  // Coarse clock gate of the slice lanes and the stage flags. Each of their
  // registers loads with cl_valid or the valid bit of one of stages 1 to 6,
  // so their clock runs only while a beat is in those stages.
  logic lanes_clk;

  ltm_clock_gate u_lanes_gate (
    .clk         (clk),
    .enable      (cl_valid | (|stage_valid[STAGES-1:1])),
    .test_enable (scan_en),
    .gated_clk   (lanes_clk)
  );

  always_ff @(posedge lanes_clk) begin
    if (cl_valid) begin
      stage_sof[1] <= cl_sof;
      stage_eol[1] <= cl_eol;
    end
    for (int k = 2; k <= STAGES; k++) begin
      if (stage_valid[k-1]) begin
        stage_sof[k] <= stage_sof[k-1];
        stage_eol[k] <= stage_eol[k-1];
      end
    end
  end

  // lanes
  logic [36*LANES-1:0] slice_rgb;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    ltm_slice_lane u_lane (
      .clk          (lanes_clk),
      .stage_valid  ({stage_valid[STAGES-1:1], cl_valid}),
      .rgb_in       (cl_rgb[36*l +: 36]),
      .luma_in      (cl_luma[12*l +: 12]),
      .weight_x     (weight_x[l]),
      .left_column  (left_column),
      .right_column (right_column),
      .rgb_out      (slice_rgb[36*l +: 36])
    );
  end

  // output
  logic [36*LANES+1:0] out_word;

  ltm_out_fifo #(
    .WIDTH (36*LANES + 2),
    .FLAGS (2),
    .DEPTH (OUT_DEPTH)
  ) u_out (
    .clk       (clk),
    .scan_en   (scan_en),
    .rst       (rst),
    .rst_early (rst_early),
    .in_valid  (stage_valid[STAGES]),
    .in_data   ({stage_eol[STAGES], stage_sof[STAGES], slice_rgb}),
    .beat_in   (beat_in),
    .credit    (pix_credit),
    .out_valid (pix_out_tvalid),
    .out_data  (out_word),
    .out_ready (pix_out_tready)
  );

  // the FIFO clears both flags between beats
  assign pix_out_tdata = out_word[36*LANES-1:0];
  assign pix_out_tuser = out_word[36*LANES];
  assign pix_out_tlast = out_word[36*LANES+1];

  // A beat always arrives in the position the counter expects.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) cl_valid & cl_sof |-> column_zone == ZONE_LEFT & column_offset == 10'd0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) cl_valid & cl_eol |-> column_zone == ZONE_RIGHT);

endmodule
