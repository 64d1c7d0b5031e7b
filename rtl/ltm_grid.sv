// Bilateral grid: splat of the frame into eight grid macros, then blur,
// normalization and tone curve into the gains of the next frame.
// During a frame every cell crossing flushes the lanes' sums with one
// read-modify-write per macro. At the frame end the processor gathers each
// cell's [1 2 1] neighbourhood in x and y from nine reads, one cell half a read,
// blurs in luma while it feeds the cell's eight bins to the divider and the
// tone curve, and then clears the grid. Gains are written to their own two macros.
module ltm_grid #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  rst,
  input  ltm_pkg::cfg_t         cfg,
  input  ltm_pkg::tone_t        tone,

  // corrected beats
  input  logic                  cl_valid,
  input  logic                  cl_sof,
  input  logic                  cl_eol,
  input  logic                  cl_eof,
  input  logic                  cl_cut,
  input  logic [12*LANES-1:0]   cl_luma,

  output logic                  grid_busy,

  // gains read port
  input  logic                  gain_rd_en,
  input  logic [3:0]            gain_rd_row,
  input  logic [4:0]            gain_rd_col,
  output logic [255:0]          gain_rd_data,
  output logic                  gains_valid
);

  import ltm_pkg::*;

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    FRAME,
    DRAIN,
    GATHER,
    TAIL,
    FINISH
  } state_t;

  localparam logic [1:0] KIND_CENTRE = 2'd0;
  localparam logic [1:0] KIND_LEFT = 2'd1;
  localparam logic [1:0] KIND_RIGHT = 2'd2;

  // splat
  logic        frame_begin;
  logic        frame_done;
  logic        frame_cut;
  logic        flush_valid;
  logic [3:0]  flush_row;
  logic [4:0]  flush_column;
  logic [21:0] flush_sum [LUMA_BINS];
  logic [9:0]  flush_count [LUMA_BINS];

  ltm_grid_splat #(
    .LANES (LANES)
  ) u_splat (
    .clk          (clk),
    .rst          (rst),
    .cfg          (cfg),
    .cl_valid     (cl_valid),
    .cl_sof       (cl_sof),
    .cl_eol       (cl_eol),
    .cl_eof       (cl_eof),
    .cl_cut       (cl_cut),
    .cl_luma      (cl_luma),
    .frame_begin  (frame_begin),
    .frame_done   (frame_done),
    .frame_cut    (frame_cut),
    .flush_valid  (flush_valid),
    .flush_row    (flush_row),
    .flush_column (flush_column),
    .flush_sum    (flush_sum),
    .flush_count  (flush_count)
  );

  // sequence
  state_t     state;
  logic       publish;
  logic       cut_pending;
  logic       gains_done;
  logic       all_written;
  logic [8:0] clear_count;
  logic [2:0] drain_count;
  logic [7:0] out_index;
  logic       out_half;
  logic [1:0] slot_dr;
  logic [1:0] slot_kind;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= CLEAR;
      grid_busy <= 1'b1;
      gains_valid <= 1'b0;
      publish <= 1'b0;
      cut_pending <= 1'b0;
      clear_count <= '0;
      drain_count <= '0;
      out_index <= '0;
      out_half <= 1'b0;
      slot_dr <= '0;
      slot_kind <= '0;
    end else begin
      case (state)
        CLEAR: begin
          clear_count <= clear_count + 9'd1;
          if (clear_count == 9'd256) begin
            if (publish) begin
              state <= FINISH;
            end else begin
              state <= IDLE;
              grid_busy <= 1'b0;
            end
          end
        end
        FINISH: begin
          if (gains_done) begin
            gains_valid <= 1'b1;
            publish <= 1'b0;
          end
          if (!publish) begin
            state <= IDLE;
            grid_busy <= 1'b0;
          end
        end
        IDLE: begin
          if (frame_begin) begin
            state <= FRAME;
            grid_busy <= 1'b1;
          end
        end
        FRAME: begin
          if (frame_done || frame_cut) begin
            state <= DRAIN;
            cut_pending <= frame_cut;
            drain_count <= '0;
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == 3'd7) begin
            if (cut_pending) begin
              state <= CLEAR;
              clear_count <= '0;
            end else begin
              state <= GATHER;
              out_index <= '0;
              out_half <= 1'b0;
              slot_dr <= '0;
              slot_kind <= '0;
            end
          end
        end
        GATHER: begin
          if (slot_kind == KIND_RIGHT) begin
            slot_kind <= KIND_CENTRE;
            if (slot_dr == 2'd2) begin
              slot_dr <= '0;
              out_half <= !out_half;
              if (out_half) begin
                out_index <= out_index + 8'd1;
                if (out_index == 8'd255) begin
                  state <= TAIL;
                  drain_count <= '0;
                end
              end
            end else begin
              slot_dr <= slot_dr + 2'd1;
            end
          end else begin
            slot_kind <= slot_kind + 2'd1;
          end
        end
        TAIL: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == 3'd3) begin
            state <= CLEAR;
            clear_count <= '0;
            publish <= 1'b1;
          end
        end
        default: begin
          state <= CLEAR;
          clear_count <= '0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gains_done <= 1'b0;
    end else if (state == DRAIN) begin
      gains_done <= 1'b0;
    end else if (all_written) begin
      gains_done <= 1'b1;
    end
  end

  // gather slot, three rows of three reads: the cell and its left and right neighbours
  logic       slot_active;
  logic       slot_read;
  logic       slot_high;
  logic [1:0] slot_shift;
  logic [3:0] slot_row;
  logic [3:0] slot_word;
  logic [3:0] out_row;
  logic [3:0] out_word;

  assign out_row = out_index[7:4];
  assign out_word = out_index[3:0];
  assign slot_active = state == GATHER;

  // A neighbour in the other half of the output word is read from that word,
  // else from the word beside it.
  always_comb begin
    slot_row = out_row + {2'd0, slot_dr} - 4'd1;
    slot_high = slot_kind == KIND_CENTRE ? out_half : !out_half;
    slot_word = out_word;
    if (slot_kind == KIND_LEFT && !out_half) begin
      slot_word = out_word - 4'd1;
    end
    if (slot_kind == KIND_RIGHT && out_half) begin
      slot_word = out_word + 4'd1;
    end
    slot_shift = 2'(slot_dr == 2'd1) + 2'(slot_kind == KIND_CENTRE);
    slot_read = slot_active
             && !(out_row == 4'd0 && slot_dr == 2'd0)
             && !(out_row == 4'd15 && slot_dr == 2'd2)
             && !(out_word == 4'd0 && slot_kind == KIND_LEFT && !out_half)
             && !(out_word == 4'd15 && slot_kind == KIND_RIGHT && out_half);
  end

  // macro port, shared by the eight banks
  logic       ram_ce;
  logic       ram_we;
  logic [7:0] ram_addr;
  logic       write_flush;
  logic       clear_write;

  assign clear_write = state == CLEAR && clear_count != 9'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= flush_valid || write_flush || slot_read || clear_write;
      ram_we <= !flush_valid && (write_flush || (!slot_read && clear_write));
    end
  end

  // A flush write reuses the address of its read, which nothing else moves.
  always_ff @(posedge clk) begin
    if (flush_valid) begin
      ram_addr <= {flush_row, flush_column[4:1]};
    end else if (slot_read) begin
      ram_addr <= {slot_row, slot_word};
    end else if (clear_write) begin
      ram_addr <= clear_count[7:0] - 8'd1;
    end
  end

  // Flushes come at least four cycles apart and a
  // read-modify-write spans three, so a flush never finds its word in flight.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(flush_valid && write_flush));
    end
  end

  // operation in flight, read cycle
  logic       op0_read;
  logic       op0_flush;
  logic       op0_gather;
  logic       op0_high;
  logic [1:0] op0_shift;
  logic       op0_first;
  logic       op0_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      op0_read <= 1'b0;
      op0_flush <= 1'b0;
      op0_gather <= 1'b0;
    end else begin
      op0_read <= flush_valid || slot_read;
      op0_flush <= flush_valid;
      op0_gather <= slot_active;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_valid || slot_active) begin
      op0_high <= flush_valid ? flush_column[0] : slot_high;
      op0_shift <= flush_valid ? 2'd0 : slot_shift;
      op0_first <= slot_dr == 2'd0 && slot_kind == KIND_CENTRE;
      op0_last <= slot_dr == 2'd2 && slot_kind == KIND_RIGHT;
    end
  end

  // operation in flight, capture cycle
  logic       op1_read;
  logic       op1_flush;
  logic       op1_gather;
  logic       op1_high;
  logic [1:0] op1_shift;
  logic       op1_first;
  logic       op1_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      op1_read <= 1'b0;
      op1_flush <= 1'b0;
      op1_gather <= 1'b0;
    end else begin
      op1_read <= op0_read;
      op1_flush <= op0_flush;
      op1_gather <= op0_gather;
    end
  end

  always_ff @(posedge clk) begin
    if (op0_flush || op0_gather) begin
      op1_high <= op0_high;
      op1_shift <= op0_shift;
      op1_first <= op0_first;
      op1_last <= op0_last;
    end
  end

  // adder controls for the banks, which register them with the capture
  logic       zero_request;
  logic       control_load;
  logic       next_keep;
  logic [5:0] next_select;
  logic       next_high;
  logic [1:0] accumulate;
  logic       gather_last;
  logic       chain_load;

  assign zero_request = state == CLEAR && clear_count == 9'd0;
  assign control_load = op1_flush || op1_gather || zero_request;
  assign next_keep = op1_gather && !op1_first;
  assign next_high = op1_flush && op1_high;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int s = 0; s < 3; s++) begin
        next_select[3*h+s] = op1_read && op1_high == 1'(h) && op1_shift == 2'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulate <= '0;
      write_flush <= 1'b0;
      gather_last <= 1'b0;
      chain_load <= 1'b0;
    end else begin
      accumulate[0] <= control_load;
      accumulate[1] <= op1_flush || zero_request;
      write_flush <= op1_flush;
      gather_last <= op1_gather && op1_last;
      chain_load <= gather_last;
    end
  end

  // banks, one per luma bin
  logic [32:0] cell_sum [LUMA_BINS][2];
  logic [20:0] cell_count [LUMA_BINS][2];

  // Coarse clock gate of each bank's registers: they load only with a
  // capture, an adder control or a write data enable. The macro behind its
  // own gate stays on the free clock.
  logic bank_enable;

  assign bank_enable = op1_read | control_load | accumulate[0] | accumulate[1];

  for (genvar z = 0; z < LUMA_BINS; z++) begin : g_bank
    logic bank_clk;

    ltm_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (bank_enable),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    ltm_grid_bank u_bank (
      .clk          (clk),
      .bank_clk     (bank_clk),
      .scan_en      (scan_en),
      .ram_ce       (ram_ce),
      .ram_we       (ram_we),
      .ram_addr     (ram_addr),
      .capture      (op1_read),
      .control_load (control_load),
      .next_keep    (next_keep),
      .next_flush   (op1_flush),
      .next_select  (next_select),
      .next_high    (next_high),
      .accumulate   (accumulate),
      .flush_sum    (flush_sum[z]),
      .flush_count  (flush_count[z]),
      .cell_sum     (cell_sum[z]),
      .cell_count   (cell_count[z])
    );
  end

  // Coarse clock gate of the grid processor: the feed chain, the luma blur,
  // the divider and the tone curve. They work only between the end of the
  // gather and the publication of the gains, which waits for the last gain
  // to be written, so outside reset their clock runs only while the sequence
  // is neither idle nor in a frame.
  logic proc_clk;

  ltm_clock_gate u_proc_gate (
    .clk         (clk),
    .enable      (rst | ((state != IDLE) & (state != FRAME))),
    .test_enable (scan_en),
    .gated_clk   (proc_clk)
  );

  // feed chain of one cell, bins in order; zeros shift in behind bin 7
  logic        feeding;
  logic [2:0]  feed_index;
  logic [32:0] chain_sum [LUMA_BINS];
  logic [20:0] chain_count [LUMA_BINS];

  always_ff @(posedge proc_clk) begin
    if (rst) begin
      feeding <= 1'b0;
      feed_index <= '0;
    end else if (chain_load) begin
      feeding <= 1'b1;
      feed_index <= '0;
    end else if (feeding) begin
      feed_index <= feed_index + 3'd1;
      if (feed_index == 3'd7) begin
        feeding <= 1'b0;
      end
    end
  end

  always_ff @(posedge proc_clk) begin
    if (chain_load) begin
      for (int z = 0; z < LUMA_BINS; z++) begin
        chain_sum[z] <= cell_sum[z][0];
        chain_count[z] <= cell_count[z][0];
      end
    end else if (feeding) begin
      for (int z = 0; z < LUMA_BINS - 1; z++) begin
        chain_sum[z] <= chain_sum[z+1];
        chain_count[z] <= chain_count[z+1];
      end
      chain_sum[LUMA_BINS-1] <= '0;
      chain_count[LUMA_BINS-1] <= '0;
    end
  end

  // luma blur, outer neighbours first, then twice the head
  logic [32:0] previous_sum;
  logic [20:0] previous_count;
  logic        outer_valid;
  logic [2:0]  outer_bin;
  logic [32:0] outer_sum;
  logic [20:0] outer_count;
  logic [31:0] centre_sum;
  logic [19:0] centre_count;
  logic        blur_valid;
  logic [2:0]  blur_bin;
  logic [32:0] blur_sum;
  logic [20:0] blur_count;

  always_ff @(posedge proc_clk) begin
    if (chain_load) begin
      previous_sum <= '0;
      previous_count <= '0;
    end else if (feeding) begin
      previous_sum <= chain_sum[0];
      previous_count <= chain_count[0];
    end
  end

  always_ff @(posedge proc_clk) begin
    if (rst) begin
      outer_valid <= 1'b0;
      blur_valid <= 1'b0;
    end else begin
      outer_valid <= feeding;
      blur_valid <= outer_valid;
    end
  end

  always_ff @(posedge proc_clk) begin
    if (feeding) begin
      outer_bin <= feed_index;
      outer_sum <= previous_sum + chain_sum[1];
      outer_count <= previous_count + chain_count[1];
      centre_sum <= chain_sum[0][31:0];
      centre_count <= chain_count[0][19:0];
    end
  end

  always_ff @(posedge proc_clk) begin
    if (outer_valid) begin
      blur_bin <= outer_bin;
      blur_sum <= outer_sum + {centre_sum, 1'b0};
      blur_count <= outer_count + {centre_count, 1'b0};
    end
  end

  // normalization and tone curve
  logic        value_valid;
  logic [11:0] value;
  logic        gain_valid;
  logic [15:0] gain;

  ltm_grid_divider u_divider (
    .clk       (proc_clk),
    .rst       (rst),
    .in_valid  (blur_valid),
    .in_bin    (blur_bin),
    .in_sum    (blur_sum),
    .in_count  (blur_count),
    .out_valid (value_valid),
    .out_value (value)
  );

  ltm_grid_tone u_tone (
    .clk       (proc_clk),
    .rst       (rst),
    .tone      (tone),
    .in_valid  (value_valid),
    .in_value  (value),
    .out_valid (gain_valid),
    .out_gain  (gain)
  );

  // gain store
  ltm_grid_gains u_gains (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst          (rst),
    .in_valid     (gain_valid),
    .in_gain      (gain),
    .all_written  (all_written),
    .gain_rd_en   (gain_rd_en),
    .gain_rd_row  (gain_rd_row),
    .gain_rd_col  (gain_rd_col),
    .gain_rd_data (gain_rd_data)
  );

endmodule
