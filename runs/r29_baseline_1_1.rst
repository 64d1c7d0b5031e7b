r29: baseline of release 1.1
============================

Release 1.2 is judged against this record. The flow of commit 2a11c3a,
whose design files equal those of c0da77e, was rebuilt at eight threads in
a fresh build folder. Its filled DEF has sha256 ``b28b68f5...a7216``, and
its figures equal those of run r27 (109,452 placed cells, 17,796 um2 of
cell area). Run r27's own DEF was not kept, so the DEF itself could not be
compared.

Placed cells by group
---------------------

Counted by ``flow/cell_groups.py`` from the filled DEF and the synthesized
netlist, as in run r17. A cell is synthesized when its instance name is in
the synthesized netlist. Hold buffers are traced forward through other hold
buffers to the pins that they serve, and a buffer that serves two classes is
counted in both.

================================  ==========
group                             r29 (1.1)
================================  ==========
synthesized cells                 92,342
SRAM macros                       18
tap cells                         8,383
hold buffers                      7,241
repair buffers and inverters      5,304
clock tree buffers                1,730
port buffers                      885
spare cells                       1,638
tie cells                         311
scan lockup latch                 1
placed, taps included             117,853
placed, taps left out             109,470
================================  ==========

Sign-off's placed count of 109,452 is the last row less the 18 macros, so
it leaves the taps out. The sum that the review quoted (109,452 - 93,279 -
8,383) took the taps out twice. Of the 93,279 cells that synthesis wrote,
92,342 keep their names in the layout, and the layout adds 17,110 cells.

=========================  ==========
hold buffers end at        r29 (1.1)
=========================  ==========
scan inputs (SI)           1,218
data inputs (D)            2,743
macro inputs               2,968
other pins                 333
=========================  ==========

Clock group by part of the tree
-------------------------------

``make clock-power`` splits the clock group of each power window
(gate-level workload run, TT, routed parasitics) by part of the tree. The
gates are the clock gates on the free clock, among them the macros' own
gates and the spares', and the gates behind gates are the fine gates below
the coarse ones.

=====================  =====  =======  =======  =======
part, mW               cells  full     quarter  idle
=====================  =====  =======  =======  =======
tree above the gates   199    2.468    2.468    2.468
gates                  265    0.779    0.383    0.198
gates behind gates     369    0.873    0.325    0.015
gated branches         1,466  6.436    2.144    0.007
free branches          65     0.596    0.596    0.596
clock group            ..     11.20    5.92     3.28
=====================  =====  =======  =======  =======

The tree above the gates and the free branches draw 3.06 mW in every
window, 93% of the idle window's clock group.

Arrival at the port registers
-----------------------------

``flow/report_clock.tcl`` walks each port register's clock path back to
the port on the routed database with the flow's extraction. A stage is a
cell with the wire after it. A buffer that drives nothing but one other
buffer counts as balancing.

==================  ========  ========
ps, mean            SS        FF
==================  ========  ========
route from root     18.8      11.0
tree levels         225.8     136.0
balancing           62.2      35.8
clock gates         23.1      13.6
arrival             330.0     196.4
==================  ========  ========

The tree builder balances the gated branches against the free ones by
delaying the free ones. On an average port register, 62 ps of its 330 ps
are such delay, and the port registers stand 11.5 stages from the port.

Port registers
--------------

The clock tree stage and ``signoff/checks/port_skew.tcl`` now share one
definition (``flow/port_registers.tcl``): registers at the ends of timed
paths from the input ports and at the starts of timed paths to the output
ports, through logic, scan ports included, the two reset pins left out. On
this build it gives 931 port registers of ``clk``, the count of sign-off's
clocks check. The old definition, which followed the ports through
repeaters only, found 777. It missed 155 registers that reach a port
through logic: the pixel input's staging registers behind their hold
multiplexers (72 of them), counters and status flags whose state reaches a
ready or status output, and the flops at the ends of the scan chains. It
also counted the first stage of the core reset synchronizer, which is a
crossing and no port register.

The other half of the mismatch was the mean. Sign-off measures the port
registers against the mean arrival over all registers of the clock, the
same mean that the port budgets count from, and the old script took the
port registers' own mean. The script now does the same as sign-off. Run on
sign-off's own netlist and SS parasitics of this build
(``make check-port_skew`` with them), it reads:

.. code-block:: text

   ss clk: mean arrival 326.9 ps over all registers; 931 port registers
     from 320.1 to 341.5 ps (their own mean 332.2), 14.5 ps from the mean
   ff clk: mean arrival 197.9 ps over all registers; 931 port registers
     from 187.5 to 205.2 ps (their own mean 198.1), 10.4 ps from the mean

Sign-off's clocks check on the same build (``signoff run --only clocks``)
gives 931 port registers, a mean of 326.9 ps at SS and 197.9 ps at FF,
14.55 ps from the mean at SS, with the same worst register
(``u_raw.data[551]`` at 341.5 ps). The two agree within 0.1 ps.

Clock gate enables
------------------

The same report times every clock gate's enable at SS: 634 gates, worst
enable slack 45.7 ps, one under 50 ps and 16 under 100 ps.
