r33: release 1.2 sign-off run from a clean checkout, and the ECO stage holds unedited nets
==========================================================================================

Run r33 runs the sign-off of release 1.2 (the design of commit 7c9133e)
from a clean checkout, mends the ECO stage so that the router no longer moves wires of
nets that an ECO did not edit, rebuilds the 1.1 base with the current make
target, and runs the rehearsal ECO's sign-off on the 1.2 base.

Release sign-off from a clean checkout
--------------------------------------

``make signoff`` ran in a fresh clone of commit aa00f68, whose design files
equal those of 7c9133e, with the locked limits beside it and nothing else
running. ``make signoff`` now runs the sign-off command with ``--release``.
The flow ran at its default of eight threads and wrote a filled DEF equal
byte for byte to that of run r31, which was built at fourteen threads
(sha256
``7b7d651ef39ff8d5fd64739efc926aff331f6b3f0a483e0e7f5024d0313cf0bc``). The sign-off command took 6,848 s at four
jobs and at most 22 GB of the machine's memory (one sample a minute).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  size         2 of 2 items passed, 80 s
   PASS  placement    4 of 4 items passed, 109 s
   PASS  structure    7 of 7 items passed, 112 s
   PASS  design       14 of 14 items passed, 127 s
   PASS  grid         7 of 7 items passed, 227 s
   PASS  crossings    12 of 12 items passed, 380 s
   PASS  lvs          7 of 7 items passed, 829 s
   PASS  equiv        6 of 6 items passed, 985 s
   PASS  parasitics   3 of 3 items passed, 1470 s
   PASS  electrical   13 of 13 items passed, 1470 s
   PASS  slack        36 of 36 items passed, 1476 s
   PASS  corners      11 of 11 items passed, 1476 s
   PASS  macros       11 of 11 items passed, 1698 s
   PASS  coverage     3 of 3 items passed, 1705 s
   PASS  bench        16 of 16 items passed, 1945 s
   PASS  rtl          6 of 6 items passed, 2511 s
   PASS  exceptions   3 of 3 items passed, 3048 s
   PASS  constrained  19 of 19 items passed, 3050 s
   PASS  clocks       16 of 16 items passed, 3050 s
   PASS  sdc          21 of 21 items passed, 3051 s
   PASS  power        4 of 4 items passed, 3223 s
   PASS  routing      6 of 6 items passed, 3775 s
   PASS  ir           2 of 2 items passed, 4043 s
   PASS  gatesim      24 of 24 items passed, 6332 s
   PASS  drc          3 of 3 items passed, 6645 s
           note: the deck ran on 126 of the die's 630 windows; --seed draws others
           note: 209793 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 6848 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS baranof_ltm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report's ``release`` flag is set. Its figures equal those of the
working-checkout run of r31 (which also ended in ``SIGNOFF PASS``, 29
passed, after the record of r31 was written) in every figure but the
simulator's run time. Items read from the report:

.. code-block:: text

   slack     setup/func/SS   0.015315 ns  u_seam.u_solver.stage0_b[0] to u_seam.u_solver.stage1_wb[18]
   slack     hold/func/FF    0.009598 ns  u_grid.chain_count[3][19] to u_grid.chain_count[3][4]/SI
   slack     setup/shift/SS  1.8511 ns
   clocks    port_skew/func/SS/clk  0.016708 ns (at most 0.034), mean 0.3198; 0 of 931 port registers over
   clocks    port_skew/func/FF/clk  0.010192 ns (at most 0.034), mean 0.1945
   clocks    port_skew/func/SS/reg_clk  0.0010745 ns (at most 0.25), mean 0.3441 (73 port registers)
   clocks    port_skew/func/FF/reg_clk  0.002373 ns, mean 0.2005
   clocks    slew/func/TT    26.733 ps (at most 60); 0 of 23492 pins over
   ir        drop/VDD  0.65629 % (at most 3), 4.59 mV at clkbuf_leaf_8_clk (27.81, 58.05)
   ir        drop/VSS  0.62957 % (at most 3), 4.41 mV at u_seam.u_hist.g_macro[2].u_sram.u_macro
   drc       drc_violations 0, drc_stock_markers 209793
   routing   0 of 116828 signal nets open, 0 violations, 0 shorts
   mutants   all 26 of 30 caught (86.7%), control 20 of 20 (100%)
   coverage  lines 98.853 %, branches 97.862 %
   size      92212 cells, buffers and ties aside

The project's own checks, run by the same ``make signoff`` after the
sign-off command, all passed, and the whole ``make signoff`` took 2 h 29 min
and exited with 0:

.. code-block:: text

   PASS slvt_share 7.3% (7750 of 106553 cells, limit 28%)
   PASS gated_flops 97.5% (22909 of 23491 flops; limit 90%)
   PASS port_skew measured ss clk: mean arrival 318.3 ps over all registers; ... 15.1 ps from the mean
   PASS views_pins 900 signal pins agree in LEF, DEF and GDS (274 east, 158 north, 76 south, 392 west)
   PASS views_timing ss: 3532 arcs within 5 ps or 3%; largest difference +0.5 ps
   PASS views_timing ff: 3532 arcs within 5 ps or 3%; largest difference +0.4 ps
   PASS power_ratios full 41.00 mW; quarter 15.97 mW (39.0% of full, limit 40%); idle 4.71 mW (11.5% of full, limit 15%)
   PASS latency pixel 17 cycles (min 17, max 17, limit 20); raw 3 cycles (min 3, max 3, exactly 3)
   PASS revision   32 tie cells, one of each pair driving its bit
   PASS spares     1638 cells in place, unused
   PASS check_final: 2 checks on build/flow/7_1_fill.odb
   PASS chain  0 to 15: 1,468 or 1,469 flops each, intact after the flush
   PASS four-state runs on RTL and netlist: 8 outputs known in every read

