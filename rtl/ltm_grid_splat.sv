// Splat of the corrected beats into per-lane running sums, one cell at a time
// Each lane keeps a sum and a count per luma bin for its current cell. The bin
// is decoded one stage ahead, so the accumulator stage holds only a one-hot
// select of the bin's sum and one add per lane.
// At the last beat of a cell the lanes' sums are added together and offered as
// one flush, at most every four cycles.
module ltm_grid_splat #(
  parameter int LANES = 2
) (
  input  logic                           clk,
  input  logic                           rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  ltm_pkg::cfg_t                  cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  // corrected beats
  input  logic                           cl_valid,
  input  logic                           cl_sof,
  input  logic                           cl_eol,
  input  logic                           cl_eof,
  input  logic                           cl_cut,
  input  logic [12*LANES-1:0]            cl_luma,

  // frame events, the end events aligned with the flush stage
  output logic                           frame_begin,
  output logic                           frame_done,
  output logic                           frame_cut,

  // flush of one cell
  output logic                           flush_valid,
  output logic [3:0]                     flush_row,
  output logic [4:0]                     flush_column,
  output logic [21:0]                    flush_sum [ltm_pkg::LUMA_BINS],
  output logic [9:0]                     flush_count [ltm_pkg::LUMA_BINS]
);

  import ltm_pkg::*;

  // input register
  logic                in_valid;
  logic                in_sof;
  logic                in_eol;
  logic                in_eof;
  logic                in_cut;
  logic [11:0]         in_luma [LANES];
  logic [9:0]          cell_end;
  logic [9:0]          row_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_cut <= 1'b0;
    end else begin
      in_valid <= cl_valid;
      in_cut <= cl_cut;
    end
  end

  always_ff @(posedge clk) begin
    if (cl_valid) begin
      in_sof <= cl_sof;
      in_eol <= cl_eol;
      in_eof <= cl_eof;
      for (int l = 0; l < LANES; l++) begin
        in_luma[l] <= cl_luma[12*l +: 12];
      end
    end
  end

  // cfg holds still for the whole frame, so its limits are taken with the first beat
  always_ff @(posedge clk) begin
    if (cl_valid && cl_sof) begin
      cell_end <= cfg.cell_w - 10'(LANES);
      row_end <= cfg.row_h - 10'd1;
    end
  end

  assign frame_begin = in_valid && in_sof;

  // position of the beat in the input register
  logic [9:0] column_pixel;
  logic [4:0] column;
  logic [9:0] row_line;
  logic [3:0] row;
  logic [9:0] here_pixel;
  logic [4:0] here_column;
  logic [9:0] here_line;
  logic [3:0] here_row;
  logic       here_first;
  logic       here_last;

  always_comb begin
    here_pixel = in_sof ? 10'd0 : column_pixel;
    here_column = in_sof ? 5'd0 : column;
    here_line = in_sof ? 10'd0 : row_line;
    here_row = in_sof ? 4'd0 : row;
    here_first = here_pixel == 10'd0;
    here_last = in_eol || here_pixel == cell_end;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      column_pixel <= '0;
      column <= '0;
      row_line <= '0;
      row <= '0;
    end else if (in_valid) begin
      if (in_eol) begin
        column_pixel <= '0;
        column <= '0;
        if (here_line == row_end) begin
          row_line <= '0;
          row <= here_row + 4'd1;
        end else begin
          row_line <= here_line + 10'd1;
          row <= here_row;
        end
      end else if (here_last) begin
        column_pixel <= '0;
        column <= here_column + 5'd1;
        row_line <= here_line;
        row <= here_row;
      end else begin
        column_pixel <= here_pixel + 10'(LANES);
        column <= here_column;
        row_line <= here_line;
        row <= here_row;
      end
    end
  end

  // bin decode
  logic                 decode_valid;
  logic                 decode_cut;
  logic                 decode_first;
  logic                 decode_last;
  logic                 decode_eof;
  logic [3:0]           decode_row;
  logic [4:0]           decode_column;
  logic [11:0]          decode_luma [LANES];
  logic [LUMA_BINS-1:0] decode_hit [LANES];
  logic [LUMA_BINS-1:0] decode_keep [LANES];
  logic [LUMA_BINS-1:0] decode_keep_count [LANES];

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_valid <= 1'b0;
      decode_cut <= 1'b0;
    end else begin
      decode_valid <= in_valid;
      decode_cut <= in_cut;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      decode_first <= here_first;
      decode_last <= here_last;
      decode_eof <= in_eof;
      decode_row <= here_row;
      decode_column <= here_column;
      for (int l = 0; l < LANES; l++) begin
        decode_luma[l] <= in_luma[l];
        for (int z = 0; z < LUMA_BINS; z++) begin
          decode_hit[l][z] <= in_luma[l][11:9] == 3'(z);
          decode_keep[l][z] <= in_luma[l][11:9] == 3'(z) && !here_first;
          decode_keep_count[l][z] <= in_luma[l][11:9] == 3'(z) && !here_first;
        end
      end
    end
  end

  // lane accumulators
  logic [21:0] lane_sum [LANES][LUMA_BINS];
  logic [9:0]  lane_count [LANES][LUMA_BINS];

  // The first beat of a cell loads its bin and clears the others. The bin
  // select is held twice, once for the sums and once for the counts, to halve
  // its load in front of the adders.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [21:0] kept_sum;
    logic [9:0]  kept_count;
    logic [21:0] next_sum;
    logic [9:0]  next_count;

    always_comb begin
      kept_sum = '0;
      kept_count = '0;
      for (int z = 0; z < LUMA_BINS; z++) begin
        if (decode_keep[l][z]) begin
          kept_sum = kept_sum | lane_sum[l][z];
        end
        if (decode_keep_count[l][z]) begin
          kept_count = kept_count | lane_count[l][z];
        end
      end
      next_sum = kept_sum + {10'd0, decode_luma[l]};
      next_count = kept_count + 10'd1;
    end

    for (genvar z = 0; z < LUMA_BINS; z++) begin : g_bin
      always_ff @(posedge clk) begin
        if (decode_valid && (decode_first || decode_hit[l][z])) begin
          lane_sum[l][z] <= decode_hit[l][z] ? next_sum : 22'd0;
          lane_count[l][z] <= decode_hit[l][z] ? next_count : 10'd0;
        end
      end
    end
  end

  logic       done_valid;
  logic       done_cut;
  logic       done_eof;
  logic [3:0] done_row;
  logic [4:0] done_column;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
      done_cut <= 1'b0;
    end else begin
      done_valid <= decode_valid && decode_last;
      done_cut <= decode_cut;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_valid && decode_last) begin
      done_eof <= decode_eof;
      done_row <= decode_row;
      done_column <= decode_column;
    end
  end

  // lane sum and flush request
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_valid <= 1'b0;
      frame_done <= 1'b0;
      frame_cut <= 1'b0;
    end else begin
      flush_valid <= done_valid;
      frame_done <= done_valid && done_eof;
      frame_cut <= done_cut;
    end
  end

  always_ff @(posedge clk) begin
    if (done_valid) begin
      flush_row <= done_row;
      flush_column <= done_column;
      for (int z = 0; z < LUMA_BINS; z++) begin
        logic [21:0] total_sum;
        logic [9:0]  total_count;
        total_sum = '0;
        total_count = '0;
        for (int l = 0; l < LANES; l++) begin
          total_sum = total_sum + lane_sum[l][z];
          total_count = total_count + lane_count[l][z];
        end
        flush_sum[z] <= total_sum;
        flush_count[z] <= total_count;
      end
    end
  end

endmodule
