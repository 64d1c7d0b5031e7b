# Baranof-LTM derates and port budgets, shared by both modes

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10% in place of 5%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {raw_out_data[*] raw_out_valid raw_out_side[*] raw_in_credit}]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set port_edge [at_mean_arrival reg_clk]
set core_period [get_property [get_clocks clk] period]

# Pixel and overlap inputs from the stitcher
set stitcher_inputs [get_ports {pix_in_tdata[*] pix_in_tvalid pix_in_tlast pix_in_tuser ovl_in_tdata[*] ovl_in_tvalid ovl_in_tlast}]
set stitcher_outputs [get_ports {pix_in_tready ovl_in_tready}]
set_input_delay {*}$core_edge -max 270 $stitcher_inputs
set_input_delay {*}$core_edge -min 0 $stitcher_inputs
set_output_delay {*}$core_edge -max 270 $stitcher_outputs
set_output_delay {*}$core_edge -min 0 $stitcher_outputs

# Pixel output to the encoder
set encoder_inputs [get_ports pix_out_tready]
set encoder_outputs [get_ports {pix_out_tdata[*] pix_out_tvalid pix_out_tlast pix_out_tuser}]
set_input_delay {*}$core_edge -max 340 $encoder_inputs
set_input_delay {*}$core_edge -min 0 $encoder_inputs
set_output_delay {*}$core_edge -max 340 $encoder_outputs
set_output_delay {*}$core_edge -min 0 $encoder_outputs

# Raw pass-through
set raw_inputs [get_ports {raw_in_data[*] raw_in_valid raw_in_side[*] raw_out_credit}]
set raw_outputs [get_ports {raw_out_data[*] raw_out_valid raw_out_side[*] raw_in_credit}]
set_input_delay {*}$core_edge -max 370 $raw_inputs
set_input_delay {*}$core_edge -min 0 $raw_inputs
set_output_delay {*}$core_edge -max 370 $raw_outputs
set_output_delay {*}$core_edge -min 0 $raw_outputs

# Register port
set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$port_edge -max 2000 $register_inputs
set_input_delay {*}$port_edge -min 0 $register_inputs
set_output_delay {*}$port_edge -max 2000 $register_outputs
set_output_delay {*}$port_edge -min 0 $register_outputs

# Scan ports, 40% of the core period
# Chain 0 starts at the register-port flops, so its input is timed against reg_clk.
set scan_core_inputs [get_ports {scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set scan_port_inputs [get_ports {scan_in[0]}]
set scan_outputs [get_ports {scan_out[*]}]
set scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core_edge -max $scan_budget $scan_core_inputs
set_input_delay {*}$core_edge -min 0 $scan_core_inputs
set_input_delay {*}$port_edge -max [expr {0.4 * [get_property [get_clocks reg_clk] period]}] $scan_port_inputs
set_input_delay {*}$port_edge -min 0 $scan_port_inputs
set_output_delay {*}$core_edge -max $scan_budget $scan_outputs
set_output_delay {*}$core_edge -min 0 $scan_outputs

# Reset pins
# Both resets are asserted asynchronously and enter two-flop synchronizers, so
# each path needs only a bound of one period of its own domain and no hold check.
# rst_n also gets an input delay against clk, as reg_rst_n has against
# reg_clk, because the layout timer counts an endpoint reached only from an
# unclocked input as unconstrained even under a max delay. That input delay
# counts from the mean clock arrival, so the bound of one period keeps the
# clock latency at the synchronizer too; with the latency ignored there, the
# bound would shrink by every picosecond of insertion delay.
set_input_delay {*}$core_edge -max 270 [get_ports rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]
set_max_delay $core_period -from [get_ports rst_n]
set_max_delay [get_property [get_clocks reg_clk] period] -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
