{
 "top": "baranof_ltm",
 "files": [
  "rtl/ltm_pkg.sv",
  "rtl/baranof_ltm.sv",
  "rtl/ltm_carry_save.sv",
  "rtl/ltm_clock_gate.sv",
  "rtl/ltm_color_lane.sv",
  "rtl/ltm_frame_ctrl.sv",
  "rtl/ltm_gain_cache.sv",
  "rtl/ltm_grid.sv",
  "rtl/ltm_grid_bank.sv",
  "rtl/ltm_grid_divider.sv",
  "rtl/ltm_grid_gains.sv",
  "rtl/ltm_grid_splat.sv",
  "rtl/ltm_grid_tone.sv",
  "rtl/ltm_hist.sv",
  "rtl/ltm_hist_update.sv",
  "rtl/ltm_luma.sv",
  "rtl/ltm_out_fifo.sv",
  "rtl/ltm_param_lerp.sv",
  "rtl/ltm_pix_back.sv",
  "rtl/ltm_pix_front.sv",
  "rtl/ltm_pix_in.sv",
  "rtl/ltm_raw_pipe.sv",
  "rtl/ltm_reg_bridge.sv",
  "rtl/ltm_reg_file.sv",
  "rtl/ltm_reg_port.sv",
  "rtl/ltm_reg_target.sv",
  "rtl/ltm_reset_sync.sv",
  "rtl/ltm_rev_bit.sv",
  "rtl/ltm_seam.sv",
  "rtl/ltm_slice_lane.sv",
  "rtl/ltm_slice_lerp.sv",
  "rtl/ltm_solver.sv",
  "rtl/ltm_solver_fit.sv",
  "rtl/ltm_solver_lane.sv",
  "rtl/ltm_sram_256x128.sv",
  "rtl/ltm_sram_256x64.sv",
  "rtl/ltm_sync.sv",
  "rtl/ltm_table_cache.sv",
  "rtl/ltm_table_store.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.68,
   "target_ns": 0.68
  },
  {
   "port": "reg_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "reg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "ltm_tb",
  "files": [
   "tb/ltm_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=core_reset",
   "+test=reg_reset",
   "+test=backpressure",
   "+test=stream_errors",
   "+test=collisions",
   "+test=short_blanking",
   "+test=config",
   "+test=output_hold",
   "+test=geometry",
   "+test=seam_edges",
   "+test=dark_cells"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "model/ltm_run.c",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
