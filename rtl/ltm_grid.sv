// Bilateral grid: splat of the frame into eight grid macros, then blur,
// normalization and tone curve into the gains of the next frame.
// During a frame every cell crossing flushes the lanes' sums with one
// read-modify-write per macro. At the frame end the processor gathers each grid
// word's [1 2 1] neighbourhood in x and y from twelve reads, blurs in luma while
// it feeds the sixteen cells one by one to the divider and the tone curve, and
// then clears the grid. Gains are written to their own two macros.
module ltm_grid #(
  parameter int LANES = 2
) (
  input  logic                  clk,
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
    FINISH
  } state_t;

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
  logic [3:0] phase;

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
      phase <= '0;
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
              phase <= '0;
            end
          end
        end
        GATHER: begin
          phase <= phase + 4'd1;
          if (phase == 4'd15) begin
            out_index <= out_index + 8'd1;
            if (out_index == 8'd255) begin
              state <= CLEAR;
              clear_count <= '0;
              publish <= 1'b1;
            end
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

  // gather slot, three rows of four reads: the output word twice, its left and right words
  logic       slot_active;
  logic       slot_read;
  logic [1:0] slot_dr;
  logic [1:0] slot_kind;
  logic [3:0] slot_row;
  logic [3:0] slot_word;
  logic [3:0] out_row;
  logic [3:0] out_word;

  localparam logic [1:0] KIND_DOUBLE = 2'd0;
  localparam logic [1:0] KIND_CROSS = 2'd1;
  localparam logic [1:0] KIND_LEFT = 2'd2;
  localparam logic [1:0] KIND_RIGHT = 2'd3;

  assign out_row = out_index[7:4];
  assign out_word = out_index[3:0];
  assign slot_active = state == GATHER && phase <= 4'd11;

  always_comb begin
    slot_dr = phase[3:2];
    slot_kind = phase[1:0];
    slot_row = out_row + {2'd0, slot_dr} - 4'd1;
    case (slot_kind)
      KIND_LEFT: slot_word = out_word - 4'd1;
      KIND_RIGHT: slot_word = out_word + 4'd1;
      KIND_DOUBLE, KIND_CROSS: slot_word = out_word;
    endcase
    slot_read = slot_active
             && !(out_row == 4'd0 && slot_dr == 2'd0)
             && !(out_row == 4'd15 && slot_dr == 2'd2)
             && !(out_word == 4'd0 && slot_kind == KIND_LEFT)
             && !(out_word == 4'd15 && slot_kind == KIND_RIGHT);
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
  logic       op0_half;
  logic       op0_first;
  logic       op0_last;
  logic [1:0] op0_kind;
  logic       op0_double;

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
      op0_half <= flush_column[0];
      op0_first <= phase == 4'd0;
      op0_last <= phase == 4'd11;
      op0_kind <= slot_kind;
      op0_double <= slot_dr == 2'd1;
    end
  end

  // operation in flight, capture cycle
  logic       op1_read;
  logic       op1_flush;
  logic       op1_gather;
  logic       op1_half;
  logic       op1_first;
  logic       op1_last;
  logic [1:0] op1_kind;
  logic       op1_double;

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
      op1_half <= op0_half;
      op1_first <= op0_first;
      op1_last <= op0_last;
      op1_kind <= op0_kind;
      op1_double <= op0_double;
    end
  end

  // operation in flight, accumulate cycle
  logic       accumulate;
  logic       keep;
  logic [1:0] flush_add;
  logic [1:0] term_enable;
  logic [1:0] term_high;
  logic [1:0] term_shift [2];
  logic       zero_request;
  logic       gather_last;
  logic       chain_load;
  logic [1:0] weight_shift;

  assign zero_request = state == CLEAR && clear_count == 9'd0;
  assign weight_shift = {1'b0, op1_double};

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulate <= 1'b0;
      write_flush <= 1'b0;
      gather_last <= 1'b0;
      chain_load <= 1'b0;
    end else begin
      accumulate <= op1_flush || op1_gather || zero_request;
      write_flush <= op1_flush;
      gather_last <= op1_gather && op1_last;
      chain_load <= gather_last;
    end
  end

  always_ff @(posedge clk) begin
    if (op1_flush || op1_gather || zero_request) begin
      keep <= op1_gather && !op1_first;
      flush_add[0] <= op1_flush && !op1_half;
      flush_add[1] <= op1_flush && op1_half;
      term_enable[0] <= op1_flush || (op1_read && op1_kind != KIND_RIGHT);
      term_enable[1] <= op1_flush || (op1_read && op1_kind != KIND_LEFT);
      term_high[0] <= !op1_flush && op1_kind != KIND_DOUBLE;
      term_high[1] <= op1_flush || op1_kind == KIND_DOUBLE;
      term_shift[0] <= op1_flush ? 2'd0 : weight_shift + 2'(op1_kind == KIND_DOUBLE);
      term_shift[1] <= op1_flush ? 2'd0 : weight_shift + 2'(op1_kind == KIND_DOUBLE);
    end
  end

  // banks, one per luma bin
  logic [32:0] cell_sum [LUMA_BINS][2];
  logic [20:0] cell_count [LUMA_BINS][2];

  for (genvar z = 0; z < LUMA_BINS; z++) begin : g_bank
    ltm_grid_bank u_bank (
      .clk         (clk),
      .ram_ce      (ram_ce),
      .ram_we      (ram_we),
      .ram_addr    (ram_addr),
      .capture     (op1_read),
      .accumulate  (accumulate),
      .keep        (keep),
      .flush_add   (flush_add),
      .term_enable (term_enable),
      .term_high   (term_high),
      .term_shift  (term_shift),
      .flush_sum   (flush_sum[z]),
      .flush_count (flush_count[z]),
      .cell_sum    (cell_sum[z]),
      .cell_count  (cell_count[z])
    );
  end

  // feed chain, cell h x 8 + z, so the luma neighbours are adjacent
  logic        feeding;
  logic [3:0]  feed_index;
  logic [32:0] chain_sum [16];
  logic [20:0] chain_count [16];

  always_ff @(posedge clk) begin
    if (rst) begin
      feeding <= 1'b0;
      feed_index <= '0;
    end else if (chain_load) begin
      feeding <= 1'b1;
      feed_index <= '0;
    end else if (feeding) begin
      feed_index <= feed_index + 4'd1;
      if (feed_index == 4'd15) begin
        feeding <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chain_load) begin
      for (int h = 0; h < 2; h++) begin
        for (int z = 0; z < LUMA_BINS; z++) begin
          chain_sum[8*h+z] <= cell_sum[z][h];
          chain_count[8*h+z] <= cell_count[z][h];
        end
      end
    end else if (feeding) begin
      for (int i = 0; i < 15; i++) begin
        chain_sum[i] <= chain_sum[i+1];
        chain_count[i] <= chain_count[i+1];
      end
    end
  end

  // luma blur at the head of the chain
  logic [32:0] previous_sum;
  logic [20:0] previous_count;
  logic [32:0] below_sum;
  logic [20:0] below_count;
  logic [32:0] above_sum;
  logic [20:0] above_count;
  logic        blur_valid;
  logic [2:0]  blur_bin;
  logic [32:0] blur_sum;
  logic [20:0] blur_count;

  assign below_sum = feed_index[2:0] == 3'd0 ? 33'd0 : previous_sum;
  assign below_count = feed_index[2:0] == 3'd0 ? 21'd0 : previous_count;
  assign above_sum = feed_index[2:0] == 3'd7 ? 33'd0 : chain_sum[1];
  assign above_count = feed_index[2:0] == 3'd7 ? 21'd0 : chain_count[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      blur_valid <= 1'b0;
    end else begin
      blur_valid <= feeding;
    end
  end

  always_ff @(posedge clk) begin
    if (feeding) begin
      previous_sum <= chain_sum[0];
      previous_count <= chain_count[0];
      blur_bin <= feed_index[2:0];
      blur_sum <= below_sum + {chain_sum[0][31:0], 1'b0} + above_sum;
      blur_count <= below_count + {chain_count[0][19:0], 1'b0} + above_count;
    end
  end

  // normalization and tone curve
  logic        value_valid;
  logic [11:0] value;
  logic        gain_valid;
  logic [15:0] gain;

  ltm_grid_divider u_divider (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (blur_valid),
    .in_bin    (blur_bin),
    .in_sum    (blur_sum),
    .in_count  (blur_count),
    .out_valid (value_valid),
    .out_value (value)
  );

  ltm_grid_tone u_tone (
    .clk       (clk),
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
