# Baranof-LTM scan shift mode (times in ps, loads in fF)

# Core clock, at the shift rate
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 150 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register-port clock, in phase with the core clock
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Skew between the two clocks
# The tester drives both clocks on the same rising edge, so the chain that runs
# from the register-port flops through the lockup latch into the core is timed
# as a normal path. Their edges may be up to 100 ps apart at the pins, which is
# added to the uncertainty of every path between the two clocks.
set_clock_uncertainty -setup 250 -from [get_clocks reg_clk] -to [get_clocks clk]
set_clock_uncertainty -setup 250 -from [get_clocks clk] -to [get_clocks reg_clk]
set_clock_uncertainty -hold 108 -from [get_clocks reg_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 108 -from [get_clocks clk] -to [get_clocks reg_clk]

source constraints/interfaces.sdc
