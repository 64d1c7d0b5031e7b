r12: final RTL through the whole sign-off run
=============================================

The RTL of commit 65515d0 (the review fixes on top of the timing changes)
went through the flow to GDS, views and picture on 6 threads in 15 min, and
then through the sign-off command on 4 cores. Its outline became the frozen
one: core 337.608 x 169.020 um, die 341.928 x 173.340 um. The grid was still
the one of M9 straps alone.

=================================  ======================================
figure                             r12
=================================  ======================================
synthesized cells                  94,333 (23,294 registers)
cells after the ECO                127,765, SLVT 4.9%
setup, func, SS                    +15.7 ps
hold, func, FF                     +7.6 ps
setup, shift, SS                   +1.62 ns
router markers                     0
=================================  ======================================

Lines from the sign-off report::

  PASS  slack        36 of 36 items passed, 2249 s
  PASS  lvs          7 of 7 items passed, 767 s
  PASS  equiv        6 of 6 items passed, 2756 s
  PASS  rtl          6 of 6 items passed, 4104 s
  PASS  crossings    12 of 12 items passed, 416 s
        fail drop/VSS: 24.236 % (at most 3), 170 mV at
        u_seam.u_tables.g_macro[1].u_sram.u_macro (331.408, 44.064)
  FAIL  clocks       13 of 16 items passed, 6635 s
        fail port_skew/func/SS/clk: 0.085337 ns (at most 0.034),
        u_back.u_out.out_payload[3]$_DFF_P_/CLK at 0.4083, mean 0.3229;
        49 of 928 port registers over

The static drop is the grid's, and runs r13a and r13b answer it with an M8
mesh. The port skew is led by the slice's output register, which since the
timing change loads every cycle without a clock gate; the likely cause, not yet traced, is that the tree hangs it on a
branch of its own, 85 ps later than the gated port registers at SS. The
next step is to balance the port registers after the tree, as the flow
already does for the register-port clock.

The gate-level runs failed from the third random start in four runs, at
cycle 1: the bench judged ``pix_out`` before the first reset had reached the
output register. The bench waits for the reset since commit 00175e8, and
passes from random starts on the RTL. The gate-level runs, DRC, the mutants
and the goals were still running when this record was written, so their
results are not recorded here.
