r27: release 1.1 sign-off from a fresh clone
============================================

Run r27 is ``make signoff`` in a fresh clone of commit c0da77e, with the
locked limits beside the clone so that the lock check ran. The flow rebuilt
the block from synthesis to GDS and views at eight threads in about 4
minutes, with a synthesized netlist and a filled DEF identical byte for byte
to those of the kept build of run r26. The sign-off command then ran every
check at four jobs in 58 minutes, with the rehearsal run r28 beside it,
and the project's own checks followed.

Verdict
-------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 588 s
     registers: 23393 of 23393 registers' next states proved equal to the synthesised netlist
   PASS  clocks       16 of 16 items passed, 1735 s
   PASS  drc          3 of 3 items passed, 3362 s
   PASS  mutants      2 of 2 items passed, 3480 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS baranof_ltm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1 is signed off, with its one-in-four power figure measured with
the raw bus at one beat in four in that window. The 29 checks that passed are lock, placement,
size, structure, grid, design, LVS, crossings, equiv, parasitics,
electrical, slack, corners, power, macros, IR, coverage, exceptions,
constrained, clocks, sdc, routing, rtl, bench (12 runs), gate-level runs
(24 of 24), DRC, mutants, goals and record (24 of 24 figures within 2% of
``runs/signoff.csv``). ``signoff/pending`` is empty.

``signoff run --release`` on the same build, at four jobs, passed as well:

.. code-block:: text

   SIGNOFF PASS baranof_ltm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

=================================  ==============  ==============  ===========
figure                             r24             r27             limit
=================================  ==============  ==============  ===========
setup slack, SS, ``func``          +20.0 ps        +24.3 ps        0
setup slack, SS, ``shift``         +1.90 ns        +1.96 ns        0
hold slack, FF                     +9.5 ps         +7.9 ps         0
port clock skew from the mean, SS  18.9 ps         14.6 ps         34 ps
clock slew, TT                     50.2 ps         27.0 ps         60 ps
IR drop, VDD and VSS               0.42%, 0.63%    0.46%, 0.63%    3%
DRC, judged markers                0 (126 windows) 0 (126 windows)
stock markers, not judged          212,352         210,603
placed cells                       109,360         109,452
mutants caught                     26 of 30, 20/20 26 of 30, 20/20 85%, 70%
=================================  ==============  ==============  ===========

The worst setup path at SS is ``pix_out_tready`` into
``u_back.u_out.out_payload[62]``; the worst hold path at FF is
``reg_addr[0]`` into ``u_regs.u_bridge.hold_addr[0]``. The port skew counts
931 port registers of ``clk`` (14.6 ps from a mean of 326.9 ps at SS).

The project's own checks
------------------------

All ran after the sign-off command on the same build and passed:

.. code-block:: text

   PASS slvt_share 4.7% (5121 of 109452 cells, limit 28%)
   PASS gated_flops 97.5% (22909 of 23491 flops; limit 90%)
   PASS power_ratios full 40.80 mW; quarter 15.84 mW (38.8% of full, limit 40%);
     idle 4.59 mW (11.3% of full, limit 15%)
   PASS latency pixel 17 cycles (min 17, max 17, limit 20); raw 3 cycles
   PASS views_timing ss: 3532 arcs within 5 ps or 3%; largest difference +0.9 ps
   PASS views_timing ff: 3532 arcs within 5 ps or 3%; largest difference +0.4 ps
   PASS revision   32 tie cells, one of each pair driving its bit
   PASS spares     1638 cells in place, unused
   SCAN PASS: 16 chains, 1565 shift cycles at 5.0 ns
   FOURSTATE PASS: 8 outputs, reset 24 core cycles, run 400 more

The port skew measurement, the views pin check and the four-state RTL run
passed too.

Not run here
------------

DRC ran on 126 of the die's 630 windows, the draw of the sign-off command's
default seed. The SRAMs are black boxes with their LEF pins in DRC and LVS,
and their timing, power and drop rest on typical-only views.
