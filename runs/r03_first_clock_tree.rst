r03: first clock tree
=====================

The tree was built on the r02 placement with the macro clock pins off it,
the macros were hung on ungated buffers about 40 ps ahead of the mean
register latency, and setup and hold were repaired in both modes.

======================================  =========
figure                                  r03
======================================  =========
clk latency (ps)                        309-322
clk skew at registers (ps)              13.4
reg_clk latency (ps)                    97-103
hold buffers                            6,540
WNS, func at SS (ps)                    -75.8
hold, worst of all scenes (ps)          0.0
======================================  =========

In shift mode the two clocks are timed as one, so every path between them
saw the 210 ps by which the register-port tree was shorter than the core
tree, plus 108 ps of hold uncertainty. Hold repair padded each of them, for
example ``u_regs.u_bridge.hold_addr[2]`` to ``u_regs.u_target.access_addr[2]``
took eight ``HB4xp67`` cells (640 ps), which then broke the one-period bound
of that crossing in functional mode (-13.4 ps)::

  u_regs.u_target.access_addr[2]$_DFFE_PP_/D  665.74  679.19  -13.44 (VIOLATED)

Fix: after the tree is built, the register-port root is delayed by buffers
until its registers reach the core registers' mean latency (run r05).
