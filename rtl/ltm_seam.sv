// Seam correction: overlap histogram, solver and double-buffered lens tables
// Pairs fill the histogram until the overlap frame ends. The solver then starts as
// soon as no complete set waits for its swap, reads and clears the histogram, which
// reopens the overlap port, and writes a new back set of lens tables.
module ltm_seam (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 rst,
  input  logic                 rst_early,
  input  ltm_pkg::cfg_t        cfg,

  // overlap pairs
  input  logic [76:0]          ovl_in_tdata,
  input  logic                 ovl_in_tvalid,
  output logic                 ovl_in_tready,
  input  logic                 ovl_in_tlast,

  // frame sequence
  input  logic                 pix_frame_end,
  input  logic                 table_swap,
  output logic                 set_ready,
  output logic                 solver_busy,
  output logic                 status_missing_ovl_last,

  // lens table read port
  input  logic                 tab_rd_en,
  input  logic [7:0]           tab_rd_addr,
  output logic [127:0]         tab_rd_data,
  output logic                 tab_valid
);

  import ltm_pkg::*;

  logic             frame_closed;
  logic             closed;
  logic             solver_running;
  logic             release_port;
  logic             access_en;
  logic             access_write;
  logic [2:0]       access_macro;
  logic [7:0]       access_addr;
  logic [5:0][63:0] capture;
  logic             solver_start;
  logic             solver_done;
  logic             table_we;
  logic [7:0]       table_addr;
  logic [127:0]     table_wdata;

  ltm_hist u_hist (
    .clk                     (clk),
    .scan_en                 (scan_en),
    .rst                     (rst),
    .rst_early               (rst_early),
    .ovl_in_tdata            (ovl_in_tdata),
    .ovl_in_tvalid           (ovl_in_tvalid),
    .ovl_in_tready           (ovl_in_tready),
    .ovl_in_tlast            (ovl_in_tlast),
    .pix_frame_end           (pix_frame_end),
    .status_missing_ovl_last (status_missing_ovl_last),
    .frame_closed            (frame_closed),
    .closed                  (closed),
    .release_port            (release_port),
    .access_en               (access_en),
    .access_write            (access_write),
    .access_macro            (access_macro),
    .access_addr             (access_addr),
    .capture                 (capture)
  );

  // a complete set is never overwritten before its swap
  assign solver_start = closed & ~set_ready & ~solver_running;

  // A closed frame that may start the solver counts as busy already, so the frame
  // start gate cannot load new registers between the frame end and the start.
  assign solver_busy = solver_running | (frame_closed & ~set_ready);

  // Coarse clock gate of the solver. Every solver register holds its value
  // outside reset while the solver is idle and not being started, so its
  // clock runs only from the start to the done cycle and in reset.
  logic solver_clk;

  ltm_clock_gate u_solver_gate (
    .clk         (clk),
    .enable      (rst | solver_start | solver_running),
    .test_enable (scan_en),
    .gated_clk   (solver_clk)
  );

  ltm_solver u_solver (
    .clk          (solver_clk),
    .rst          (rst),
    .ridge        (cfg.ridge),
    .weight_cap   (cfg.weight_cap),
    .start        (solver_start),
    .busy         (solver_running),
    .done         (solver_done),
    .access_en    (access_en),
    .access_write (access_write),
    .access_macro (access_macro),
    .access_addr  (access_addr),
    .capture      (capture),
    .release_port (release_port),
    .table_we     (table_we),
    .table_addr   (table_addr),
    .table_wdata  (table_wdata)
  );

  ltm_table_store u_tables (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst         (rst),
    .write_en    (table_we),
    .write_addr  (table_addr),
    .write_data  (table_wdata),
    .set_done    (solver_done),
    .table_swap  (table_swap),
    .set_ready   (set_ready),
    .tab_rd_en   (tab_rd_en),
    .tab_rd_addr (tab_rd_addr),
    .tab_rd_data (tab_rd_data),
    .tab_valid   (tab_valid)
  );

endmodule
