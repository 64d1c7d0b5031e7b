r23: spare cells, the revision group and hold repair that spares setup
=======================================================================

Run r23 is the layout flow of release 1.1 at eight threads, built three
times as the spares' clocking was decided: with the spare flops behind their
own spare gate (build t11, first placement), on the free core clock (t11)
and on the clock branch of the nearest core register (t11b, commits b3ec46b
and e91a042, the one kept). Each build ran from synthesis of the RTL of
commit 9a55491, which adds ``REVISION``, to GDS and views in about 16
minutes. The sign-off command ran its early checks on each placed design,
and the slack, constrained, power and record groups on the last one.

What changed
------------

=======  ===========================================================================
commit   change
=======  ===========================================================================
9a55491  ``REVISION`` at 0x0030 from 16 tie cell pairs; model, bench run ``revision``
b3ec46b  spare stage after the first global placement; revision tie cells dont_touch
         and kept by the tie clean-ups; floorplan and final database checks judge
         both; hold repair keeps 20 ps of setup slack
e91a042  spare flops on the clock branch of the nearest core register
59a966d  ``runs/signoff.csv`` recorded from this build
=======  ===========================================================================

Spares
------

The stage places 98 main clusters on a 15.5 um grid and 38 gate clusters in
the macro channels and in the gaps beside the gains pair, fixed on legal
sites (``runs/spares.png``: main clusters blue, channel clusters red, the
revision group green, macros grey). From the stage's report:

.. code-block:: text

   spares: 1638 cells in 98 main and 38 channel clusters, 1.59% of 103300 standard cells
   registers: 23295, distance to the nearest cluster 11.7 um at the 95th percentile,
     22.2 um at most (u_seam.u_hist.capture_en\[5\]$_SDFF_PP0_, cluster m33)
   c000 spare_c000_ao22x1 AO22x1_ASAP7_75t_L 24.786 9.720
   c000 spare_c000_flop0 SDFHx1_ASAP7_75t_L 26.244 9.720
   c000 spare_c000_gate ICGx1_ASAP7_75t_L 25.272 9.720
   c000 spare_c000_tie TIELOx1_ASAP7_75t_L 24.138 9.990
   m000 spare_m000_nand2x1 NAND2x1_ASAP7_75t_L 25.164 5.130

The stage's figures are taken at the global placement. On the placed design
the floorplan check measures the registers from each cluster's centre:

.. code-block:: text

   PASS scan         16 chains of 1468 to 1469 flops, 196 spare flops among them
   PASS spares       1638 cells in 136 clusters (1.49%), every register within 16.5 um of one
   PASS check_floorplan: 8 checks on build/flow/3_4_place.odb

The 1.49% counts taps among the cells. The grid pitch came from the cell
count: 20 um gave 56 main clusters (0.9%) and 14.5 um gave 122 (1.9%).

How the spare flops are clocked
-------------------------------

With the flops behind the cluster's spare gate, enable tied low, the early
sign-off run on the placed design failed its constrained check, as the
plan's review had feared (DR-19). The flops launch nothing the timer sees:

.. code-block:: text

   FAIL  constrained  17 of 19 items passed, 411 s
     fail endpoints/func: 84 endpoints are unconstrained: scan_out[11], scan_out[13],
       scan_out[6], scan_out[9], u_back.column_offset[6]$_SDFFE_PP0P_/SI and 79 more

On the free core clock the early run passed (``PASS constrained 19 of 19``),
but the project's power check failed: the 196 flops, 98 spare gates and the
tree out to them drew about 1.7 mW in every window.

==================================  ========  ========  ========  ===========  ======
spare flops clocked from            full mW   quarter   idle      gated flops  SLVT
==================================  ========  ========  ========  ===========  ======
release 1.0 (no spares, r21)        40.60     38.3%     10.2%     97.5%        4.4%
core clock (t11)                    42.40     40.9%     14.1%     96.7%        7.2%
nearest register's branch (t11b)    41.60     39.1%     11.5%     97.5%        6.2%
==================================  ========  ========  ========  ===========  ======

Figures are standard-cell power at TT from the project's power check; the
limits are 40% and 15%. On the nearest register's branch, which for most
clusters is a unit's coarse or register gate, the spare flops toggle only
while that unit works, and the early run's constrained check still passes
(``PASS constrained 19 of 19``). An ECO that needs a free-running spare flop
moves its clock pin in metal.

Setup at SS
-----------

Release 1.0 lost 6 ps of setup at SS when the grid's stacks changed (r19
+17.5 ps, r21 +11.3 ps), on ``pix_out_tready`` into
``u_back.u_out.out_payload[50]``. Timed on both routed designs with the
sign-off parasitics, the path itself lost 29 ps. It had no detours (its
two-pin nets route at 0.99 to 1.05 times their pin span); the grid reached
it through the routability term of the detailed placer's last improvement,
which gave a different placement, after which the tree and the repairs
differed. Most of the loss was a hold buffer (24 ps at SS) that hold repair
put on the capture flop's data pin, shared with the port path, to guard
``skid[50]`` into ``out_payload[50]``. Hold repair now keeps 20 ps of setup
slack (``place(hold_setup_margin)``) and buffers side branches instead. The
repair then also recovers setup to that margin, which is why the SLVT share
rose.

========================  ============  ============  ======
build                     setup SS      hold FF       SLVT
========================  ============  ============  ======
r21 (release 1.0)         +11.3 ps      +8.8 ps       4.4%
t11b (release 1.1)        +20.0 ps      +9.5 ps       6.2%
========================  ============  ============  ======

The t11b figures are the sign-off command's (``--only slack`` with
``--record``). The new worst path is a lane multiplier of the pixel front.

Checks seen to fail
-------------------

The final database check counts both tie cells of every revision bit and
every spare of the stage's report, in place and unused. On a copy of the
filled database with one idle revision cell removed and one spare moved by
ten sites it failed, and it passes on the build:

.. code-block:: text

   FAIL revision   {bit 13 has no tie_hi cell}
   FAIL spares     {spare_c010_nand2x1 moved}
   FAIL check_final: 2 of 2 checks failed on bad_final.odb
   PASS revision   32 tie cells, one of each pair driving its bit
   PASS spares     1638 cells in place, unused

The floorplan check's spares verdict failed on the same copy
(``spare_c010_nand2x1 not fixed``).

Not run here
------------

DRC, LVS, IR drop, the clock checks and the views check ran only in the
release run r24. The power figures come from the project's check, not the
sign-off command's own power group, whose figure (62.9 mW with macros) went
into the record.