The power ratios passed here only with the workload case of that time,
whose one-in-four window ran the raw bus at one beat in four; the locked
workload case runs it every cycle. With that window the same
layout draws 52.4% of full load against the 40% limit (run r35), so this
run does not sign off release 1.2.

The port-skew script on 1.2
---------------------------

On release 1.1 the project's port-skew script gave sign-off's mean arrival
within 0.1 ps. On 1.2 it read 318.3 ps at SS where sign-off's clocks check
reads 319.8 ps, and 15.1 ps from the mean where sign-off reads 16.7 ps. The
script reads the flow's SPEF; run on sign-off's own SS parasitics
(``make check-port_skew CHECKS_SPEF=.../parasitics/SS.spef``) it gives
319.7 ps and 16.7 ps at SS and 194.4 ps and 10.2 ps at FF, against
sign-off's 319.8, 16.7, 194.5 and 10.2. The same 931 port registers are
counted. So the offset on 1.2 is the flow's extraction against sign-off's,
not the script's choice of registers or mean; the integration notes and
the release note now give sign-off's figures.

The ECO stage holds every net it did not edit
---------------------------------------------

Run r32 found that the router, while it routed the rehearsal's edited nets,
moved a jog of ``_044409_``, a net that the ECO did not edit. Two ways were
tried on the 1.2 rehearsal, each with the ECO stage alone at four threads
(about a minute a try):

* ``set_dont_touch`` on every other net before the route: ``_044409_``
  still moved. The router reads that mark only for its antenna repair.
* the FIXED wire type on every other routed net (115,426 nets) for the
  route, set back afterwards: no other net moved, and the route ended
  with 0 violations after one round.

The stage now does the second. A net that a later round of the stage routes
again (at a router marker or a pin without access) loses its wires on
purpose and is named in the stage's report. ``flow/eco_wires.py``, which
``make eco-metal`` runs after the stage, compares the NETS section of the
base's filled DEF with the ECO's and fails if any net that the report does
not name has other connections or wires, or if a net was added that the
report does not name as new.

.. code-block:: text

   before (the stage of run r32, on the same base):
   FAIL eco-wires: 1 nets differ that the ECO did not edit, first _044409_ wires differ
     _044409_: M5 jog at x 118140 moved to x 117948, M4 and M6 segments to match

   after (make eco-metal ECO=eco/rev01):
   nets in the base: 116828, in the ECO: 116832
   nets the ECO stage names as edited or routed again: 12
   nets whose connections or wires differ: 12
   differences on nets the stage did not edit: 0
   eco: 115426 nets that the ECO did not edit are held as FIXED
     func_slow setup        10.53    10.60
     func_slow hold         27.33    27.34

The first output is the check failing on a known bad input, the ECO of run
r32. Coupling still changes: an edited net's new wire passes beside nets
whose own wires stay as they were, so their parasitics move (run r32 saw up
to 0.38 fF), and sign-off's slack on an untouched path can move by that.

The 1.1 base again
------------------

``make base BASE=1.1`` with the current make target, at four threads in a
new worktree of c0da77e, took 12 minutes and wrote a filled DEF with sha256
``b28b68f59086d2122e2d9c65eb2b34e874d9c2b2bba1b6b4e4a9eaa8ed4a7216``, the
same as run r29's rebuild and the earlier base build of run r32.

The rehearsal on the 1.2 base
-----------------------------

``eco/rev01`` (0x1200 to 0x1201) on the release build, with the mended
stage: 13 pins moved, 4 spares used, 12 nets changed, 0 nets routed again,
no cell added, moved, resized or removed. Its sign-off
(``signoff run eco/rev01/signoff.toml --record``) is given below.

Its sign-off ran in the working checkout (commit e7f2944, the design of
7c9133e and the mended ECO stage), on the release build of run r31, whose
filled DEF equals the clean build's above, alone on the machine but for a
CI run in its first 20 minutes. It is the sign-off step of ``make
rehearsal``, run by hand with ``--record`` so that ``runs/signoff.csv``
holds the rehearsal's figures on the 1.2 base in place of those of the 1.1
base; ``make rehearsal`` itself was not run from a clean checkout.

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 595 s
           base_layers, ports, pins, pin_order, outline, M8, M9, V7, V8: 0 changes each
   PASS  lvs          7 of 7 items passed, 836 s
   PASS  equiv        6 of 6 items passed, 1149 s
   PASS  slack        36 of 36 items passed, 1970 s
           setup 0.015315 ns at SS, hold 0.009598 ns at FF (the same as the base)
   PASS  clocks       16 of 16 items passed, 4481 s
           port_skew/func/SS/clk 0.016719 ns, mean 0.3198; slew 26.733 ps
   PASS  routing      6 of 6 items passed, 4458 s
   PASS  gatesim      24 of 24 items passed, 9471 s
   PASS  drc          3 of 3 items passed, 10099 s
   PASS  mutants      2 of 2 items passed, 10315 s
   SIGNOFF PASS baranof_ltm_rev01: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check is not applicable in a run that records. The rows of
``baranof_ltm_rev01`` in ``runs/signoff.csv`` changed from the 1.1 base's to
the 1.2 base's: setup 23.1 to 15.3 ps, hold 7.9 to 9.6 ps, cell area 17,796
to 17,475.5 um2, wire 769,067 to 776,188 um, power 62.43 to 62.53 mW.
