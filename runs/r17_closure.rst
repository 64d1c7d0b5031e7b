r17: macro clock gates, port registers balanced, chains by clock gate
======================================================================

Run r17 is the first build of the RTL with a clock gate in front of each SRAM
macro (commit 0537b79) and of the flow of commit bd772fc. It was built with
``make FLOW_BUILD=build/r17 finish views picture`` at 8 threads, and rebuilt
unchanged (the same DEF, byte for byte) as ``build/flow`` for the sign-off run
of record r18. The sign-off figures here come from
``signoff run --only timing`` on the r17 build.

Port-register skew
------------------

In run r12 the port registers reached 85.3 ps from the mean clock arrival at
SS against 34 ps, led by the slice's output register. Reading the clock paths
of the r15 build (the same flow as r12) showed the cause. The clock stage
takes the 18 macro clock pins off the tree and hangs them afterwards on a
register leaf near each macro. Each macro pin brings 25 fF and up to 60 um of
wire onto a leaf that also clocks port registers::

  12  155.7   61.6  369.1 ^ clkbuf_leaf_234_clk/Y (BUFx12f_ASAP7_75t_L)

That leaf drove the overlap input registers 59 ps after the mean, and a leaf
behind another macro's leaf made the output register late in the same way.

With a clock gate in each SRAM wrapper, the clock stage now hangs the gate's
clock pin instead of the macro's, and it takes a tree buffer of the gate's
own branch. The macro's 25 fF then hangs on the gate alone. After that, a pass
over the port registers moves a late register, or its clock gate, to an
earlier net of its own branch and adds delay buffers in front of an early
one. In r17 it found nothing to move: every port register was already within
10 ps of the mean at the tree.

==========================================  ======================  ======================
figure                                      r12                     r17
==========================================  ======================  ======================
port registers from the mean, SS (signoff)  85.3 ps                 17.1 ps
port registers at the tree (estimate)       346 to 412 ps (r15)     334 to 348 ps
clock skew, all registers (signoff)         not recorded            37.4 ps
clock slew at the pins (signoff)            not recorded            27.7 ps
==========================================  ======================  ======================

The project's own measurement on the routed netlist and its parasitics
(``make check-port_skew``) gives 337.7 ps of mean insertion delay at the
``clk`` port registers at SS (323.7 to 345.6 ps), and 179.5 ps at FF (173.2 to
185.1 ps).

Hold buffers and scan chains
----------------------------

Run r17's cell count record (``r17_cell_counts.rst``) traces the hold
buffers. The scan chains were stitched by location alone and went back and
forth between the branches of different clock gates. Stitching now keeps the
flops of one gate together within a band, and the hold buffers fell from
18,250 to 10,167.

Other changes
-------------

The layout timer counted the core reset synchronizer's first stage as an
unconstrained endpoint. The only path to it starts at ``rst_n``, which had a
max delay but no input delay. An unclocked start leaves the endpoint
unconstrained for that timer, while the sign-off command's check accepts the
max delay. ``rst_n`` now has an input delay against ``clk``, as ``reg_rst_n``
already had against ``reg_clk``, and the max delay still bounds the path. The
flow's check now reports 0 unconstrained endpoints.

The grid of run r16 (see ``r16_ir_pad_array.rst``) is part of this build.

Sign-off timing
---------------

=====================  ==============  ==============  ==============
figure                 r12             r15 flow        r17
=====================  ==============  ==============  ==============
setup slack, SS func   +15.7 ps        +12.3 ps        +1.4 ps
hold slack, FF         +7.6 ps         +7.8 ps         +8.9 ps
setup slack, SS shift  +1.62 ns                        +1.72 ns
cells without fill      not counted     129,182         120,233
=====================  ==============  ==============  ==============

The r15 column is the flow's own report after the ECO, not sign-off, and the
cell row is the own count of the cell count record. Setup
at SS is met with 1.4 ps to spare. The margin shrank with the new grid
(the run r16 record shows the flow's own slack falling from +12.3 to
+2.5 ps with the grid alone). The paths behind that were not traced in this
run.

The timing group passed slack, corners, parasitics, electrical, sdc,
constrained and exceptions. The clocks check failed only on its pending
row, because nothing failed under it any more; the row is removed.
Equivalence of the routed netlist with the RTL (``make equiv``) passed with
no don't-cares for unknown reads.
