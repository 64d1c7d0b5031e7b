r13: an M8 mesh between the M9 straps
======================================

Static drop on r08 read 23.4% on VSS against the 3% limit. The grid had no
horizontal layer above the rails, so an M9 strap without a feed point could
pass its current to a fed strap only through the 0.018 um M2 rails, about
25 ohm a square for each net. This run adds narrow horizontal M8 straps that
tie the M9 straps of each net together. Two builds were taken from the grid
stage through detailed routing and the ECO stage, each in a build folder of
its own on 6 threads, with the frozen outline and macro placement: r13a with
the M9 straps at 12 um for each net as before, and r13b with them at 6 um.
The flow now builds r13b.

The grid as built
-----------------

=========  ===========================  ========  ============================
layer      shape                        width     pitch per net
=========  ===========================  ========  ============================
M1, M2     rails along the rows         0.018 um  0.54 um
M8         horizontal straps between    0.12 um   0.54 um, VDD and VSS
           the rails                              alternating every 0.27 um
M9         vertical straps, also over   1.6 um    6 um (r13a: 12 um), VSS
           the macros                             half a pitch from VDD
=========  ===========================  ========  ============================

The rails reach M9 by via stacks where they cross a strap of their own net.
M8 joins M9 at every crossing of the same net, with the cuts 0.114 um apart.
The macros get stacks from the M9 straps over their bodies down to their M4
stripes, as before. The M8 straps stop at each macro's 2 um halo, because
the macros' stacks pass through M8.

Each M8 strap sits halfway between two rails, 0.135 um from each, which
leaves 0.048 um to the M8 pads of the rails' stacks (spacing 0.04 um). At
0.401 ohm a square, the M8 layer gives each net 0.401 x 0.54 / 0.12 = 1.8 ohm
a square across the rows. The M9 straps give 0.401 x 6 / 1.6 = 1.5 ohm a
square along them (3.0 at 12 um). The r13b database was checked: 313 rows of
straps per net, all 0.12 um wide, every one with its centre 135 nm from the
nearest rails, and about 52,000 um of strap per net.

What failed first
-----------------

The first grid put each M8 strap on a rail of its own net (0.3 um wide, VSS
strap 0.81 um above the VDD strap, 2.16 um pitch). The grid generator took
the offset as the strap's centre, not its edge, and wants the second net's
strap within the first half of the pitch (PDN-0175 at a 1.35 um step). At a
0.81 um step it stopped on 422 channels (PDN-0179), one for each group of
rails from a VDD strap to the next VSS strap, and again with 0.1 um straps.
The generator drops a stack from M2 to M9 wherever any grid shape on a layer
in between overlaps it, a strap of the same net included. So the rail under
each strap lost its only way up, whatever the strap's width. A strap on a
rail could only work with a connection from M2 to M8 along the rail, which
would put a via array on V2 to V7 under every strap and close those layers
to the router. The straps were therefore moved into the gaps between the
rails.

Grid stage and routing
----------------------

=====================================  ==========  ==========  ==========
figure                                 M9 only     r13a        r13b
=====================================  ==========  ==========  ==========
supply connectivity, VDD and VSS       connected   connected   connected
DRC at the grid stage                  0           0           0
router markers after routing, ECO      0, 0        0, 0        0, 0
gcell edges over adjusted capacity     not read    4,266       8,237
WNS after the ECO at SS (ps)           +8.5        +11.3       +12.3
worst hold after the ECO at FF (ps)    +8.2        +9.6        +7.8
design area (um2)                      39,610      39,571      39,693
cells after the ECO                    127,765     127,805     129,164
=====================================  ==========  ==========  ==========

The M9-only column is the committed grid, built on the same frozen outline
shortly before this run. Every edge over the adjusted capacity still had
free tracks. The denser M9 doubles the rails' via stacks, which shows in the
global router's count but not in the detailed router's markers. Where an M9
strap lies half over a macro's edge, its vias onto the M4 stripes are
removed (PDN-0195): 164 arrays under one strap on the M9-only grid and
r13a, 495 under three straps on r13b. Each flow took 12 to 13 minutes from
the grid stage to the ECO on the shared machine.

