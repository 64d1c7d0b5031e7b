// Pixel input: input buffer, frame start rules, beat counting and x weights of the color lanes
// Inside a frame beats enter a two-entry buffer, the input register with a skid register behind
// it, and pix_in_tready is a flop that is high while the skid register is empty. Between frames
// the ready flop samples the port, so a stray beat is taken and dropped in the cycle after it
// appears and a start of frame stays at the port until frame_go. The counters describe the next
// beat to enter the input register, and each lane's x weight comes from an accumulator that
// restarts at every interval.
module ltm_pix_in #(
  parameter int LANES = 2
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      rst_early,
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
  output logic [LANES-1:0][5:0][9:0] stage_weight
);

  import ltm_pkg::*;

  localparam int ACC_W = 30;

  // The grid and histogram memories clear for 256 cycles after a core reset, and the port
  // takes nothing until then.
  logic [7:0] clear_count;
  logic       cleared;
  logic       cleared_next;

  assign cleared_next = cleared | (clear_count == 8'd255);

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_count <= '0;
      cleared <= 1'b0;
    end else if (~cleared) begin
      clear_count <= clear_count + 8'd1;
      cleared <= cleared_next;
    end
  end

  // port and frame state
  logic                ready;
  logic                port_run;
  logic                port_start;
  logic                head_valid;
  logic                head_user;
  logic                head_loaded;
  logic                skid_valid;
  logic [36*LANES-1:0] skid_pixel;
  logic                skid_last;
  logic                skid_user;
  logic                running;
  logic                started;
  logic                first_beat;

  logic handshake;
  logic take;
  logic discard;
  logic port_last;
  logic port_run_next;
  logic running_next;
  logic drain;
  logic early_sof;
  logic prime;
  logic head_free;
  logic head_fill;
  logic head_valid_next;
  logic skid_fill;
  logic skid_next;
  logic enter_user;
  logic load;
  logic stray_next;
  logic held_start;
  logic frame_last;
  logic stage_tlast;

  assign pix_in_tready = ready;
  assign handshake = pix_in_tvalid & ready;

  // Between frames the port only takes a beat that the ready flop saw without tuser in the
  // cycle before, and drops it there. Inside a frame every beat taken enters the buffer.
  assign take = handshake & port_run;
  assign discard = handshake & ~port_run;

  // The position counters describe the next beat to be loaded, which is the beat at the port
  // whenever the buffer holds no beat without a position. The port closes behind the last beat
  // of the frame, so the next start of frame waits at the port.
  assign port_last = take & frame_last & ~skid_valid & (~head_valid | head_loaded);

  // Decisions on the beat in the input register. The buffer still holds its state in the first
  // cycle of a core reset, so rst keeps that cycle from passing a beat on.
  assign drain = ~rst & running & head_valid & head_loaded & pix_credit;
  assign early_sof = running & started & head_valid & head_user;
  assign prime = running & ~started & head_valid & ~head_loaded;

  assign head_free = ~head_valid | drain;
  assign head_fill = head_free & (skid_valid | take);
  assign head_valid_next = head_fill | (head_valid & ~head_free);
  assign skid_fill = ~head_free & take;
  assign skid_next = skid_fill | (skid_valid & ~head_free);
  assign enter_user = skid_valid ? skid_user : pix_in_tuser;

  // A beat gets its position when it enters the input register inside a frame. The start of
  // frame taken at the port is the first beat after frame_go, and one that was held in the
  // input register gets its position in the cycle after frame_go.
  assign load = prime | (running & head_fill & (first_beat | ~enter_user) & ~(drain & stage_eof));

  assign running_next = frame_go | (running & ~early_sof & ~(drain & stage_eof));
  assign port_run_next = frame_go | (port_run & ~port_last & ~early_sof);

  // a stray beat is taken only while the buffer is empty, to keep a held start of frame first
  assign stray_next = ~port_run_next & ~head_valid_next & ~skid_next & pix_in_tvalid & ~pix_in_tuser & ~handshake;

  assign beat_in = drain;
  assign sof_pending = ~running & (head_valid ? head_user : port_start);

  // A start of frame held in the input register is only primed in the cycle after frame_go, so
  // the port stays closed for that cycle. The next beat is then taken as the held one leaves and
  // keeps the usual latency, instead of waiting a cycle in the skid register.
  assign held_start = frame_go & head_valid;

  // The ready flop is cleared by the early reset as well, so that it is already low in the
  // first cycle of rst.
  always_ff @(posedge clk) begin
    if (rst_early | rst) begin
      ready <= 1'b0;
    end else begin
      ready <= cleared_next & (port_run_next ? ~skid_next & ~held_start : stray_next);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_run <= 1'b0;
      port_start <= 1'b0;
      head_valid <= 1'b0;
      head_loaded <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      port_run <= port_run_next;
      port_start <= pix_in_tvalid & pix_in_tuser & ~handshake;
      head_valid <= head_valid_next;
      head_loaded <= load | (head_loaded & ~drain);
      skid_valid <= skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_fill) begin
      skid_pixel <= pix_in_tdata;
      skid_last <= pix_in_tlast;
      skid_user <= pix_in_tuser;
    end
  end

  always_ff @(posedge clk) begin
    if (head_fill) begin
      stage_pixel <= skid_valid ? skid_pixel : pix_in_tdata;
      stage_tlast <= skid_valid ? skid_last : pix_in_tlast;
      head_user <= enter_user;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      started <= 1'b0;
    end else begin
      running <= running_next;
      if (frame_go) begin
        started <= 1'b0;
      end else if (drain) begin
        started <= 1'b1;
      end
    end
  end

  // frame and status events
  logic line_flagged;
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
      frame_end <= drain & stage_eof;
      frame_cut <= early_sof;
      status_early_sof <= early_sof;
      status_missing_sof <= discard;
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

  // cell_w x RECIP_TILE_W by shift and add, while the cache fills. The partial product
  // shifts right past the multiplicand, so each step is an 18-bit add.
  logic [1:0]        half_phase;
  logic [17:0]       half_multiplicand;
  logic [9:0]        half_multiplier;
  logic [3:0]        half_step;
  logic [17:0]       half_high;
  logic [9:0]        half_low;
  logic [18:0]       half_partial;
  logic [27:0]       half_product;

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
      if (half_step == 4'd9) begin
        half_phase <= HALF_ADD;
      end
    end else if (half_phase == HALF_ADD) begin
      half_phase <= HALF_IDLE;
      coords_ready <= 1'b1;
    end
  end

  assign half_partial = 19'(half_high) + (half_multiplier[0] ? 19'(half_multiplicand) : 19'd0);
  assign half_product = {half_high, half_low};

  always_ff @(posedge clk) begin
    if (fill_start) begin
      half_multiplicand <= cfg.recip_tile_w;
      half_multiplier <= cfg.cell_w;
      half_step <= '0;
      half_high <= '0;
      half_low <= '0;
    end else if (half_phase == HALF_MULTIPLY) begin
      half_multiplier <= half_multiplier >> 1;
      half_step <= half_step + 4'd1;
      half_high <= half_partial[18:1];
      half_low <= {half_partial[0], half_low[9:1]};
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_half
    always_ff @(posedge clk) begin
      if (half_phase == HALF_ADD) begin
        weight_half[l] <= weight_base[l] + ACC_W'(half_product);
      end
    end
  end

  // position of the next beat
  logic [9:0]  column;
  logic [4:0]  cell_column;
  logic [9:0]  line_in_row;
  logic [3:0]  row;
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
  assign move = load | frame_go;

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
    end else if (load) begin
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

  // positions of the beat in the input register
  assign pair_pop = load & pair_change;

  always_ff @(posedge clk) begin
    if (load) begin
      for (int l = 0; l < LANES; l++) begin
        stage_weight[l] <= {6{weight[l]}};
      end
      stage_sof <= first_beat;
      stage_eol <= line_end;
      stage_eof <= frame_last;
    end
  end

  // A beat leaves the input register in the cycle it drains, so the stage-1 valid and the cut
  // marker are decisions of this cycle rather than registers.
  assign stage_valid = drain;
  assign stage_cut = early_sof;

endmodule
