// Front of the pixel path: input, lens correction and luma
// The input register holds each beat with its lane weights, and the table cache hands it
// the row-blended parameters of its interval. The beat leaves the input register with beat_in
// and the color lanes then run free for eight more stages, so every beat reaches cl_valid
// exactly 8 cycles after beat_in, and 9 after the port when it did not wait.
module ltm_pix_front #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                rst,
  input  logic                rst_early,
  input  ltm_pkg::cfg_t       cfg,

  input  logic [36*LANES-1:0] pix_in_tdata,
  input  logic                pix_in_tvalid,
  output logic                pix_in_tready,
  input  logic                pix_in_tlast,
  input  logic                pix_in_tuser,
  input  logic                pix_credit,
  output logic                beat_in,

  input  logic                frame_go,
  output logic                sof_pending,
  output logic                frame_end,
  output logic                frame_cut,
  output logic                status_line_length,
  output logic                status_early_sof,
  output logic                status_missing_sof,

  input  logic                fill_start,
  output logic                fill_done,
  output logic                tab_rd_en,
  output logic [7:0]          tab_rd_addr,
  input  logic [127:0]        tab_rd_data,
  input  logic                tab_valid,

  output logic                cl_valid,
  output logic                cl_sof,
  output logic                cl_eol,
  output logic                cl_eof,
  output logic                cl_cut,
  output logic [36*LANES-1:0] cl_rgb,
  output logic [12*LANES-1:0] cl_luma
);

  import ltm_pkg::*;

  // input register and coordinates
  logic                  coords_ready;
  logic                  pair_pop;
  logic                  stage_valid;
  logic                  stage_cut;
  logic                  stage_sof;
  logic                  stage_eol;
  logic                  stage_eof;
  logic [36*LANES-1:0]   stage_pixel;
  logic [LANES-1:0][5:0][9:0] stage_weight;

  ltm_pix_in #(
    .LANES (LANES)
  ) u_input (
    .clk                (clk),
    .rst                (rst),
    .rst_early          (rst_early),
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
    .coords_ready       (coords_ready),
    .pair_pop           (pair_pop),
    .stage_valid        (stage_valid),
    .stage_cut          (stage_cut),
    .stage_sof          (stage_sof),
    .stage_eol          (stage_eol),
    .stage_eof          (stage_eof),
    .stage_pixel        (stage_pixel),
    .stage_weight       (stage_weight)
  );

  // table column cache
  logic [5:0][15:0] pair_low;
  logic [5:0][16:0] pair_diff;
  logic             queue_full;

  ltm_table_cache #(
    .DEPTH (4)
  ) u_cache (
    .clk         (clk),
    .rst         (rst),
    .cfg         (cfg),
    .fill_start  (fill_start),
    .stop        (frame_cut),
    .tab_valid   (tab_valid),
    .tab_rd_en   (tab_rd_en),
    .tab_rd_addr (tab_rd_addr),
    .tab_rd_data (tab_rd_data),
    .pair_pop    (pair_pop),
    .pair_low    (pair_low),
    .pair_diff   (pair_diff),
    .queue_full  (queue_full)
  );

  // fill handshake
  logic fill_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_pending <= 1'b0;
      fill_done <= 1'b0;
    end else begin
      fill_done <= fill_pending & queue_full & coords_ready;
      if (fill_start) begin
        fill_pending <= 1'b1;
      end else if (queue_full & coords_ready) begin
        fill_pending <= 1'b0;
      end
    end
  end

  // stage valids and frame flags
  logic [9:1] valid;
  logic [9:1] cut;
  logic [9:1] sof;
  logic [9:1] eol;
  logic [9:1] eof;

  assign valid[1] = stage_valid;
  assign cut[1] = stage_cut;
  assign sof[1] = stage_sof;
  assign eol[1] = stage_eol;
  assign eof[1] = stage_eof;

  for (genvar s = 2; s <= 9; s++) begin : g_stage
    always_ff @(posedge clk) begin
      if (rst) begin
        valid[s] <= 1'b0;
        cut[s] <= 1'b0;
      end else begin
        valid[s] <= valid[s-1];
        cut[s] <= cut[s-1];
      end
    end
  end

  // Coarse clock gate of the color lanes, the shared left columns and the
  // inner frame flags. Each of their registers loads with the valid bit of
  // one of stages 1 to 8, so their clock runs only while a beat is in those
  // stages. The stage valids and the output flags stay on the free clock.
  logic lanes_clk;

  ltm_clock_gate u_lanes_gate (
    .clk         (clk),
    .enable      (|valid[8:1]),
    .test_enable (scan_en),
    .gated_clk   (lanes_clk)
  );

  for (genvar s = 2; s <= 8; s++) begin : g_flags
    always_ff @(posedge lanes_clk) begin
      if (valid[s-1]) begin
        sof[s] <= sof[s-1];
        eol[s] <= eol[s-1];
        eof[s] <= eof[s-1];
      end
    end
  end

  // The output flags are cleared in empty cycles, so the ports see flops alone.
  always_ff @(posedge clk) begin
    if (rst) begin
      sof[9] <= 1'b0;
      eol[9] <= 1'b0;
      eof[9] <= 1'b0;
    end else begin
      sof[9] <= valid[8] & sof[8];
      eol[9] <= valid[8] & eol[8];
      eof[9] <= valid[8] & eof[8];
    end
  end

  assign cl_valid = valid[9];
  assign cl_sof = sof[9];
  assign cl_eol = eol[9];
  assign cl_eof = eof[9];
  assign cl_cut = cut[9];

  // left columns of the interval, shared by the lanes until the final add
  logic [5:0][16:0] base_2;
  logic [5:0][16:0] base_3;

  for (genvar p = 0; p < 6; p++) begin : g_base
    always_ff @(posedge lanes_clk) begin
      if (valid[1]) begin
        base_2[p] <= {(p % 2 == 1) & pair_low[p][15], pair_low[p]};
      end
      if (valid[2]) begin
        base_3[p] <= base_2[p];
      end
    end
  end

  // color lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    ltm_color_lane u_lane (
      .clk        (lanes_clk),
      .valid      (valid[8:1]),
      .pixel      (stage_pixel[36*l +: 36]),
      .weight     (stage_weight[l]),
      .param_diff (pair_diff),
      .param_base (base_3),
      .rgb        (cl_rgb[36*l +: 36]),
      .luma       (cl_luma[12*l +: 12])
    );
  end

endmodule
