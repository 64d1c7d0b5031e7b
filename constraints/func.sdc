# Baranof-LTM functional mode (times in ps, loads in fF)

# Core clock
create_clock -name clk -period 680 [get_ports clk]
set_clock_uncertainty -setup 20.4 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register-port clock
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Scan shift is off in this mode. Holding the enable low lets the scan muxes and
# the test pins of the clock gates select the functional path.
set_case_analysis 0 [get_ports scan_en]

# Crossings between the register port and the core
# The two clocks are unrelated. Every crossing goes through a two-flop
# synchronizer or is held stable and qualified by one, so each path only needs
# to settle within one core period, and a hold check between the clocks has no meaning.
set_max_delay 680 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 680 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

source constraints/interfaces.sdc
