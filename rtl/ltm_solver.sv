// Seam solver: histogram read-out, bin statistics, fits and the back table
// Each seam tile and channel is a group of 16 bins in one macro, read in four
// batches of four into four divider lanes, then weighted and summed. The group's
// sums go to the fit engine while the next group is read, and when the six fits of
// a tile row are in, the row's 16 table words are blended and written.
module ltm_solver (
  input  logic               clk,
  input  logic               rst,
  input  logic [15:0]        ridge,
  input  logic [15:0]        weight_cap,
  input  logic               start,
  output logic               busy,
  output logic               done,

  // histogram access
  output logic               access_en,
  output logic               access_write,
  output logic [2:0]         access_macro,
  output logic [7:0]         access_addr,
  input  logic [5:0][63:0]   capture,
  output logic               release_port,

  // back table write port
  output logic               table_we,
  output logic [7:0]         table_addr,
  output logic [127:0]       table_wdata
);

  import ltm_pkg::*;

  localparam int LANES = 4;
  localparam int BATCH_CYCLES = 21;

  typedef enum logic [1:0] {
    IDLE,
    BATCH,
    WAIT,
    FINISH
  } seq_state_t;

  seq_state_t state;
  logic [4:0] tau;
  logic [3:0] row;
  logic [2:0] group;
  logic [1:0] batch;
  logic       last_group;
  logic       group_end;

  // lanes
  logic [63:0]       bin_word;
  logic [35:0]       scaled_a;
  logic [35:0]       scaled_b;
  logic [15:0]       prep_weight;
  logic [17:0]       prep_count;
  logic [1:0]        prep_over;
  logic [1:0][17:0]  prep_rem;
  logic [1:0][16:0]  prep_low;
  logic [LANES-1:0]  lane_load;
  logic [LANES-1:0]  lane_done;
  logic [15:0]       lane_weight [LANES];
  logic [15:0]       lane_mean_a [LANES];
  logic [15:0]       lane_mean_b [LANES];

  // products
  logic                  stage0_valid;
  logic [15:0]           stage0_w;
  logic [15:0]           stage0_a;
  logic [15:0]           stage0_b;
  logic [6:1]            stage_valid;
  logic [3:1][15:0]      stage_w;
  logic [3:1][15:0]      stage_a;
  logic [3:1][15:0]      stage_b;
  logic [3:0][19:0]      stage1_wa;
  logic [3:0][19:0]      stage1_wb;
  logic [1:0][23:0]      stage2_wa;
  logic [1:0][23:0]      stage2_wb;
  logic [31:0]           stage3_wa;
  logic [31:0]           stage3_wb;
  logic [6:4][15:0]      late_w;
  logic [6:4][31:0]      late_wa;
  logic [6:4][31:0]      late_wb;
  logic [3:0][35:0]      stage4_aa;
  logic [3:0][35:0]      stage4_ab;
  logic [1:0][39:0]      stage5_aa;
  logic [1:0][39:0]      stage5_ab;
  logic [47:0]           stage6_aa;
  logic [47:0]           stage6_ab;

  // group sums
  logic [19:0] sum_w;
  logic [35:0] sum_a;
  logic [35:0] sum_b;
  logic [52:0] sum_aa;
  logic [52:0] sum_ab;
  logic [52:0] lambda;
  logic [3:0]  bins_summed;
  logic [4:0]  sum_first;
  logic        group_ready;
  logic        fit_start;
  logic        fit_busy;
  logic        fit_done;
  logic [13:0] fit_gain;
  logic signed [15:0] fit_offset;
  logic [3:0]  fit_row;
  logic [2:0]  fit_group;
  logic [3:0]  hand_row;
  logic [2:0]  hand_group;

  // row of fit results, [seam][channel]
  logic [1:0][2:0][13:0]        row_gain;
  logic [1:0][2:0][15:0]        row_offset;

  // writer
  logic        write_active;
  logic [3:0]  write_row;
  logic [3:0]  write_index;
  logic        write_last_row;
  logic        pick_valid;
  logic [7:0]  pick_addr;
  logic        pick_lens;
  logic [2:0]  pick_k;
  logic        pick_final;
  logic [2:0][13:0] pick_gain;
  logic [2:0][15:0] pick_offset;
  logic        blend_valid;
  logic [7:0]  blend_addr;
  logic [2:0][2:0] blend_k_gain;
  logic [2:0][2:0] blend_k_offset;
  logic [2:0][12:0] blend_gain;
  logic [2:0][15:0] blend_offset;
  logic        blend_final;
  logic        scale_valid;
  logic [7:0]  scale_addr;
  logic        scale_final;
  logic [2:0][18:0] scale_gain;
  logic [2:0][18:0] scale_offset;

  // sequencer
  // A new group starts only once the group before the current one has gone to the
  // fit engine, so the group sums are free when its first bin arrives.
  assign last_group = (group == 3'd5) & (row == 4'd15);
  assign group_end = (tau == 5'(BATCH_CYCLES - 1)) & (batch == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      busy <= 1'b0;
      tau <= 5'd0;
      row <= 4'd0;
      group <= 3'd0;
      batch <= 2'd0;
      release_port <= 1'b0;
    end else begin
      release_port <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            busy <= 1'b1;
            state <= BATCH;
            tau <= 5'd0;
            row <= 4'd0;
            group <= 3'd0;
            batch <= 2'd0;
          end
        end
        BATCH, WAIT: begin
          if (state == BATCH) begin
            tau <= tau + 5'd1;
            if (tau == 5'(BATCH_CYCLES - 1)) begin
              tau <= 5'd0;
              batch <= batch + 2'd1;
            end
          end
          if ((state == WAIT) | group_end) begin
            if (last_group) begin
              state <= FINISH;
              release_port <= 1'b1;
            end else if (group_ready) begin
              state <= WAIT;
            end else begin
              state <= BATCH;
              if (group == 3'd5) begin
                group <= 3'd0;
                row <= row + 4'd1;
              end else begin
                group <= group + 3'd1;
              end
            end
          end
        end
        default: begin
          if (done) begin
            state <= IDLE;
            busy <= 1'b0;
          end
        end
      endcase
    end
  end

  // reads in the first four cycles of a batch, clears in the next four
  always_comb begin
    access_en = (state == BATCH) & (tau < 5'd8);
    access_write = tau[2];
    access_macro = group;
    access_addr = {row, batch, tau[1:0]};
  end

  // bin words reach the lanes five cycles after their read
  always_ff @(posedge clk) begin
    if ((state == BATCH) & (tau >= 5'd3) & (tau < 5'd7)) begin
      bin_word <= (group < 3'd6) ? capture[group] : capture[0];
    end
  end

  // scale the sums by their exponent and split them for the dividers
  assign scaled_a = {15'd0, bin_word[42:22]} << bin_word[21:18];
  assign scaled_b = {15'd0, bin_word[63:43]} << bin_word[21:18];

  always_ff @(posedge clk) begin
    if ((state == BATCH) & (tau >= 5'd4) & (tau < 5'd8)) begin
      prep_count <= bin_word[17:0];
      prep_weight <= (bin_word[17:0] > {2'd0, weight_cap}) ? weight_cap : bin_word[15:0];
      prep_over[0] <= (scaled_a[35:12] >= {6'd0, bin_word[17:0]});
      prep_over[1] <= (scaled_b[35:12] >= {6'd0, bin_word[17:0]});
      prep_rem[0] <= scaled_a[29:12];
      prep_rem[1] <= scaled_b[29:12];
      prep_low[0] <= {scaled_a[11:0], 5'd0};
      prep_low[1] <= {scaled_b[11:0], 5'd0};
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    assign lane_load[i] = (state == BATCH) & (tau == 5'(i + 5));

    ltm_solver_lane u_lane (
      .clk         (clk),
      .rst         (rst),
      .load        (lane_load[i]),
      .load_weight (prep_weight),
      .load_count  (prep_count),
      .load_over   (prep_over),
      .load_rem    (prep_rem),
      .load_low    (prep_low),
      .done        (lane_done[i]),
      .weight     (lane_weight[i]),
      .mean_a     (lane_mean_a[i]),
      .mean_b     (lane_mean_b[i])
    );
  end

  // lanes finish one a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      stage0_valid <= 1'b0;
      stage_valid <= '0;
    end else begin
      stage0_valid <= |lane_done;
      stage_valid <= {stage_valid[5:1], stage0_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (|lane_done) begin
      stage0_w <= '0;
      stage0_a <= '0;
      stage0_b <= '0;
      for (int i = 0; i < LANES; i++) begin
        if (lane_done[i]) begin
          stage0_w <= lane_weight[i];
          stage0_a <= lane_mean_a[i];
          stage0_b <= lane_mean_b[i];
        end
      end
    end
  end

  // w a and w b, by 4-bit digits of the means, then two rounds of sums
  always_ff @(posedge clk) begin
    if (stage0_valid) begin
      stage_w[1] <= stage0_w;
      stage_a[1] <= stage0_a;
      stage_b[1] <= stage0_b;
      for (int j = 0; j < 4; j++) begin
        stage1_wa[j] <= stage0_w * stage0_a[4*j +: 4];
        stage1_wb[j] <= stage0_w * stage0_b[4*j +: 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      stage_w[2] <= stage_w[1];
      stage_a[2] <= stage_a[1];
      stage_b[2] <= stage_b[1];
      for (int j = 0; j < 2; j++) begin
        stage2_wa[j] <= {4'd0, stage1_wa[2*j]} + {stage1_wa[2*j+1], 4'd0};
        stage2_wb[j] <= {4'd0, stage1_wb[2*j]} + {stage1_wb[2*j+1], 4'd0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      stage_w[3] <= stage_w[2];
      stage_a[3] <= stage_a[2];
      stage_b[3] <= stage_b[2];
      stage3_wa <= {8'd0, stage2_wa[0]} + {stage2_wa[1], 8'd0};
      stage3_wb <= {8'd0, stage2_wb[0]} + {stage2_wb[1], 8'd0};
    end
  end

  // w a a and w a b, the same way
  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      late_w[4] <= stage_w[3];
      late_wa[4] <= stage3_wa;
      late_wb[4] <= stage3_wb;
      for (int j = 0; j < 4; j++) begin
        stage4_aa[j] <= stage3_wa * stage_a[3][4*j +: 4];
        stage4_ab[j] <= stage3_wa * stage_b[3][4*j +: 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      late_w[5] <= late_w[4];
      late_wa[5] <= late_wa[4];
      late_wb[5] <= late_wb[4];
      for (int j = 0; j < 2; j++) begin
        stage5_aa[j] <= {4'd0, stage4_aa[2*j]} + {stage4_aa[2*j+1], 4'd0};
        stage5_ab[j] <= {4'd0, stage4_ab[2*j]} + {stage4_ab[2*j+1], 4'd0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      late_w[6] <= late_w[5];
      late_wa[6] <= late_wa[5];
      late_wb[6] <= late_wb[5];
      stage6_aa <= {8'd0, stage5_aa[0]} + {stage5_aa[1], 8'd0};
      stage6_ab <= {8'd0, stage5_ab[0]} + {stage5_ab[1], 8'd0};
    end
  end

  // group sums, handed to the fit engine when all 16 bins are in, with one
  // first-bin flag for each sum to keep the fan-out low
  always_ff @(posedge clk) begin
    if (rst) begin
      bins_summed <= 4'd0;
      sum_first <= '1;
      group_ready <= 1'b0;
    end else begin
      if (stage_valid[6]) begin
        assert (!(group_ready & (bins_summed == 4'd0)));
        bins_summed <= bins_summed + 4'd1;
        sum_first <= {5{bins_summed == 4'd15}};
        if (bins_summed == 4'd15) begin
          group_ready <= 1'b1;
        end
      end
      if (fit_start) begin
        group_ready <= 1'b0;
      end
    end
  end

  // The first bin of a group restarts the sums, so no clear waits for the hand-over,
  // and the ridge term enters S_aa and S_ab there.
  assign lambda = {17'd0, ridge, 20'd0};

  always_ff @(posedge clk) begin
    if (stage_valid[6]) begin
      sum_w <= (sum_first[0] ? 20'd0 : sum_w) + {4'd0, late_w[6]};
      sum_a <= (sum_first[1] ? 36'd0 : sum_a) + {4'd0, late_wa[6]};
      sum_b <= (sum_first[2] ? 36'd0 : sum_b) + {4'd0, late_wb[6]};
      sum_aa <= (sum_first[3] ? lambda : sum_aa) + {5'd0, stage6_aa};
      sum_ab <= (sum_first[4] ? lambda : sum_ab) + {5'd0, stage6_ab};
    end
  end

  // The writer reads the row results while it runs, so no fit may start meanwhile:
  // an empty tile's fit takes only two cycles and would overwrite them.
  assign fit_start = group_ready & ~fit_busy & ~fit_done & ~write_active;

  always_ff @(posedge clk) begin
    if (start) begin
      hand_row <= 4'd0;
      hand_group <= 3'd0;
    end else if (fit_start) begin
      fit_row <= hand_row;
      fit_group <= hand_group;
      if (hand_group == 3'd5) begin
        hand_group <= 3'd0;
        hand_row <= hand_row + 4'd1;
      end else begin
        hand_group <= hand_group + 3'd1;
      end
    end
  end

  ltm_solver_fit u_fit (
    .clk    (clk),
    .rst    (rst),
    .start  (fit_start),
    .sum_w  (sum_w),
    .sum_a  (sum_a),
    .sum_b  (sum_b),
    .sum_aa (sum_aa),
    .sum_ab (sum_ab),
    .busy   (fit_busy),
    .done   (fit_done),
    .gain   (fit_gain),
    .offset (fit_offset)
  );

  // fit results by seam and channel (group = 2 x channel + seam)
  always_ff @(posedge clk) begin
    if (fit_done) begin
      row_gain[fit_group[0]][fit_group[2:1]] <= fit_gain;
      row_offset[fit_group[0]][fit_group[2:1]] <= fit_offset;
    end
  end

  // writer, started by the last fit of a row
  always_ff @(posedge clk) begin
    if (rst) begin
      write_active <= 1'b0;
      write_index <= 4'd0;
    end else begin
      if (fit_done & (fit_group == 3'd5)) begin
        write_active <= 1'b1;
        write_index <= 4'd0;
      end else if (write_active) begin
        write_index <= write_index + 4'd1;
        if (write_index == 4'd15) begin
          write_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fit_done & (fit_group == 3'd5)) begin
      write_row <= fit_row;
      write_last_row <= (fit_row == 4'd15);
    end
  end

  // split between the lenses, then blend toward unity
  function automatic logic signed [15:0] half_rne(logic signed [15:0] value);
    return (value >>> 1) + $signed({15'd0, value[0] & value[1]});
  endfunction

  function automatic logic signed [18:0] quarter_rne(logic signed [18:0] value);
    return (value >>> 2) + $signed({18'd0, value[1] & (value[0] | value[2])});
  endfunction

  logic       split_lens;
  logic [2:0] split_column;
  logic       split_seam;

  assign split_lens = write_index[3];
  assign split_column = write_index[2:0];
  assign split_seam = split_lens ^ split_column[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      blend_valid <= 1'b0;
    end else begin
      pick_valid <= write_active;
      blend_valid <= pick_valid;
    end
  end

  // seam results of the word, weight k of its column
  always_ff @(posedge clk) begin
    if (write_active) begin
      pick_addr <= {split_lens, write_row, split_column};
      pick_lens <= split_lens;
      pick_k <= split_column[2] ? {1'b0, split_column[1:0]} + 3'd1 : 3'd4 - {1'b0, split_column[1:0]};
      pick_final <= write_last_row & (write_index == 4'd15);
      for (int ch = 0; ch < 3; ch++) begin
        pick_gain[ch] <= row_gain[split_seam][ch];
        pick_offset[ch] <= row_offset[split_seam][ch];
      end
    end
  end

  // one copy of k for each product, to keep the fan-out low
  always_ff @(posedge clk) begin
    if (pick_valid) begin
      blend_addr <= pick_addr;
      blend_final <= pick_final;
      for (int ch = 0; ch < 3; ch++) begin
        logic signed [15:0] lens_gain;
        logic signed [15:0] lens_offset;
        if (pick_lens) begin
          lens_gain = half_rne(16'sd12288 - $signed({2'd0, pick_gain[ch]}));
          lens_offset = -half_rne(pick_offset[ch]);
        end else begin
          lens_gain = half_rne(16'sd4096 + $signed({2'd0, pick_gain[ch]}));
          lens_offset = half_rne(pick_offset[ch]);
        end
        blend_gain[ch] <= 13'(lens_gain - 16'sd4096);
        blend_offset[ch] <= lens_offset;
        blend_k_gain[ch] <= pick_k;
        blend_k_offset[ch] <= pick_k;
      end
    end
  end

  // weighted by k, then rounded by a quarter
  always_ff @(posedge clk) begin
    if (rst) begin
      scale_valid <= 1'b0;
      table_we <= 1'b0;
      done <= 1'b0;
    end else begin
      scale_valid <= blend_valid;
      table_we <= scale_valid;
      done <= scale_valid & scale_final;
    end
  end

  always_ff @(posedge clk) begin
    if (blend_valid) begin
      scale_addr <= blend_addr;
      scale_final <= blend_final;
      for (int ch = 0; ch < 3; ch++) begin
        scale_gain[ch] <= $signed({1'b0, blend_k_gain[ch]}) * $signed(blend_gain[ch]);
        scale_offset[ch] <= $signed({1'b0, blend_k_offset[ch]}) * $signed(blend_offset[ch]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scale_valid) begin
      table_addr <= scale_addr;
      table_wdata <= '0;
      for (int ch = 0; ch < 3; ch++) begin
        table_wdata[32*ch +: 16] <= 16'(quarter_rne(scale_gain[ch]) + 19'sd4096);
        table_wdata[32*ch+16 +: 16] <= 16'(quarter_rne(scale_offset[ch]));
      end
    end
  end

endmodule
