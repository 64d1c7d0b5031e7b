r16: feed through a pad array, and M9 straps every 4.8 um
=========================================================

The present design (r15, built with the grid of run r13b) still missed the
drop limit at sign-off, by about the figure that r13 had estimated. The
worst point was the east table SRAM, which lies beyond the last column of
the 40 um feed points. This run replaces those points with the pad array
that the chip will feed the block through, moves the M9 straps so that
every macro and every channel of cells lies under pads of both nets, and
narrows the via stacks from the rails. The grid stage and everything after
it were rebuilt from the same netlist on 6 threads, in 10 minutes.

Before: r15
-----------

``signoff run --only power,ir -j 4`` on the r15 layout, with its 32 feed
points a rail::

  PASS  power        4 of 4 items passed, 1942 s
        fail drop/VDD: 4.8837 % (at most 3), 34.2 mV at u_seam.u_tables.g_macro[1].u_sram.u_macro (331.408, 44.064)
        fail drop/VSS: 4.8767 % (at most 3), 34.1 mV at u_seam.u_tables.g_macro[1].u_sram.u_macro (331.408, 44.064)
  figures: power_mw=123.13

The block draws 123.1 mW at TT, 98.3 mW of it in the macros. To see where
the drop comes from, we repeated the analysis that sign-off uses on the same
DEF with the same instance powers, which gave the same 34.2 mV, and then set
one group of layers at a time to almost no resistance.

=================================  ======================  ============================
layers made ideal                  worst VDD drop          where
=================================  ======================  ============================
none                               34.2 mV                 east table SRAM
M9                                 13.6 mV                 east histogram SRAM
M8                                 15.1 mV                 grid SRAM 1
V4 to V8                           23.5 mV                 east table SRAM
M1, M2, V1 to V3                   19.8 mV                 gains SRAM 0
=================================  ======================  ============================

No single layer dominates. The current of the two east SRAMs runs 30 um
west to the last column of feed points, through the M9 straps, the M8 mesh
and the rails together, so every layer on that path counts.

What failed first
-----------------

A pad array over the old straps (1.6 um every 6 um) did not feed every
macro. With 28 um pads the grid stage stopped::

  Error: pdn.tcl, 115 pdn: no VSS feed point over u_grid.g_bank\[3\].u_bank.u_ram.u_macro

At 24 um, in a 14 x 7 array, every macro had feed points, but the channel
between grid SRAMs 0 and 1 had its one VDD strap in the gap between two pad
columns. Its cells were then fed from 60 um to the north, and the estimate
read VDD 3.21% (22.5 mV at a clock buffer at (28.2, 30.0)) against VSS
1.36%. We then counted, for each strap pitch, pad pitch and strap offset,
which macros and channels have a strap of each net whole under a pad. With
6 um straps no offset served at a 24 or 30 um pad pitch, and with 4.8 um
straps at a 24 um pad pitch every offset did. The grid stage now checks
every macro and every channel, and stops on the old strap pitch::

  Error: pdn.tcl, 139 pdn: no VDD feed point over u_grid.g_bank\[1\].u_bank.u_ram.u_macro

The channel check was added after the r16 build, and on the same grid it
writes the same 168 and 172 points.

The first grid at 4.8 um kept the 1.6 um straps, and the router's checker
found 140 M9 spacing markers at the grid stage, one between every pair of
straps, since M9 wires of 1 um and more need 1 um of spacing along their
length. The straps are now 1.4 um wide, and the grid stage is clean.

Fix
---

=======================  ==============================  ==================================
item                     r15                             r16
=======================  ==============================  ==================================
M9 straps                1.6 um, 6 um a net              1.4 um, 4.8 um a net
M9 per net               1.50 ohm a square               1.37 ohm a square
stacks from the rails    full strap width (44 V2 cuts)   6 cuts across
feed                     40 um bumps, 1 point each       16 um pads at 24 um, 15 x 8,
                                                         1 point on each strap under a pad
