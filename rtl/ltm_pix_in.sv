// Pixel input: frame start rules, beat counting and x weights of the color lanes
// While a frame start is awaited pix_in_tready is low only for a start of frame, so stray beats
// are dropped at full rate and a start-of-frame beat waits at the port until frame_go. Inside
// a frame a start of frame is refused the same way and cuts the frame, and then starts the
// next one with the same latency as every beat. The counters describe the next beat, and
// each lane's x weight comes from an accumulator that restarts at every interval.
module ltm_pix_in #(
  parameter int LANES = 2
) (
  input  logic                      clk,
  input  logic                      rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  ltm_pkg::cfg_t             cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [36*LANES-1:0]       pix_in_tdata,
  input  logic                      pix_in_tvalid,
  output logic                      pix_in_tready,
  input  logic                      pix_in_tlast,
  input  logic                      pix_in_tuser,
  input  logic                      pix_credit,
  output logic                      beat_in,

  input  logic                      frame_go,
  output logic                      sof_pending,
  output logic                      frame_end,
  output logic                      frame_cut,
  output logic                      status_line_length,
  output logic                      status_early_sof,
  output logic                      status_missing_sof,

  input  logic                      fill_start,
  output logic                      coords_ready,
  output logic                      pair_pop,

  output logic                      stage_valid,
  output logic                      stage_cut,
  output logic                      stage_sof,
  output logic                      stage_eol,
  output logic                      stage_eof,
  output logic [36*LANES-1:0]       stage_pixel,
  output logic [LANES-1:0][2:0][9:0] stage_weight
);

  import ltm_pkg::*;

  localparam int ACC_W = 30;

  // input state
  logic running;
  logic started;

  logic start_beat;
  logic handshake;
  logic take;
  logic early_sof;
  logic stray_beat;
  logic frame_last;

  // The grid and histogram memories clear for 256 cycles after a core reset, and the port
  // takes nothing until then.
  logic [7:0] clear_count;
  logic       cleared;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_count <= '0;
      cleared <= 1'b0;
    end else if (~cleared) begin
      clear_count <= clear_count + 8'd1;
      if (clear_count == 8'd255) begin
        cleared <= 1'b1;
      end
    end
  end

  // A start of frame must be refused in the cycle it is presented, so pix_in_tvalid and
  // pix_in_tuser are the only ports in the pix_in_tready cone.
  assign start_beat = pix_in_tvalid & pix_in_tuser;
  assign pix_in_tready = ~rst & cleared & (running ? (pix_credit & ~(started & start_beat)) : ~start_beat);

  assign handshake = pix_in_tvalid & pix_in_tready;
  assign take = handshake & running;
  assign early_sof = running & started & start_beat;
  assign stray_beat = handshake & ~running;

  assign beat_in = take;
  assign sof_pending = ~running & start_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      started <= 1'b0;
    end else begin
      if (frame_go) begin
        running <= 1'b1;
        started <= 1'b0;
      end else if (early_sof | (take & frame_last)) begin
        running <= 1'b0;
      end
      if (take) begin
        started <= 1'b1;
      end
    end
  end

  // frame and status events
  logic line_flagged;
  logic stage_tlast;
  logic length_error;

  assign length_error = stage_valid & (stage_tlast ^ stage_eol);

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_end <= 1'b0;
      frame_cut <= 1'b0;
      status_early_sof <= 1'b0;
      status_missing_sof <= 1'b0;
      status_line_length <= 1'b0;
      line_flagged <= 1'b0;
    end else begin
      frame_end <= take & frame_last;
      frame_cut <= early_sof;
      status_early_sof <= early_sof;
      status_missing_sof <= stray_beat;
      status_line_length <= length_error & ~line_flagged;
      if (frame_go | (stage_valid & stage_eol)) begin
        line_flagged <= 1'b0;
      end else if (length_error) begin
        line_flagged <= 1'b1;
      end
    end
  end

  // geometry constants, loaded at the fill
  logic [9:0]        column_last;
  logic [9:0]        line_last;
  logic [ACC_W-1:0]  weight_step;
  logic [LANES-1:0][ACC_W-1:0] weight_base;
  logic [LANES-1:0][ACC_W-1:0] weight_half;
  logic              half_start;

  // a line that starts inside the second half of an interval begins at cell_w x RECIP_TILE_W
  assign half_start = ~cfg.seam[0] & (cfg.seam != 4'd0);

  always_ff @(posedge clk) begin
    if (fill_start) begin
      column_last <= cfg.cell_w - 10'(LANES);
      line_last <= cfg.row_h - 10'd1;
      weight_step <= ACC_W'(cfg.recip_tile_w) * ACC_W'(LANES);
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_base
    always_ff @(posedge clk) begin
      if (fill_start) begin
        weight_base[l] <= ACC_W'(cfg.recip_tile_w) * ACC_W'(l) + ACC_W'(512);
      end
    end
  end

  // cell_w x RECIP_TILE_W by shift and add, while the cache fills
  logic [1:0]        half_phase;
  logic [ACC_W-1:0]  half_multiplicand;
  logic [9:0]        half_multiplier;
  logic [ACC_W-1:0]  half_product;

  localparam logic [1:0] HALF_IDLE = 2'd0;
  localparam logic [1:0] HALF_MULTIPLY = 2'd1;
  localparam logic [1:0] HALF_ADD = 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      half_phase <= HALF_IDLE;
      coords_ready <= 1'b0;
    end else if (fill_start) begin
      half_phase <= HALF_MULTIPLY;
      coords_ready <= 1'b0;
    end else if (half_phase == HALF_MULTIPLY) begin
      if (half_multiplier == 10'd0) begin
        half_phase <= HALF_ADD;
      end
    end else if (half_phase == HALF_ADD) begin
      half_phase <= HALF_IDLE;
      coords_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_start) begin
      half_multiplicand <= ACC_W'(cfg.recip_tile_w);
      half_multiplier <= cfg.cell_w;
      half_product <= '0;
    end else if (half_phase == HALF_MULTIPLY) begin
      half_multiplicand <= half_multiplicand << 1;
      half_multiplier <= half_multiplier >> 1;
      if (half_multiplier[0]) begin
        half_product <= half_product + half_multiplicand;
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_half
    always_ff @(posedge clk) begin
      if (half_phase == HALF_ADD) begin
        weight_half[l] <= weight_base[l] + half_product;
      end
    end
  end

  // position of the next beat
  logic [9:0]  column;
  logic [4:0]  cell_column;
  logic [9:0]  line_in_row;
  logic [3:0]  row;
  logic        first_beat;
  logic [LANES-1:0][ACC_W-1:0] accum;

  logic [3:0]  half_tile;
  logic        cell_end;
  logic        line_end;
  logic        row_end;
  logic        pair_change;
  logic        clamped;
  logic        move;

  assign half_tile = cell_column[3:0] - cfg.seam;
  assign cell_end = (column == column_last);
  assign line_end = cell_end & (cell_column == 5'd31);
  assign row_end = (line_in_row == line_last);
  assign frame_last = line_end & row_end & (row == 4'd15);
  assign pair_change = (column == 10'd0) & ((cell_column == 5'd0) | (half_tile == 4'd0) | half_tile[0]);
  assign clamped = (half_tile == 4'd0) | (half_tile == 4'd15);
  assign move = take | frame_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_beat <= 1'b0;
    end else if (move) begin
      first_beat <= frame_go;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_go) begin
      column <= '0;
      cell_column <= '0;
      line_in_row <= '0;
      row <= '0;
    end else if (take) begin
      column <= cell_end ? 10'd0 : column + 10'(LANES);
      if (cell_end) begin
        cell_column <= cell_column + 5'd1;
      end
      if (line_end) begin
        line_in_row <= row_end ? 10'd0 : line_in_row + 10'd1;
        if (row_end) begin
          row <= row + 4'd1;
        end
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_accum
    always_ff @(posedge clk) begin
      if (move) begin
        if (frame_go | line_end) begin
          accum[l] <= half_start ? weight_half[l] : weight_base[l];
        end else if (cell_end & ~half_tile[0]) begin
          accum[l] <= weight_base[l];
        end else begin
          accum[l] <= accum[l] + weight_step;
        end
      end
    end
  end

  // weight = min(1023, rne(offset x R, 10)), from the biased accumulator
  logic [LANES-1:0][9:0] weight;

  for (genvar l = 0; l < LANES; l++) begin : g_weight
    logic        tie;
    logic [19:0] rounded;

    assign tie = (accum[l][9:0] == 10'd0);
    assign rounded = {accum[l][ACC_W-1:11], accum[l][10] & ~tie};
    assign weight[l] = clamped ? 10'd0 : (rounded[19:10] != 10'd0) ? 10'd1023 : rounded[9:0];
  end

  // input register
  assign pair_pop = take & pair_change;

  always_ff @(posedge clk) begin
    if (take) begin
      stage_pixel <= pix_in_tdata;
      stage_tlast <= pix_in_tlast;
      for (int l = 0; l < LANES; l++) begin
        stage_weight[l] <= {3{weight[l]}};
      end
      stage_sof <= first_beat;
      stage_eol <= line_end;
      stage_eof <= frame_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_cut <= 1'b0;
    end else begin
      stage_valid <= take;
      stage_cut <= early_sof;
    end
  end

endmodule