Static drop
-----------

While sign-off ran, the drop was estimated with the analysis that sign-off
uses, run on the routed DEF with the kit's resistances, the 40 um feed
points of each rail, and the instance powers of the r08 sign-off run. About
76,000 instances match r08 by name, which leaves out part of the cell power,
but the macros, about 80% of it, are all there. On the M9-only build it gave
23.41% on VSS, against the 23.43% of the r08 sign-off.

================  =====  ============  ============  ==================
grid              rail   estimate      worst cell    worst place
================  =====  ============  ============  ==================
M9 only           VSS    23.4% 164 mV  140 mV 19.9%  east table SRAM
r13a              VSS    7.0% 49 mV    28 mV 3.9%    east table SRAM
r13a              VDD    7.8% 54 mV    34 mV 4.8%    east table SRAM
r13b              VSS    4.7% 33 mV    23 mV 3.3%    east table SRAM
r13b              VDD    4.7% 33 mV    26 mV 3.7%    east table SRAM
================  =====  ============  ============  ==================

The worst cells sit at the east edge just above the table SRAMs, near
(334, 88.5) um. The mesh takes the logic's drop down about sixfold, but the
SRAMs still fail. Sign-off gives each 256x128 macro 5.7 mW and each 256x64
macro 5.0 mW, which is the Liberty power of the workload (about 4.1 mW) with
the specification's 1.6 and 0.9 mW added to it, so 98 of the 121 mW are in
the macros. A macro is reached only by the M9 straps of each net over its
84 um body, and the two SRAMs at the east edge lie beyond the last column of
feed points (x = 305 um). With macros only, the east table SRAM drops
49 mV on r13a and 33 mV on r13b, and the interior ones about 23 mV on r13b.

Sign-off
--------

``signoff run`` with ``--only grid,ir -j 4`` on r13a's filled DEF, with the
feed points that its grid stage wrote, took 45 minutes, 40 of them in the
drop check with its gate-level workload. The grid check passed and the drop
failed on both rails, within 0.2% of the estimate:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 330 s
   FAIL  ir           0 of 2 items passed, 2369 s
           fail drop/VDD: 7.955 % (at most 3), 55.7 mV at u_seam.u_tables.g_macro[1].u_sram.u_macro (331.408, 44.064)
           fail drop/VSS: 7.116 % (at most 3), 49.8 mV at u_seam.u_tables.g_macro[1].u_sram.u_macro (331.408, 44.064)

=======  ==============  ==============  ==============  =======
rail     r08 sign-off    r13a sign-off   r13b estimate   limit
=======  ==============  ==============  ==============  =======
VDD      not measured    7.96% (56 mV)   4.7% (33 mV)    3%
VSS      23.4% (164 mV)  7.12% (50 mV)   4.7% (33 mV)    3%
=======  ==============  ==============  ==============  =======

Sign-off has not yet been run on r13b, which the flow now builds, and its
feed points differ from r13a's because the straps moved. Both grids still
miss the limit at the SRAMs, so the next steps are the macros' own feed (a
feed column over the east SRAMs, or straps over each macro that join the
mesh beyond its halo) and the macro power that sign-off is to use.

Tried and not kept
------------------

M8 straps over the macros, in the macro grid, placed between the M4 stripes
(0.12 um at 0.768 um), were meant to spread a macro's current across its
straps. With the 2 um halo the macro grid's straps cover the halos, and the
rails in the 8 um columns between neighbouring macros lost their stacks, so
the generator removed 852 row pieces there (PDN-0253). Without the halo the
grid connected, but the check found 238 end-of-line markers on M4 along the
repair strap in the column between the two table SRAMs, and the macros-only
estimate moved only from 7.0% to 6.5%, since those straps end at the macro's
edge. M9 straps 3.2 um wide at 12 um cut off rails in the same columns.
None of these was routed.