feed points              32 VDD, 32 VSS                  168 VDD, 172 VSS
=======================  ==============================  ==================================

The M8 mesh and the stacks onto the macros' M4 stripes are unchanged, since
their share of the drop is small at these currents. The plan's power grid
section gives the sizing. The stacks from the rails carry under 3 uA each,
so six cuts serve, and the router gets back most of the M3, M5 and M7
tracks under the straps.

After
-----

Estimate on the routed r16 DEF with r15's instance powers (the same
instances but for about 4,000 repair and hold buffers)::

  VDD: 1.06% 7.4 mV at u_seam.u_hist.g_macro\[4\].u_sram.u_macro (302.6880, 150.3360)
  VSS: 2.10% 14.7 mV at u_seam.u_hist.g_macro\[1\].u_sram.u_macro (232.5280, 149.9520)

``signoff run --only power,ir,routing,grid,macros -j 4`` on the r16 layout,
with the 168 and 172 feed points that its grid stage wrote::

  PASS  macros       11 of 11 items passed, 142 s
  PASS  routing      6 of 6 items passed, 1296 s
  PASS  power        4 of 4 items passed, 1623 s
  FAIL  ir           2 of 4 items passed, 2015 s
          fail pending/drop/VSS: nothing fails under the pending row baranof_ltm:ir:drop/VSS: remove the row
          fail pending/drop/VDD: nothing fails under the pending row baranof_ltm:ir:drop/VDD: remove the row
  figures: wire_length_um=7.7512e+05 power_mw=123.5

The grid check passed its 7 items as well. Both drop items passed::

  drop/VDD: 1.1123 % (at most 3), 7.79 mV at u_seam.u_hist.g_macro[4].u_sram.u_macro (302.688, 150.336)
  drop/VSS: 2.1297 % (at most 3), 14.9 mV at u_seam.u_hist.g_macro[1].u_sram.u_macro (232.528, 149.952)

The ir check failed only on the two pending rows of the drop, which are
now removed.

==================================  ==================  ==================
figure                              r15                 r16
==================================  ==================  ==================
drop VDD, sign-off                  4.88% (34.2 mV)     1.11% (7.8 mV)
drop VSS, sign-off                  4.88% (34.1 mV)     2.13% (14.9 mV)
worst place                         east table SRAM     histogram SRAMs
DRC at the grid stage               0                   0
congested gcells at global route    7,944               32
overflow left by the first reroute  2,821               none reported
router markers after routing, ECO   0, 0                0, 0
WNS at SS after the ECO (flow)      +12.3 ps            +2.5 ps
worst hold at FF after the ECO      +7.8 ps             +10.2 ps
design area                         39,693 um2          39,654 um2
cells after the ECO                 129,164             127,086
==================================  ==================  ==================

The congestion report counts the gcells over their adjusted capacity. The
narrow stacks took it from 7,944 to 32, which is the change that the denser
M9 needed. Slack after the ECO fell by 10 ps. The placement differs from
r15's because the grid's blockages moved, and the flow's last report is
not sign-off timing, so we have not traced that change to the grid.

The worst point is now on the histogram SRAMs in the north row. Each is
42 um tall and lies under one row of pads only, and with M9 made ideal the
estimate fell from 14.7 to 2.1 mV there, with the macros' M4 made ideal to
8.9 mV. What is left is the current along the straps over those SRAMs and
across their stripes, not the feed.

Not run
-------

Sign-off DRC, LVS and timing were not run on r16. The grid stage's own
check of the router's rules passed, and the routing, grid and macro checks
of sign-off passed. The macro power is still each SRAM's own Liberty power
plus the specification's figure, so the drop will fall once the macros'
clocks are gated when idle. The stacks keep one V5 cut each, as the grid
generator builds them, which adds about 12 ohm a stack and was left alone.
