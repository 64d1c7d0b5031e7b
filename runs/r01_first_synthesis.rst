r01: first synthesis of the full RTL
====================================

The first RTL with every unit of the top was synthesized flat at 680 ps
against the functional constraints, with registers kept by name, clock gates
of 16 to 64 flops and the LVT and SLVT libraries at SS.

==========================  ===========  =========
figure                      plan         r01
==========================  ===========  =========
synthesized cells           55,000       97,060
registers                                21,159
clock gates                              455
standard-cell area (um2)    13,000       14,091
SLVT share of cells         under 28%    9.3%
==========================  ===========  =========

The cell count is 1.8 times the plan's, mostly because synthesis builds the
adders and products with many small cells, while the area is within 10% of
the estimate. The floorplan is sized from the area, so the outline comes out
at 337.4 x 168.8 um, close to the planned 330 x 165 um.

Registers by unit: grid 4,967, pixel input and color lanes 4,892, slice and
output 4,108, seam 3,815, register port 2,526, raw pass-through 822.

``LANES`` stays 2. The count is under the 110,000 synthesized cells that
sign-off handles on this machine, and the throughput target of two pixels
per clock needs two lanes. A third lane would add about 25,000 cells.

The estimate misses the clock by 103 ps (FLOW-042) on the histogram update,
``u_seam.u_hist.update_pair`` to ``u_seam.u_hist.macro_wdata``, about 33
levels of logic in one stage. Run r02 shows what is left after placement.
