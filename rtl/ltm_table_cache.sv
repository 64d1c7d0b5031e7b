// Lens table column cache, shared by the color lanes
// A walker steps through the interpolation intervals of each line in beat order, up to
// DEPTH intervals ahead of the pixels, and reads the two table rows of every new column.
// Each column is blended in y with its line's weight, and the pair former turns the columns
// into one entry per interval (left column and difference to the right one). The lanes take
// the next entry at the first beat of each interval, so a new line, whose first entry was
// formed during the line before, needs no time of its own.
module ltm_table_cache #(
  parameter int DEPTH = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  ltm_pkg::cfg_t        cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 fill_start,
  input  logic                 stop,
  input  logic                 tab_valid,

  output logic                 tab_rd_en,
  output logic [7:0]           tab_rd_addr,
  input  logic [127:0]         tab_rd_data,

  input  logic                 pair_pop,
  output logic [5:0][15:0]     pair_low,
  output logic [5:0][16:0]     pair_diff,
  output logic                 queue_full
);

  import ltm_pkg::*;

  localparam int ACC_W = 30;
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int POINTER_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  // token roles
  localparam logic [1:0] ROLE_LEFT = 2'd0;
  localparam logic [1:0] ROLE_RIGHT = 2'd1;
  localparam logic [1:0] ROLE_SINGLE = 2'd2;
  localparam logic [1:0] ROLE_HOLD = 2'd3;

  // walker states
  localparam logic [2:0] W_IDLE = 3'd0;
  localparam logic [2:0] W_LINE = 3'd1;
  localparam logic [2:0] W_STEP = 3'd2;
  localparam logic [2:0] W_READ2 = 3'd3;
  localparam logic [2:0] W_READ3 = 3'd4;
  localparam logic [2:0] W_READ4 = 3'd5;

  // unity gain and zero offset for every channel
  localparam logic [95:0] UNITY_WORD = {3{16'h0000, GAIN_ONE}};

  function automatic logic [9:0] weight_of(input logic [ACC_W-1:0] accum);
    logic        tie;
    logic [19:0] rounded;
    tie = (accum[9:0] == 10'd0);
    rounded = {accum[ACC_W-1:11], accum[10] & ~tie};
    return (rounded[19:10] != 10'd0) ? 10'd1023 : rounded[9:0];
  endfunction

  // geometry constants, loaded at the fill
  logic [9:0] line_last;
  logic [9:0] row_first;
  logic [9:0] row_restart;
  logic [19:0] row_step;

  always_ff @(posedge clk) begin
    if (fill_start) begin
      line_last <= cfg.row_h - 10'd1;
      row_step <= cfg.recip_row_h;
      row_first <= {1'b0, cfg.row_h[9:1]};
      row_restart <= {1'b0, cfg.row_h[9:1]} - 10'd1;
    end
  end

  // walker position: cell column of the line and the line itself
  logic [2:0]       walk_state;
  logic [4:0]       walk_cell;
  logic [9:0]       walk_line_in_row;
  logic [3:0]       walk_row;
  logic [ACC_W-1:0] walk_accum;
  logic [3:0]       line_row_0;
  logic [3:0]       line_row_1;
  logic [9:0]       line_weight;

  logic [COUNT_W-1:0] reserved;
  logic [COUNT_W-1:0] queue_count;

  logic [4:0] lens_cell;
  logic [3:0] half_tile;
  logic       lens;
  logic       line_start;
  logic       kind_none;
  logic       kind_hold;
  logic       kind_single;
  logic       kind_two;
  logic [2:0] right_column;
  logic       room;
  logic       start_op;
  logic       advance;
  logic       last_line;
  logic       row_end;

  assign lens_cell = walk_cell - {1'b0, cfg.seam};
  assign half_tile = lens_cell[3:0];
  assign lens = lens_cell[4];
  assign line_start = (walk_cell == 5'd0);
  assign kind_single = (half_tile == 4'd0) | (line_start & (half_tile == 4'd15));
  assign kind_hold = ~line_start & (half_tile == 4'd15);
  assign kind_two = line_start & (half_tile != 4'd0) & (half_tile != 4'd15);
  assign kind_none = ~line_start & ~half_tile[0] & (half_tile != 4'd0);
  assign right_column = 3'((5'(half_tile) + 5'd1) >> 1);
  assign room = (reserved < COUNT_W'(DEPTH));
  assign start_op = (walk_state == W_STEP) & ~kind_none & room;
  assign last_line = (walk_row == 4'd15) & (walk_line_in_row == line_last);
  assign row_end = (walk_line_in_row == line_last);

  // the operation under way
  logic [2:0] op_column;
  logic       op_lens;
  logic       op_two;
  logic [1:0] op_role;

  logic       issue_read;
  logic       issue_second_row;
  logic       issue_token;
  logic [1:0] issue_role_next;
  logic [2:0] read_column;
  logic       read_lens;

  always_comb begin
    advance = 1'b0;
    issue_read = 1'b0;
    issue_second_row = 1'b0;
    issue_token = 1'b0;
    issue_role_next = ROLE_HOLD;
    read_column = op_column;
    read_lens = op_lens;
    case (walk_state)
      W_STEP: begin
        if (kind_none) begin
          advance = 1'b1;
        end else if (room) begin
          if (kind_hold) begin
            issue_token = 1'b1;
            advance = 1'b1;
          end else begin
            issue_read = 1'b1;
            read_lens = lens;
            if (kind_two) begin
              read_column = right_column - 3'd1;
            end else if (kind_single) begin
              read_column = (half_tile == 4'd0) ? 3'd0 : 3'd7;
            end else begin
              read_column = right_column;
            end
          end
        end
      end
      W_READ2: begin
        issue_read = 1'b1;
        issue_second_row = 1'b1;
        issue_token = 1'b1;
        issue_role_next = op_two ? ROLE_LEFT : op_role;
        advance = ~op_two;
      end
      W_READ3: begin
        issue_read = 1'b1;
      end
      W_READ4: begin
        issue_read = 1'b1;
        issue_second_row = 1'b1;
        issue_token = 1'b1;
        issue_role_next = ROLE_RIGHT;
        advance = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst | stop) begin
      walk_state <= W_IDLE;
    end else if (fill_start) begin
      walk_state <= W_LINE;
    end else begin
      case (walk_state)
        W_LINE: begin
          walk_state <= W_STEP;
        end
        W_STEP: begin
          if (start_op & ~kind_hold) begin
            walk_state <= W_READ2;
          end else if (advance & (walk_cell == 5'd31)) begin
            walk_state <= last_line ? W_IDLE : W_LINE;
          end
        end
        W_READ2: begin
          if (op_two) begin
            walk_state <= W_READ3;
          end else begin
            walk_state <= (walk_cell != 5'd31) ? W_STEP : last_line ? W_IDLE : W_LINE;
          end
        end
        W_READ3: begin
          walk_state <= W_READ4;
        end
        W_READ4: begin
          walk_state <= (walk_cell != 5'd31) ? W_STEP : last_line ? W_IDLE : W_LINE;
        end
        default: begin
          walk_state <= W_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start_op) begin
      op_lens <= lens;
      op_column <= read_column;
      op_two <= kind_two;
      op_role <= kind_single ? ROLE_SINGLE : ROLE_RIGHT;
    end else if (walk_state == W_READ2) begin
      op_column <= op_column + 3'd1;
    end
  end

  // walker line and row weight
  always_ff @(posedge clk) begin
    if (fill_start) begin
      walk_cell <= '0;
      walk_line_in_row <= '0;
      walk_row <= '0;
      walk_accum <= ACC_W'(512);
    end else if (advance) begin
      walk_cell <= walk_cell + 5'd1;
      if (walk_cell == 5'd31) begin
        walk_line_in_row <= row_end ? 10'd0 : walk_line_in_row + 10'd1;
        if (row_end) begin
          walk_row <= walk_row + 4'd1;
        end
        // the next line is the first at or past the row centre
        if (walk_line_in_row == row_restart) begin
          walk_accum <= ACC_W'(512);
        end else begin
          walk_accum <= walk_accum + ACC_W'(row_step);
        end
      end
    end
  end

  logic       past_first;
  logic       row_low;
  logic       row_high;
  logic [3:0] row_index;

  assign past_first = (walk_line_in_row >= row_first);
  assign row_low = (walk_row == 4'd0) & ~past_first;
  assign row_high = (walk_row == 4'd15) & past_first;
  assign row_index = past_first ? walk_row : walk_row - 4'd1;

  always_ff @(posedge clk) begin
    if (walk_state == W_LINE) begin
      line_row_0 <= row_low ? 4'd0 : row_index;
      line_row_1 <= row_low ? 4'd0 : row_high ? 4'd15 : row_index + 4'd1;
      line_weight <= (row_low | row_high) ? 10'd0 : weight_of(walk_accum);
    end
  end

  // table reads
  logic       capture_second;
  logic       token_0;
  logic [1:0] role_0;
  logic [9:0] weight_0;

  always_ff @(posedge clk) begin
    if (rst | fill_start) begin
      tab_rd_en <= 1'b0;
      token_0 <= 1'b0;
    end else begin
      tab_rd_en <= issue_read & ~stop;
      token_0 <= issue_token & ~stop;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read) begin
      tab_rd_addr <= {read_lens, issue_second_row ? line_row_1 : line_row_0, read_column};
      capture_second <= issue_second_row;
    end
    if (issue_token) begin
      role_0 <= issue_role_next;
      weight_0 <= line_weight;
    end
  end

  // read data straight into the row registers
  logic        read_1;
  logic        second_1;
  logic        token_c;
  logic [1:0]  role_c;
  logic [9:0]  weight_c;
  logic [95:0] word_first;
  logic [95:0] word_second;
  logic        token_1;
  logic [1:0]  role_1;
  logic [9:0]  weight_1;

  always_ff @(posedge clk) begin
    if (rst | fill_start) begin
      read_1 <= 1'b0;
      token_c <= 1'b0;
    end else begin
      read_1 <= tab_rd_en;
      token_c <= token_0;
    end
  end

  always_ff @(posedge clk) begin
    if (tab_rd_en) begin
      second_1 <= capture_second;
    end
    if (token_0) begin
      role_c <= role_0;
      weight_c <= weight_0;
    end
    if (read_1 & ~second_1) begin
      word_first <= tab_rd_data[95:0];
    end
    if (read_1 & second_1) begin
      word_second <= tab_rd_data[95:0];
    end
    if (token_c) begin
      role_1 <= role_c;
      weight_1 <= weight_c;
    end
  end

  // bits 127:96 of a table word are zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] unused_word_top;
  assign unused_word_top = tab_rd_data[127:96];
  /* verilator lint_on UNUSEDSIGNAL */

  // blend stage 1: difference of the two rows
  logic [5:0][16:0] blend_diff;
  logic [5:0][16:0] blend_base_1;
  logic [5:0][16:0] blend_base_2;
  logic [5:0][16:0] blend_base_3;
  logic [5:0][9:0]  blend_weight;
  logic             data_1;
  logic             blend_valid_1;
  logic             blend_valid_2;
  logic             blend_valid_3;
  logic             blend_valid_4;
  logic             data_2;
  logic             data_3;
  logic             data_4;
  logic [1:0]       blend_role_1;
  logic [1:0]       blend_role_2;
  logic [1:0]       blend_role_3;
  logic [1:0]       blend_role_4;

  // The table set only changes before fill_start, and its first word arrives three cycles
  // later, so a registered copy of tab_valid is exact. Unity is put in after the subtractor,
  // where the select of that wide multiplexer has the whole cycle.
  logic table_valid;

  always_ff @(posedge clk) begin
    table_valid <= tab_valid;
  end

  assign data_1 = token_1 & (role_1 != ROLE_HOLD);

  for (genvar p = 0; p < 6; p++) begin : g_blend
    logic [16:0] value_0;
    logic [16:0] value_1;

    // even parameters are gains (unsigned), odd ones offsets (signed)
    assign value_0 = {(p % 2 == 1) & word_first[16*p+15], word_first[16*p +: 16]};
    assign value_1 = {(p % 2 == 1) & word_second[16*p+15], word_second[16*p +: 16]};

    always_ff @(posedge clk) begin
      if (data_1) begin
        blend_diff[p] <= table_valid ? value_1 - value_0 : 17'd0;
        blend_base_1[p] <= table_valid ? value_0 : {1'b0, UNITY_WORD[16*p +: 16]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_1) begin
      blend_weight <= {6{weight_1}};
    end
    if (data_2) begin
      blend_base_2 <= blend_base_1;
    end
    if (data_3) begin
      blend_base_3 <= blend_base_2;
    end
    if (blend_valid_1) begin
      blend_role_2 <= blend_role_1;
    end
    if (blend_valid_2) begin
      blend_role_3 <= blend_role_2;
    end
    if (blend_valid_3) begin
      blend_role_4 <= blend_role_3;
    end
    if (token_1) begin
      blend_role_1 <= role_1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | fill_start) begin
      token_1 <= 1'b0;
      blend_valid_1 <= 1'b0;
      blend_valid_2 <= 1'b0;
      blend_valid_3 <= 1'b0;
      blend_valid_4 <= 1'b0;
      data_2 <= 1'b0;
      data_3 <= 1'b0;
      data_4 <= 1'b0;
    end else begin
      token_1 <= token_c;
      blend_valid_1 <= token_1;
      blend_valid_2 <= blend_valid_1;
      blend_valid_3 <= blend_valid_2;
      blend_valid_4 <= blend_valid_3;
      data_2 <= data_1;
      data_3 <= data_2;
      data_4 <= data_3;
    end
  end

  // blend stages 2 to 4: lerp in y
  logic [5:0][15:0] column_value;

  ltm_param_lerp #(
    .PARAMS (6)
  ) u_blend (
    .clk        (clk),
    .product_en (data_2),
    .sum_en     (data_3),
    .result_en  (data_4),
    .diff       (blend_diff),
    .weight     (blend_weight),
    .base       (blend_base_3),
    .result     (column_value)
  );

  // pair former and queue
  logic [5:0][15:0]           last_column;
  logic [DEPTH-1:0][5:0][15:0] entry_low;
  logic [DEPTH-1:0][5:0][16:0] entry_diff;
  logic [POINTER_W-1:0]       write_pointer;
  logic [POINTER_W-1:0]       read_pointer;
  logic                       pair_write;
  logic [5:0][15:0]           new_low;
  logic [5:0][16:0]           new_diff;

  // the blend result is valid while blend_valid_4 is high
  logic       former_valid;
  logic       former_data;
  logic [1:0] former_role;

  assign former_valid = blend_valid_4;
  assign former_role = blend_role_4;
  assign former_data = blend_valid_4 & (blend_role_4 != ROLE_HOLD);

  assign pair_write = former_valid & (former_role != ROLE_LEFT);

  for (genvar p = 0; p < 6; p++) begin : g_former
    logic [16:0] value;
    logic [16:0] previous;

    assign value = {(p % 2 == 1) & column_value[p][15], column_value[p]};
    assign previous = {(p % 2 == 1) & last_column[p][15], last_column[p]};
    assign new_low[p] = (former_role == ROLE_SINGLE) ? column_value[p] : last_column[p];
    assign new_diff[p] = (former_role == ROLE_RIGHT) ? value - previous : 17'd0;
  end

  always_ff @(posedge clk) begin
    if (former_data) begin
      last_column <= column_value;
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (pair_write & (write_pointer == POINTER_W'(e))) begin
        entry_low[e] <= new_low;
        entry_diff[e] <= new_diff;
      end
    end
  end

  function automatic logic [POINTER_W-1:0] next_pointer(input logic [POINTER_W-1:0] pointer);
    return (pointer == POINTER_W'(DEPTH - 1)) ? '0 : pointer + POINTER_W'(1);
  endfunction

  always_ff @(posedge clk) begin
    if (rst | fill_start) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
      reserved <= '0;
    end else begin
      if (pair_write) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (pair_pop) begin
        read_pointer <= next_pointer(read_pointer);
      end
      queue_count <= queue_count + COUNT_W'(pair_write) - COUNT_W'(pair_pop);
      reserved <= reserved + COUNT_W'(start_op) - COUNT_W'(pair_pop);
    end
  end

  assign queue_full = (queue_count == COUNT_W'(DEPTH));

  // interval pair for the beat in the input register
  always_ff @(posedge clk) begin
    if (pair_pop) begin
      pair_low <= entry_low[read_pointer];
      pair_diff <= entry_diff[read_pointer];
    end
  end

  // A pop from an empty queue would give a beat the wrong interval.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!pair_pop || (queue_count != '0));
    end
  end

endmodule
