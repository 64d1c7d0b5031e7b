r26: spare flops cleared by the core reset
==========================================

Run r26 is the layout flow of release 1.1 at eight threads, built twice
from synthesis to GDS and views (about 4 minutes each), after the sign-off
equivalence check of run r24 had left 142 spare flops undecided. The first
build (commit d73905c) hung each spare clock gate on a free-branch leaf
after the tree was built; the second (commit c0da77e) leaves the spare gates
on the core clock as sinks of the tree, and is the one kept. The sign-off
command ran its early checks on each placed design, and the equivalence,
clocks, electrical, size, placement, routing, power, slack, constrained and
exceptions groups (the last seven with ``--record``) on each routed one.
The project's own checks ran on both.

Why the spare flops were undecided
----------------------------------

In release 1.1 as built in run r24 the spare flops hung on the clock branch
of their nearest register, their data tied low and no reset. The sign-off
equivalence check matches the registers of the routed netlist with those of
the synthesized one; a spare flop has no counterpart, and such a register is
decided only where it is proved constant. A spare flop on a unit's gated
branch keeps whatever value it starts with until its unit first runs, so it
is not constant from reset, and the check could not decide it. The 54
flops that were decided were not a fixed group: the rtl and equiv checks of
run r24 named different sets of undecided spare flops.

A trial confirmed the cause before the flow changed. A script, not kept,
rewired run r24's filled database: each spare gate's enable to the
inverted core reset, its clock to the clock net of the nearest free-branch
clock gate, and its two flops behind it. The sign-off command's equiv and
rtl checks on that layout passed, 6 of 6 items each.

What changed
------------

=======  ===========================================================================
commit   change
=======  ===========================================================================
d73905c  the spare gate's enable is the core reset, inverted once from the reset
         register (``spares_reset``); its test enable is ``scan_en`` and its two
         flops hang on its gated clock; the clock tree stage hung each spare gate
         on the clock net of the nearest free-branch clock gate after the tree
c0da77e  the spare gates stay on the core clock and are sinks of the tree
=======  ===========================================================================

The flops now load 0 in every reset, since the gate passes the clock while
the core is in reset, shift with the chains, and hold 0 with their clock
stopped in functional use.

First build: spare gates hung after the tree
--------------------------------------------

The equivalence check passed with nothing under the pending row, which the
check then asked to remove, and the early run's constrained check passed
(19 of 19): with an enable that is not a constant, the timer clocks the
flops through the spare gate. The clocks check failed:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 2278 s
     fail port_skew/func/SS/clk: 0.041326 ns (at most 0.034),
       u_raw.data[613]$_DFFE_PP_/CLK at 0.3625, mean 0.3212;
       9 of 931 port registers over

The stage hung the spare gates on leaves 2 to 60 um away from the leaf's
buffer, measured on the routed database, and the tree had been balanced
without them; the extra wire and load made those leaves late. The
project's port skew measurement, which counts 777 port registers of
``clk``, gave 35.5 ps from the mean at SS on this build.

Second build: spare gates in the tree
-------------------------------------

The tree builder now sees the 98 spare gates as sinks of the free branch,
and builds 1,697 tree buffers (1,656 in the first build).

.. code-block:: text

   cts: 98 spare gates on the core clock
   PASS  equiv        6 of 6 items passed, 209 s
   PASS  electrical   13 of 13 items passed, 366 s
   PASS  clocks       16 of 16 items passed, 2054 s
     port_skew/func/SS/clk: 0.014551 ns (at most 0.034), 0 of 931 port registers over
     slew/func/TT: 27.015 ps (at most 60); 0 of 23492 pins over
   PASS  constrained  19 of 19 items passed (early run on the placed design)
   PASS port_skew measured ss clk: 777 registers, insertion delay 355.5 ps mean
     (344.1 to 364.7), skew 20.6 ps, 11.4 ps from the mean

=================================  ===============  ===============  ===========
figure                             r24              r26 (kept)       limit
=================================  ===============  ===============  ===========
setup slack, SS, ``func``          +20.0 ps         +24.3 ps         0
hold slack, FF                     +9.5 ps          +7.9 ps          0
port clock skew from the mean, SS  18.9 ps          14.6 ps          34 ps
clock slew, TT                     50.2 ps          27.0 ps          60 ps
placed cells                       109,360          109,452
cell area                          17,780 um2       17,796 um2
SLVT share                         6.2%             4.7%             28%
flops behind clock gates           97.5%            97.5%            90%
standard-cell power, full load     41.60 mW         40.80 mW
one pixel in four                  39.1%            38.8%            40%
idle, clocks running               11.5%            11.3%            15%
=================================  ===============  ===============  ===========

The slack figures are the sign-off command's (``--record``); the power
figures the project's power check at TT. The spare flops no longer toggle
with a unit's branch, which is why the power fell; the spare gates' clock
pins and the 41 more tree buffers run all the time. On the first build the
ratios were 38.2% and 10.5%.

Checks
------

The flow's checks, the floorplan check (16 chains of 1468 to 1469 flops,
196 spare flops among them; 1638 spares, every register within 16.5 um of
a cluster), the final database check, the project's equivalence check, the
scan shift run (``SCAN PASS: 16 chains, 1565 shift cycles at 5.0 ns``), the
four-state runs and the project's own checks (SLVT share, gated flops, port
skew, views, power ratios, latency) passed on the kept build. The ECO
``eco/rev01`` ran on it with the same result as in run r25: 13 pins moved,
4 spares used, 12 nets changed, no cell added, moved, resized or removed,
and the same worst slack before and after in every scene.

Not run here
------------

DRC, LVS, IR drop, the bench, coverage, mutants and the gate-level runs of
the sign-off command ran only in the release run that follows this one.
