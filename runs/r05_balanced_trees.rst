r05: register-port tree at the core latency
===========================================

Same netlist and placement as r03. After the core tree was built and the
macros hung on it, 14 ``BUFx4f`` cells were put at the register-port root::

  cts: mean register latency 322.8 ps over 21080 registers, macro target 282.8 ps
  cts: reg_clk behind 14 delay buffers, mean latency 328.2 ps over 79 registers

The crossings no longer take hold cells, but 9,030 hold buffers went in
elsewhere, mostly where a gated branch of the tree reaches its registers
later than the branch that launches (35 ps on ``u_grid.u_splat``). One hold
miss stayed, in shift mode at the first flop of chain 0::

  u_regs.u_bridge.u_reset.u_sync.meta$_DFF_P_/SI  319.01  235.87  -83.14 (VIOLATED)

``scan_in[0]`` was timed against clk, while chain 0 starts at the
register-port flops, so the path took the 108 ps of hold uncertainty between
the clocks. The scan input of chain 0 is now timed against reg_clk.

======================================  ======  ======
figure                                  r03     r05
======================================  ======  ======
hold buffers                            6,540   9,030
WNS, func at SS, clock tree (ps)        -75.8   -70.2
worst hold (ps)                         0.0     -83.1
======================================  ======  ======
