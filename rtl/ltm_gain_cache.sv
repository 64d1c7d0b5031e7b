// Gain column cache of the slice
// A fetch engine walks the frame's lines and cell columns in order, reads rows r0 and r1 of one
// column at most every other cycle and blends them with the line's weight, four bins a cycle, so
// each column enters a three-entry queue as eight gains H(c, z). The pixel stages see a window of
// two columns: each new interval shifts the queue head into the right column, and a line start
// takes the next line's first two columns at once. The engine runs at most three columns ahead,
// which lets it load the next line during the current one, and it stops after the frame's last
// column.
module ltm_gain_cache (
  input  logic          clk,
  input  logic          rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  ltm_pkg::cfg_t cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          fill_start,
  output logic          fill_done,
  input  logic          frame_cut,
  input  logic          step_window,
  input  logic          take_column,
  input  logic          line_start,
  output logic          gain_rd_en,
  output logic [3:0]    gain_rd_row,
  output logic [4:0]    gain_rd_col,
  input  logic [255:0]  gain_rd_data,
  input  logic          gains_valid,
  output logic [127:0]  left_column,
  output logic [127:0]  right_column
);

  import ltm_pkg::*;

  localparam int QUEUE_DEPTH = 3;
  localparam int HALF_BINS = LUMA_BINS / 2;
  localparam logic [1:0] ZONE_TOP = 2'd0;
  localparam logic [1:0] ZONE_INTERVAL = 2'd1;
  localparam logic [1:0] ZONE_BOTTOM = 2'd2;
  localparam logic [127:0] UNITY_COLUMN = {LUMA_BINS{GAIN_ONE}};

  // queue occupancy
  logic       load_pending;
  logic       first_load;
  logic       pair_load;
  logic [1:0] taken;
  logic [1:0] issued;
  logic       issue;
  logic       request_valid;

  assign pair_load = line_start | first_load;
  assign taken = take_column ? 2'd1 : (pair_load ? 2'd2 : 2'd0);

  // fetch position
  logic        fetch_active;
  logic [4:0]  fetch_column;
  logic [13:0] lines_left;
  logic [1:0]  row_zone;
  logic [9:0]  row_offset;
  logic [3:0]  row_interval;
  logic        line_done;
  logic        row_step;
  logic        row_interval_end;

  assign issue = fetch_active & !frame_cut & !request_valid & (issued != 2'(QUEUE_DEPTH));
  assign line_done = issue & (fetch_column == 5'd31);
  // The row height is copied at fill_start, so that the shadow register stays off the row update.
  logic [9:0] row_height;

  always_ff @(posedge clk) begin
    if (fill_start) begin
      row_height <= cfg.row_h;
    end
  end

  assign row_step = row_offset + 10'd1 == {1'b0, row_height[9:1]};
  assign row_interval_end = row_offset + 10'd1 == row_height;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_active <= 1'b0;
      fetch_column <= 5'd0;
      lines_left <= 14'd0;
      row_zone <= ZONE_TOP;
      row_offset <= 10'd0;
      row_interval <= 4'd0;
    end else if (fill_start) begin
      fetch_active <= 1'b1;
      fetch_column <= 5'd0;
      lines_left <= {cfg.row_h, 4'b0};
      row_zone <= ZONE_TOP;
      row_offset <= 10'd0;
      row_interval <= 4'd0;
    end else if (frame_cut) begin
      fetch_active <= 1'b0;
    end else if (issue) begin
      fetch_column <= fetch_column + 5'd1;
      if (line_done) begin
        lines_left <= lines_left - 14'd1;
        if (lines_left == 14'd1) begin
          fetch_active <= 1'b0;
        end
        case (row_zone)
          ZONE_TOP: begin
            if (row_step) begin
              row_zone <= ZONE_INTERVAL;
              row_offset <= 10'd0;
            end else begin
              row_offset <= row_offset + 10'd1;
            end
          end
          ZONE_INTERVAL: begin
            if (row_interval_end) begin
              row_offset <= 10'd0;
              if (row_interval == 4'd14) begin
                row_zone <= ZONE_BOTTOM;
              end else begin
                row_interval <= row_interval + 4'd1;
              end
            end else begin
              row_offset <= row_offset + 10'd1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Row weight accumulator, offset x RECIP_ROW_H + 512, so that rounding needs no adder. The sum
  // only grows within an interval, so we keep its low 20 bits and a sticky flag for anything above,
  // which clamps the weight. The reciprocal is copied at fill_start like the row height.
  logic [19:0] row_step_size;
  logic [19:0] row_acc;
  logic        row_acc_over;
  logic        row_restart;
  logic [20:0] row_acc_next;

  always_ff @(posedge clk) begin
    if (fill_start) begin
      row_step_size <= cfg.recip_row_h;
    end
  end

  assign row_restart = (row_zone == ZONE_TOP & row_step) | (row_zone == ZONE_INTERVAL & row_interval_end);
  assign row_acc_next = {1'b0, row_acc} + {1'b0, row_step_size};

  always_ff @(posedge clk) begin
    if (line_done) begin
      row_acc <= row_restart ? 20'd512 : row_acc_next[19:0];
      row_acc_over <= !row_restart & (row_acc_over | row_acc_next[20]);
    end
  end

  // row weight
  logic [9:0] row_rounded;
  logic [9:0] row_weight;
  logic [3:0] row_first;

  assign row_rounded = {row_acc[19:11], row_acc[10] & (row_acc[9:0] != 10'd0)};

  always_comb begin
    if (row_zone != ZONE_INTERVAL) begin
      row_weight = 10'd0;
    end else if (row_acc_over) begin
      row_weight = 10'd1023;
    end else begin
      row_weight = row_rounded;
    end
  end

  assign row_first = (row_zone == ZONE_BOTTOM) ? 4'd15 : (row_zone == ZONE_TOP ? 4'd0 : row_interval);

  // read request
  logic       request_unity;
  logic       request_same_row;
  logic [9:0] request_weight;

  always_ff @(posedge clk) begin
    if (rst | fill_start) begin
      gain_rd_en <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      gain_rd_en <= issue & gains_valid;
      request_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      gain_rd_row <= row_first;
      gain_rd_col <= fetch_column;
      request_unity <= !gains_valid;
      request_same_row <= row_zone != ZONE_INTERVAL;
      request_weight <= row_weight;
    end
  end

  // read response
  logic       response_valid;
  logic       response_unity;
  logic       response_same_row;
  logic [9:0] response_weight;

  always_ff @(posedge clk) begin
    if (rst | fill_start) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      response_unity <= request_unity;
      response_same_row <= request_same_row;
      response_weight <= request_weight;
    end
  end

  // Capture straight from the macros. Row r0 + 1 is replaced by row r0 when the weight is zero by
  // rule, because the word above row 15 is unspecified. Without gains no read is made at all.
  // The weight is held once per blend to keep its fan-out into the products low.
  logic                      capture_valid;
  logic [127:0]              capture_first;
  logic [127:0]              capture_second;
  logic [HALF_BINS-1:0][9:0] capture_weight;

  always_ff @(posedge clk) begin
    if (rst | fill_start) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= response_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (response_valid) begin
      capture_first <= response_unity ? UNITY_COLUMN : gain_rd_data[127:0];
      capture_second <= response_unity ? UNITY_COLUMN : (response_same_row ? gain_rd_data[127:0] : gain_rd_data[255:128]);
      capture_weight <= {HALF_BINS{response_weight}};
    end
  end

  // Row blend, four bins a cycle: the lower bins in the cycle after the capture and the upper
  // bins in the next one. Reads are issued at most every other cycle, so the halves never meet.
  // Each bin has its own copy of the half select, which keeps its fan-out into the rows low.
  logic                             capture_upper;
  logic [HALF_BINS-1:0]             select_upper;
  logic                             blend_mid_valid;
  logic                             blend_mid_upper;
  logic                             blend_valid;
  logic                             blend_upper;
  logic [HALF_BINS-1:0][15:0]       blend_first;
  logic [HALF_BINS-1:0][15:0]       blend_second;
  logic [HALF_BINS-1:0][15:0]       blend;

  always_ff @(posedge clk) begin
    if (rst | fill_start) begin
      capture_upper <= 1'b0;
      select_upper <= '0;
      blend_mid_valid <= 1'b0;
      blend_mid_upper <= 1'b0;
      blend_valid <= 1'b0;
      blend_upper <= 1'b0;
    end else begin
      capture_upper <= capture_valid;
      select_upper <= {HALF_BINS{capture_valid}};
      blend_mid_valid <= capture_valid | capture_upper;
      blend_mid_upper <= capture_upper;
      blend_valid <= blend_mid_valid;
      blend_upper <= blend_mid_upper;
    end
  end

  for (genvar z = 0; z < HALF_BINS; z++) begin : g_bin
    assign blend_first[z] = select_upper[z] ? capture_first[16*(z+HALF_BINS) +: 16] : capture_first[16*z +: 16];
    assign blend_second[z] = select_upper[z] ? capture_second[16*(z+HALF_BINS) +: 16] : capture_second[16*z +: 16];

    ltm_slice_lerp u_blend (
      .clk       (clk),
      .in_valid  (capture_valid | capture_upper),
      .mid_valid (blend_mid_valid),
      .low       (blend_first[z]),
      .high      (blend_second[z]),
      .weight    (capture_weight[z]),
      .result    (blend[z])
    );
  end

  // column queue
  logic [127:0] queue [QUEUE_DEPTH];
  logic [1:0]   write_index;
  logic [1:0]   read_index;
  logic [1:0]   read_next;
  logic [1:0]   read_after;
  logic [1:0]   stored;

  assign read_next = (read_index == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : read_index + 2'd1;
  assign read_after = (read_next == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : read_next + 2'd1;
  assign first_load = load_pending & (stored >= 2'd2);

  // Index 3 never occurs; it selects entry 0 so that no read leaves the queue.
  logic [127:0] queue_head;
  logic [127:0] queue_second;

  always_comb begin
    case (read_index)
      2'd1:    queue_head = queue[1];
      2'd2:    queue_head = queue[2];
      default: queue_head = queue[0];
    endcase
    case (read_next)
      2'd1:    queue_second = queue[1];
      2'd2:    queue_second = queue[2];
      default: queue_second = queue[0];
    endcase
  end

  logic column_written;

  assign column_written = blend_valid & blend_upper;

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (blend_valid && !blend_upper && write_index == 2'(i)) begin
        queue[i][63:0] <= blend;
      end
      if (column_written && write_index == 2'(i)) begin
        queue[i][127:64] <= blend;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | fill_start) begin
      write_index <= 2'd0;
      read_index <= 2'd0;
      stored <= 2'd0;
      issued <= 2'd0;
      load_pending <= !rst;
    end else begin
      if (column_written) begin
        write_index <= (write_index == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : write_index + 2'd1;
      end
      if (take_column) begin
        read_index <= read_next;
      end else if (pair_load) begin
        read_index <= read_after;
      end
      stored <= stored + 2'(column_written) - taken;
      issued <= issued + 2'(issue) - taken;
      if (first_load) begin
        load_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_done <= 1'b0;
    end else begin
      fill_done <= first_load;
    end
  end

  // window of two columns
  always_ff @(posedge clk) begin
    if (step_window | pair_load) begin
      left_column <= pair_load ? queue_head : right_column;
    end
    if (take_column | pair_load) begin
      right_column <= take_column ? queue_head : queue_second;
    end
  end

  // A column or a pair is taken only when the engine has delivered it.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) take_column |-> stored >= 2'd1);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) line_start |-> stored >= 2'd2);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(take_column & pair_load));

endmodule
