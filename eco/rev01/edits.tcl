# Connection edits of ECO rev01, sourced by flow/eco_metal.tcl

# Metal revision 0x01: bit 0 reads its tie-high cell
set bit {u_regs.u_file.g_rev_bit[0].u_rev_bit}
set tie_low [eco_net_of [eco_inst $bit.u_tie_lo] L]
set tie_high [eco_output_net [eco_inst $bit.u_tie_hi] H eco_rev01_revision_0]
eco_move_loads $tie_low $tie_high

# RIDGE resets to 0x0180. Its bit 7 is bit 23 of the packed configuration in
# both registers that hold it, and each of the two flops now loads one in
# reset: D becomes reset OR the old D, from a spare NOR2 and inverter.
set reset_n [eco_net_of [eco_register u_core_reset.rst] QN]
set resets {}
foreach entry [eco_repeater_nets $reset_n] {
  lassign $entry net inverted
  if {$inverted} { lappend resets $net }
}

foreach {register name} {u_regs.u_file.staging[23] staging_ridge_7 u_regs.u_file.cfg[23] cfg_ridge_7} {
  set flop [eco_register $register]
  lassign [eco_spares $flop {NOR2x1 INVx2}] nor inverter
  set data [eco_net_of $flop D]
  set either_n [eco_new_net eco_rev01_${name}_n]
  set loaded [eco_new_net eco_rev01_${name}]
  eco_connect $nor A $data
  eco_connect $nor B [eco_nearest $resets $nor]
  eco_connect $nor Y $either_n
  eco_connect $inverter A $either_n
  eco_connect $inverter Y $loaded
  eco_connect $flop D $loaded
}
