// Overlap histogram: six bin macros, the pair update pipeline and the frame state
// A pair is read in an even cycle, updated in two stages from the captured word and
// written back in the odd cycle five cycles after the read. The two pairs ahead of
// it may still be writing its bin, so its update takes the newest of their words
// instead. The solver reads and clears the macros through the same port registers
// once the frame is closed.
module ltm_hist (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             rst,
  input  logic             rst_early,

  // overlap pairs
  input  logic [76:0]      ovl_in_tdata,
  input  logic             ovl_in_tvalid,
  output logic             ovl_in_tready,
  input  logic             ovl_in_tlast,
  input  logic             pix_frame_end,
  output logic             status_missing_ovl_last,

  // frame hand-over to the solver
  output logic             frame_closed,
  output logic             closed,
  input  logic             release_port,

  // solver access, one macro per cycle
  input  logic             access_en,
  input  logic             access_write,
  input  logic [2:0]       access_macro,
  input  logic [7:0]       access_addr,
  output logic [5:0][63:0] capture
);

  import ltm_pkg::*;

  typedef enum logic [1:0] {
    CLEAR,
    OPEN,
    CLOSED
  } frame_state_t;

  frame_state_t state;
  logic [7:0]   clear_addr;
  logic         phase;
  logic         accept;
  logic         close_last;
  logic         close_forced;
  logic         frame_open;
  logic         end_seen;
  logic         drained;

  // input register
  logic         input_valid;
  logic [76:0]  input_pair;

  // read, update and write stages
  logic         read_valid;
  logic [76:0]  read_pair;
  logic [2:0]   read_hit_newer;
  logic [2:0]   read_hit_older;
  logic         read_after_gap;
  logic         update_valid;
  logic [76:0]  update_pair;
  logic [2:0]   select_newer;
  logic [2:0]   select_older;
  logic [2:0]   select_high;
  logic [2:0]   select_low;
  logic         write_valid;
  logic [16:0]  write_bins;

  // macro ports
  logic [5:0]       macro_ce;
  logic [5:0]       macro_we;
  logic [2:0][7:0]  macro_addr;
  logic [2:0][63:0] macro_wdata;
  logic [2:0][63:0] older_wdata;
  logic [5:0][63:0] macro_rdata;
  logic [5:0]       capture_en;

  logic [5:0]       next_ce;
  logic [5:0]       next_we;
  logic [2:0][7:0]  next_addr;
  logic [2:0]       load_addr;
  logic [2:0][63:0] next_wdata;
  logic [2:0]       load_wdata;
  logic             load_result;
  logic [2:0][63:0] update_word;
  logic [2:0][63:0] updated_word;

  assign accept = ovl_in_tvalid & ovl_in_tready;

  // even cycles read, odd cycles write
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // frame state
  assign close_last = accept & ovl_in_tlast;
  assign close_forced = (state == OPEN) & pix_frame_end & frame_open & end_seen & ~close_last;
  assign drained = ~input_valid & ~read_valid & ~update_valid & ~write_valid;
  assign frame_closed = (state == CLOSED);
  assign closed = frame_closed & drained;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= CLEAR;
      clear_addr <= 8'd0;
      frame_open <= 1'b0;
      end_seen <= 1'b0;
      status_missing_ovl_last <= 1'b0;
    end else begin
      status_missing_ovl_last <= close_forced;
      case (state)
        CLEAR: begin
          clear_addr <= clear_addr + 8'd1;
          if (clear_addr == 8'd255) begin
            state <= OPEN;
          end
        end
        OPEN: begin
          if (close_last | close_forced) begin
            state <= CLOSED;
            frame_open <= 1'b0;
            end_seen <= 1'b0;
          end else begin
            if (accept) begin
              frame_open <= 1'b1;
            end
            if (pix_frame_end & frame_open) begin
              end_seen <= 1'b1;
            end
          end
        end
        default: begin
          if (release_port) begin
            state <= OPEN;
          end
        end
      endcase
    end
  end

  // port ready
  logic ready_next;

  always_comb begin
    case (state)
      CLEAR: ready_next = clear_addr == 8'd255;
      OPEN: ready_next = ~accept & ~close_forced;
      default: ready_next = release_port;
    endcase
  end

  // The early reset clears the ready flop a cycle before rst, so that no pair is taken in a
  // cycle of rst.
  always_ff @(posedge clk) begin
    if (rst_early | rst) begin
      ovl_in_tready <= 1'b0;
    end else begin
      ovl_in_tready <= ready_next;
    end
  end

  // pair pipeline control
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      read_valid <= 1'b0;
      update_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      if (accept) begin
        input_valid <= 1'b1;
      end else if (phase) begin
        input_valid <= 1'b0;
      end
      if (phase) begin
        read_valid <= input_valid;
        update_valid <= read_valid;
        write_valid <= update_valid;
      end
    end
  end

  // Coarse clock gate of the update stages, the macro port's address and
  // data and the captures. Each of them loads only with a pair in the
  // pipeline, in the clear, with a solver access or with a capture, so their
  // clock runs only then. The input register of the port, the frame state,
  // the phase, the ready flop, the stage flags and the macro enables stay on
  // the free clock, so the port's registers keep the tree's mean latency.
  logic data_clk;

  ltm_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (input_valid | read_valid | update_valid | write_valid |
                  (state == CLEAR) | access_en | (|capture_en)),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // pair pipeline data
  always_ff @(posedge clk) begin
    if (accept) begin
      input_pair <= ovl_in_tdata;
    end
  end

  always_ff @(posedge data_clk) begin
    if (phase & input_valid) begin
      read_pair <= input_pair;
    end
  end

  // The pair in the update stage writes two cycles after this read and the pair in
  // the write stage one cycle after it, so both are compared with the pair read now.
  always_ff @(posedge data_clk) begin
    if (~phase & read_valid) begin
      read_after_gap <= ~update_valid;
      for (int ch = 0; ch < 3; ch++) begin
        read_hit_newer[ch] <= update_valid
                            & (read_pair[76:72] == update_pair[76:72])
                            & (read_pair[12*ch+8 +: 4] == update_pair[12*ch+8 +: 4]);
        read_hit_older[ch] <= write_valid
                            & (read_pair[76:72] == write_bins[16:12])
                            & (read_pair[12*ch+8 +: 4] == write_bins[4*ch +: 4]);
      end
    end
  end

  // word sources as one-hot selects, one set per channel to keep the fan-out low
  // The word of the pair two ahead sits in the write data register after a gap and
  // in the older copy otherwise.
  always_ff @(posedge data_clk) begin
    if (phase & read_valid) begin
      update_pair <= read_pair;
      select_newer <= read_hit_newer | (read_hit_older & {3{read_after_gap}});
      select_older <= ~read_hit_newer & read_hit_older & {3{~read_after_gap}};
      select_high <= ~read_hit_newer & ~read_hit_older & {3{read_pair[76]}};
      select_low <= ~read_hit_newer & ~read_hit_older & {3{~read_pair[76]}};
    end
  end

  always_ff @(posedge data_clk) begin
    if (phase & update_valid) begin
      write_bins <= {update_pair[76:72], update_pair[32 +: 4], update_pair[20 +: 4], update_pair[8 +: 4]};
    end
  end

  // bin update in two stages, with a forwarded word on a hit
  assign load_result = phase & update_valid;

  for (genvar ch = 0; ch < 3; ch++) begin : g_update
    assign update_word[ch] = ({64{select_newer[ch]}} & macro_wdata[ch])
                           | ({64{select_older[ch]}} & older_wdata[ch])
                           | ({64{select_high[ch]}} & capture[2*ch+1])
                           | ({64{select_low[ch]}} & capture[2*ch]);

    ltm_hist_update u_update (
      .clk     (data_clk),
      .enable  (~phase & update_valid),
      .word    (update_word[ch]),
      .value_a (update_pair[12*ch+11:12*ch]),
      .value_b (update_pair[36+12*ch+11:36+12*ch]),
      .updated (updated_word[ch])
    );

    always_ff @(posedge data_clk) begin
      if (load_result) begin
        older_wdata[ch] <= macro_wdata[ch];
      end
    end
  end

  // next macro operation: reset clear, solver, pair read, pair write
  always_comb begin
    next_ce = '0;
    next_we = '0;
    next_addr = '0;
    load_addr = '0;
    next_wdata = '0;
    load_wdata = '0;
    if (state == CLEAR) begin
      next_ce = '1;
      next_we = '1;
      load_addr = '1;
      load_wdata = '1;
      for (int ch = 0; ch < 3; ch++) begin
        next_addr[ch] = clear_addr;
      end
    end else if (access_en) begin
      next_ce[access_macro] = 1'b1;
      next_we[access_macro] = access_write;
      load_addr[access_macro[2:1]] = 1'b1;
      next_addr[access_macro[2:1]] = access_addr;
      load_wdata[access_macro[2:1]] = access_write;
    end else begin
      if (phase & input_valid) begin
        for (int ch = 0; ch < 3; ch++) begin
          next_ce[2*ch+input_pair[76]] = 1'b1;
          load_addr[ch] = 1'b1;
          next_addr[ch] = {input_pair[75:72], input_pair[12*ch+8 +: 4]};
        end
      end
      if (~phase & write_valid) begin
        for (int ch = 0; ch < 3; ch++) begin
          next_ce[2*ch+write_bins[16]] = 1'b1;
          next_we[2*ch+write_bins[16]] = 1'b1;
          load_addr[ch] = 1'b1;
          next_addr[ch] = {write_bins[15:12], write_bins[4*ch +: 4]};
        end
      end
      if (load_result) begin
        for (int ch = 0; ch < 3; ch++) begin
          load_wdata[ch] = 1'b1;
          next_wdata[ch] = updated_word[ch];
        end
      end
    end
  end

  // macro port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      macro_ce <= '0;
      macro_we <= '0;
      capture_en <= '0;
    end else begin
      macro_ce <= next_ce;
      macro_we <= next_we;
      capture_en <= macro_ce & ~macro_we;
    end
  end

  for (genvar ch = 0; ch < 3; ch++) begin : g_port
    always_ff @(posedge data_clk) begin
      if (load_addr[ch]) begin
        macro_addr[ch] <= next_addr[ch];
      end
    end

    always_ff @(posedge data_clk) begin
      if (load_wdata[ch]) begin
        macro_wdata[ch] <= next_wdata[ch];
      end
    end
  end

  // macros, read data captured straight from each
  for (genvar m = 0; m < 6; m++) begin : g_macro
    ltm_sram_256x64 u_sram (
      .clk   (clk),
      .scan_en (scan_en),
      .ce    (macro_ce[m]),
      .we    (macro_we[m]),
      .addr  (macro_addr[m/2]),
      .wdata (macro_wdata[m/2]),
      .rdata (macro_rdata[m])
    );

    always_ff @(posedge data_clk) begin
      if (capture_en[m]) begin
        capture[m] <= macro_rdata[m];
      end
    end
  end

endmodule
