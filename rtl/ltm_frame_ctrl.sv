// Frame start sequencing
// In IDLE we wait for a held start of frame, idle grid and solver, a
// configuration and the pipeline drain after the last frame end or cut. The gate
// then loads the shadow registers and swaps the tables in one cycle, starts the
// cache fills in the next, and lets the frame go once both fills report done.
module ltm_frame_ctrl (
  input  logic clk,
  input  logic rst,
  input  logic configured,
  input  logic update_pending,
  input  logic grid_busy,
  input  logic solver_busy,
  input  logic set_ready,
  input  logic sof_pending,
  input  logic frame_end,
  input  logic frame_cut,
  input  logic tab_fill_done,
  input  logic gain_fill_done,
  output logic load_shadow,
  output logic table_swap,
  output logic fill_start,
  output logic frame_go,
  output logic frame_start
);

  import ltm_pkg::*;

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    FILL,
    RUN
  } state_t;

  // Drain cycles after a frame end or cut, so that the grid and the slice have
  // seen the end of the previous frame before the gate looks at grid_busy.
  localparam int DRAIN = 32;

  state_t     state;
  logic [4:0] drain_count;
  logic       drained;
  logic       gate_open;
  logic       tab_done_seen;
  logic       gain_done_seen;
  logic       tab_ready;
  logic       gain_ready;

  // pipeline drain
  assign drained = drain_count == '0;

  always_ff @(posedge clk) begin
    if (rst || frame_end || frame_cut) begin
      drain_count <= 5'(DRAIN - 1);
    end else if (!drained) begin
      drain_count <= drain_count - 5'd1;
    end
  end

  // frame start gate
  assign gate_open = state == IDLE
                     && sof_pending
                     && !grid_busy
                     && !solver_busy
                     && (configured || update_pending)
                     && drained;

  // fill completion
  assign tab_ready = tab_done_seen || tab_fill_done;
  assign gain_ready = gain_done_seen || gain_fill_done;

  always_ff @(posedge clk) begin
    if (rst || state != FILL) begin
      tab_done_seen <= 1'b0;
      gain_done_seen <= 1'b0;
    end else begin
      if (tab_fill_done) tab_done_seen <= 1'b1;
      if (gain_fill_done) gain_done_seen <= 1'b1;
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: if (gate_open) state <= LOAD;
        LOAD: state <= FILL;
        FILL: if (tab_ready && gain_ready) state <= RUN;
        RUN: if (frame_end || frame_cut) state <= IDLE;
        default: state <= IDLE;
      endcase
    end
  end

  // output pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      load_shadow <= 1'b0;
      table_swap <= 1'b0;
      fill_start <= 1'b0;
      frame_go <= 1'b0;
    end else begin
      load_shadow <= gate_open && update_pending;
      table_swap <= gate_open && set_ready;
      fill_start <= state == LOAD;
      frame_go <= state == FILL && tab_ready && gain_ready;
    end
  end

  assign frame_start = frame_go;

endmodule
