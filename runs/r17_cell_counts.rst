r17: cell counts by lane count, and what the layout adds
=========================================================

The plan expected about 55,000 synthesized and 80,000 placed cells at
``LANES`` = 2, and the first full pass gave about 94,000 and 128,000. This
record gives the synthesized counts at the other lane counts and breaks the
layout's own cells down by cause, before and after the changes of run r17.

Synthesis at one, two and three lanes
-------------------------------------

Synthesis only, with the same script, libraries and constraints, on copies of
the RTL whose only change is the default of ``LANES`` in the top. The two-lane
row is the synthesis of run r15 (commit 0a4391f); the others were run on that
commit's RTL.

=========  ====================  ===============  =====================
``LANES``  synthesized cells     of them flops    worst slack estimate
=========  ====================  ===============  =====================
1          78,663                20,337           -78.7 ps
2          94,333                23,294           -179.0 ps
3          110,522               26,251           -105.3 ps
=========  ====================  ===============  =====================

Each lane costs about 16,000 cells. The slack column is synthesis's own
estimate with ideal clocks and before any repair, so it shows only that no
count is far off the clock. At three lanes the count passes the 110,000
cells that sign-off handles in one level. ``LANES`` stays 2.

What the layout adds
--------------------

Counted by instance name in the filled database (``7_1_fill``), filler and
decap cells left out. A cell counts as synthesized when its instance name is
in the synthesized netlist. The scan flops keep their names through the swap.

=====================================  ==================  ==================
group                                  r15                 r17
=====================================  ==================  ==================
synthesized cells and macros           93,459              93,866
hold buffers                           18,250              10,167
repair buffers and inverters           5,683               4,741
clock tree buffers                     2,053               1,865
port buffers                           816                 642
tap cells                              8,383               8,383
tie cells and remapped gates           537                 568
scan lockup latch                      1                   1
total                                  129,182             120,233
=====================================  ==================  ==================

Run r15 is the build of commit 0a4391f. The hold buffers were the largest group. Each was traced forward through
other hold buffers to the pins it serves:

====================================  ======  ======
hold buffers end at                   r15     r17
====================================  ======  ======
scan inputs (SI) of flops             10,206  1,457
data inputs (D) of flops              4,565   5,246
macro inputs (wd_in, addr_in, ...)    3,781   3,497
====================================  ======  ======

Most of them served scan paths, from one flop's QN straight into the next
flop's SI. The chains were stitched by location only, so a chain went back and
forth between flops of different clock gates, whose branches of the tree
differ by 20 to 30 ps at FF (for example 186 ps against 213.5 ps at two
neighbours in the pixel front, run r15). A link from an early branch into a
late one needs delay for hold. That cause is not one that the design needs, so
the stitching now keeps the flops of one clock gate together within a band
(``flow/scan_stitch.tcl``), and most links join two flops of one gated
branch. The SI hold buffers fell from 10,206 to 1,457 endpoints.

The macro inputs need their buffers: the macros' 50 ps hold time (55 ps with
the derate) is larger than a flop's clock to output at FF, even with the
macro clock about 40 ps early. The data-input group comes from the skew
between gated branches on short functional paths.

Not checked
-----------

The counts at one and three lanes come from synthesis alone; neither was
placed. The per-endpoint grouping counts an endpoint once per hold buffer
chain that reaches it, so the second table gives endpoints, not buffers.
