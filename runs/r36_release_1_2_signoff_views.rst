r36: release 1.2 sign-off run with the SDC views by mode and the present workload case; not signed off
======================================================================================================

Run r36 runs ``make signoff`` in a fresh clone of commit 51e35d0, which
holds the design of commit 7c9133e (release 1.2), the views stage that
writes one SDC view per mode, the views check that compares them, and the
locked workload case whose one-in-four window runs the raw bus every cycle.
The locked limits stood beside the clone; HOME was an empty folder. In its
first hour the landing checks of ``.ci/run`` ran beside it in another
fresh clone of the same commit (they passed), and the rehearsal's bench
and power record of run r35 in the working checkout.

Build
-----

The flow, at its default of eight threads, wrote the same filled DEF as
runs r31, r33 and r35 (sha256
``7b7d651ef39ff8d5fd64739efc926aff331f6b3f0a483e0e7f5024d0313cf0bc``).
The whole ``make signoff`` took 2 h 58 min; the sign-off command 8,353 s
at four jobs.

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  size         2 of 2 items passed, 86 s
   PASS  design       14 of 14 items passed, 95 s
   PASS  structure    7 of 7 items passed, 107 s
   PASS  placement    4 of 4 items passed, 109 s
   PASS  grid         7 of 7 items passed, 171 s
   PASS  crossings    12 of 12 items passed, 382 s
   PASS  lvs          7 of 7 items passed, 760 s
   PASS  equiv        6 of 6 items passed, 859 s
   PASS  parasitics   3 of 3 items passed, 2040 s
   PASS  electrical   13 of 13 items passed, 2040 s
   PASS  slack        36 of 36 items passed, 2051 s
   PASS  corners      11 of 11 items passed, 2051 s
   PASS  rtl          6 of 6 items passed, 2240 s
   PASS  macros       11 of 11 items passed, 2839 s
   PASS  coverage     3 of 3 items passed, 3992 s
   PASS  bench        16 of 16 items passed, 4231 s
   PASS  power        4 of 4 items passed, 4355 s
   PASS  exceptions   3 of 3 items passed, 4541 s
   PASS  constrained  19 of 19 items passed, 4544 s
   PASS  clocks       16 of 16 items passed, 4544 s
   PASS  sdc          21 of 21 items passed, 4546 s
   PASS  ir           2 of 2 items passed, 5080 s
   PASS  routing      6 of 6 items passed, 6173 s
   PASS  gatesim      24 of 24 items passed, 7160 s
   PASS  drc          3 of 3 items passed, 8263 s
   PASS  mutants      2 of 2 items passed, 8353 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS baranof_ltm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report's ``release`` flag is set. Items read from the report: setup
+15.3 ps (``func``, SS) and +1.85 ns (``shift``, SS), hold +9.6 ps (FF);
port registers 16.7 ps from the mean of 319.8 ps at SS (``clk``, 931
registers); clock slew 26.7 ps; drop 0.656% on VDD (at a clock tree leaf
buffer at the west edge) and 0.631% on VSS (at histogram SRAM 2); DRC 0
judged violations on the deck's sample of 126 windows, with 209,793
markers in the 17 rules that stock blocks break too; mutants 26 of 30 and
20 of 20; gate-level runs 24 of 24. The power check's workload mean is
64.05 mW with the macros, equal to the figure recorded in run r35, which
the record check matched. The 22 figures of ``baranof_ltm`` in
``runs/signoff.csv`` (recorded in run r31, the bench and power figures again in run r35) equal the
report's within 0.1%.

Own checks
----------

``make signoff`` then ran the project's checks, each even after a failure.
All passed but one:

.. code-block:: text

   PASS slvt_share 7.3% (7750 of 106553 cells, limit 28%)
   PASS gated_flops 97.5% (22909 of 23491 flops; ...; limit 90%)
   PASS port_skew measured ss clk: ... 931 port registers from 303.2 to 331.9 ps ..., 15.1 ps from the mean; ...
   PASS views_pins 900 signal pins agree in LEF, DEF and GDS (274 east, 158 north, 76 south, 392 west); ...
   PASS views_timing ss: 3532 arcs within 5 ps or 3% ...; largest difference +0.5 ps ...
   PASS views_timing ff: 3532 arcs within 5 ps or 3% ...; largest difference +0.4 ps ...
   PASS views_sdc func: clocks 8, port delays 1796, case analysis 1, exceptions 7, other 908 entries agree; clocks clk 680 ps, reg_clk 5000 ps
   PASS views_sdc shift: clocks 24, port delays 1796, case analysis 0, exceptions 3, other 908 entries agree; clocks clk 5000 ps, reg_clk 5000 ps
   PASS views
   FAIL power_ratios full 41.00 mW; quarter 21.49 mW (52.4% of full, limit 40%); idle 4.71 mW (11.5% of full, limit 15%); pins with activity 100.0%, 100.0%, 100.0%: quarter
   PASS latency pixel 17 cycles (min 17, max 17, limit 20); raw 3 cycles (min 3, max 3, exactly 3); ...
   PASS revision   32 tie cells, one of each pair driving its bit
   PASS spares     1638 cells in place, unused
   SCAN PASS: 16 chains, 1565 shift cycles at 5.0 ns
   FOURSTATE PASS: 8 outputs, reset 24 core cycles, run 400 more      (RTL)
   FOURSTATE PASS: 8 outputs, reset 24 core cycles, run 400 more      (netlist)

The power ratios fail on the one-in-four window, as in run r35, with the
same figures; ``make signoff`` therefore ended with exit status 2, and
release 1.2 is not signed off. The miss is listed in the README, the integration notes and
``signoff/pending`` (``target.quarter_power_ratio``). The port-skew
script reads the flow's SPEF and gives 15.1 ps against sign-off's 16.7 ps
from a mean 1.5 ps lower, as in run r33.

Not run
-------

``make rehearsal`` was not run; the rehearsal ECO's bench and power figures
were recorded again in run r35 only.
