# Layout settings of baranof_ltm, by stage

set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set top baranof_ltm
set site asap7sc7p5t

# Floorplan
# Utilization counts cells, taps and macros over the core.
set floorplan(utilization) 0.63
set floorplan(aspect) 2.0
# Outline frozen at RTL freeze from run r12 (63% of the netlist's cells, taps
# and macros): core 337.608 x 169.020 um, die 341.928 x 173.340 um
set floorplan(rows) 626
set floorplan(sites) 6252
set floorplan(core_space) 2.16
set floorplan(macro_halo) 2.0
set floorplan(pair_channel) 12.0
set floorplan(gains_channel) 30.0
set floorplan(mouth_depth) 6.0
set floorplan(min_row_gap) 18.0
set floorplan(grid_macros) {u_grid.*}
set floorplan(gain_pattern) {*gain*}
set floorplan(seam_macros) {u_seam.*}

# Pins
# Steps between neighbouring pins along an edge, alternating between the two layers
set pins(horizontal_layers) {M4 M6}
set pins(vertical_layers) {M5 M7}
set pins(steps) {0.144 0.12}
set pins(group_space) 4.0

# Taps
set taps(cell) TAPCELL_ASAP7_75t_L
set taps(distance) 25

# Power grid
set pdn(rail_width) 0.018
set pdn(rail_pitch) 0.54
# Straps of 1 um and wider need 1 um of spacing along their length
set pdn(m9_width) 1.4
# Five straps of each net in every pad pitch, so that each macro and each
# channel between macros has straps of both nets whole under some pad
set pdn(m9_pitch) 4.8
# The rails draw a few microamperes a stack, so a narrow stack serves and
# leaves most of the M3 to M7 tracks under the straps to the router
set pdn(rail_stack_cuts) 5
# The SRAM stacks land on the macros' 96 nm M4 stripes under 1.4 um M9
# straps; five cuts keep their M7 landing at 432 nm, under M7's 640 nm limit
set pdn(sram_stack_cuts) 5
# Cut pitch of both kinds of stack: V6 cuts of 32 nm need 45 nm of space
# (the generated arrays stood 34 nm apart), and at 0.1 um five cuts keep the
# M5 landing at 424 nm, under M5's 480 nm limit (six would be 524 nm)
set pdn(stack_cut_pitch) 0.1
# M8 straps between the rails, 0.048 um clear of the rails' via stacks
set pdn(m8_width) 0.12
set pdn(v8_cut_pitch) 0.114
set pdn(pad_size) 16.0
set pdn(pad_pitch) 24.0

# Scan
set scan(chains) 16
set scan(flop_map) {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan(lockup_cell) DLLx1_ASAP7_75t_L
set scan(first_stage) {*.meta*}

# Spare cells, after the first global placement
set spares(prefix) spare_
set spares(vt) L
set spares(main_cells) {INVx2 INVx4 BUFx2 BUFx4 NAND2x1 NOR2x1 AOI22x1 OAI22x1 XOR2x1 AO22x1}
set spares(channel_cells) {INVx2 BUFx2 NAND2x1 NOR2x1 AOI22x1 AO22x1}
set spares(flop) SDFHx1
set spares(flops) 2
set spares(gate) ICGx1
set spares(tie) TIELOx1
set spares(reset_register) {u_core_reset.rst$_*}
set spares(reset_pin) QN
set spares(reset_inverter) INVx2
set spares(reset_net) spares_reset
set spares(pitch) 15.5
set spares(reach) 2.0
set spares(block_rows) 3
set spares(revision_rows) 4
set spares(foot) 3.0
set spares(channel_step) 25.0
set spares(max_distance) 25.0

# Revision bits, a tie-high and a tie-low cell each, kept from synthesis on
set revision(cells) {*u_rev_bit.u_tie_*}

# Placement
set place(density) 0.66
set place(seed) 1
set place(setup_margin) 0
set place(hold_margin) 5
# Hold repair leaves paths with less setup slack than this alone and buffers
# their side branches instead (one hold buffer on the output port path had
# cost 24 ps of setup)
set place(hold_setup_margin) 20
set place(port_buffer) BUFx2_ASAP7_75t_L

# Clock tree
set cts(buffers) {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set cts(root_buffer) BUFx24_ASAP7_75t_L
# At a skew limit of 54 ps, where the tree builder builds the tree it would
# build unbound, the clock group fell by 0.7 mW in every window, but the port
# registers spread to 34.2 ps from the mean against the limit of 34 (run
# r31). The limit stays at 25 ps.
set cts(max_skew) 25
set cts(clock_layer) M5
set cts(macro_lead) 40
set cts(macro_reach) 60
set cts(macro_gate_delay) 20
# Each macro's lead comes from its own paths: hold at FF with 20 ps in hand,
# setup at SS with at least 80 ps left for the wires to come
set cts(macro_rounds) 3
set cts(macro_hold_aim) 20
set cts(macro_setup_keep) 80
set cts(macro_step) 4
set cts(macro_lead_reach) 120
set cts(delay_buffer) BUFx4f_ASAP7_75t_L
set cts(balance_tolerance) 10
set cts(port_tolerance) 10
set cts(port_reach) 60
# No port register or gate moves to another net. With sign-off's 931 port
# registers the stage moved 86 registers and 9 gates, and the nets that took
# them grew so slow that two spare flops at chain ends came 34.6 ps after the
# mean (run r31). Late port registers stay where the tree put them.
set cts(port_moves_per_net) 0
set cts(delay_step) 12

# Routing
set route(signal_layers) M2-M7
set route(clock_layers) M4-M7
set route(adjustment) {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
# Setup repair on the routed estimate keeps 10 ps in hand at SS, and cells
# with more slack than that are sized down for power
set route(setup_margin) 10
set route(recover_power) 100
set route(recover_setup_margin) 10
set route(flop_cell) SDFHx1_ASAP7_75t_L

# Fill
set fill(cells) {}
foreach vt {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill(cells) ${cell}_ASAP7_75t_$vt
  }
}

# Cells kept out of repair, but for the hold buffers
set dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQN*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* DHL*_ASAP7_75t_* ICGx*DC_ASAP7_75t_*}
set dont_use_except {HB*xp67_ASAP7_75t_L}
