Baranof-LTM implementation plan
===============================

Baranof-LTM is hardened as one flat ASAP7 block, ``baranof_ltm``, closed at
1.47 GHz (680 ps) at the SS corner. It holds 18 single-port macros and about
55,000 synthesized cells, which we expect to become 75,000 to 80,000 placed
instances. The pixel path runs north to south through the middle of the
block, the seam statistics sit in the north-east, and the 274 wires of the
raw pass-through cross from west to east between the macro rows. Each size
and budget below is derived, so that a change can be checked against the
same arithmetic.

Sizing
------

The one sizing parameter is ``LANES``, the number of pixels per beat. It is
2, and the RTL accepts 1 to 3. With two lanes the block takes two pixels in
every cycle of the 1.47 GHz clock, or 2.94 Gpixel/s. An 8K frame at 60 fps
needs 7680 x 3840 x 60 = 1.77 Gpixel/s, which is 60.2% of the cycles. One
lane would need 120% for the same stream, so it caps the product at 8K and
30 fps (again 60.2%). Each further lane adds a color lane and a slice, about
10,000 synthesized cells, and widens the pixel ports by 36 bits each way.
``LANES`` stays at 2 unless the first synthesis lands so far from the
estimate below that another value comes nearer the planned 80,000 placed
instances.

Clocks, resets and modes
------------------------

=====================  =======================  ===========  ======================================
item                   ``func``                 ``shift``    notes
=====================  =======================  ===========  ======================================
``clk`` period         0.680 ns                 5.0 ns       core clock, pin at the north centre
``reg_clk`` period     5.0 ns                   5.0 ns       asynchronous to ``clk`` in ``func``
setup uncertainty      20.4 ps on ``clk``,      150 ps       3% of each period
                       150 ps on ``reg_clk``
hold uncertainty       8 ps                     8 ps
``scan_en``            held at 0                free, timed
=====================  =======================  ===========  ======================================

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, both with 5% OCV.
Power and IR drop are judged at TT.

In ``shift`` both clocks run at 200 MHz with the same phase, so that the
register-port flops can sit on a chain with core flops (see Scan). In
``func`` the two clocks have no relation, and every path between them is a
crossing.

Each domain has its own active-low reset pin (``rst_n`` for the core,
``reg_rst_n`` for the register port). The pin is treated like any other
asynchronous input. It is sampled by a two-flop synchronizer in its own
domain, and the synchronized level drives a synchronous, active-high reset
(``core_rst`` in the core) through one more flop. The reset therefore takes
effect and ends three cycles after the pin changes. The ready and
acknowledge flops at the ports are cleared from the synchronizer's earlier
stage, so that no port takes a transfer in any cycle of its domain's reset. We use no asynchronous reset anywhere because
ASAP7 has no scan flop with one, and with every reset synchronous, full scan
needs no reset bypass.

Only control state is reset: valid bits, state machines, counters, flags and
credit counters. Pure data registers are not, because their contents mean
nothing until a valid bit says so, and a reset term would cost a gate in
every data input and load the reset net with thousands of flops. The raw
pass-through has no reset at all. The raw bus has no ready, so nothing can
hold it back, and a core reset in mid traffic would lose the beats and
credits in flight and leave the ISP with fewer credits for good. It is a
plain three-cycle delay line, valid three clock edges after ``clk`` starts.

Units
-----

================  ==========================================================  ================================  ==========
unit              work                                                        memories                          cells
================  ==========================================================  ================================  ==========
pixel input       accepts beats, counts x and y, works out lens, tile and                                       1,000
                  cell positions with their weights
color lanes (2)   bilinear table interpolation, gain and offset per channel,  lens tables, through a column     2 x 5,000
                  rounding, saturation, luma                                  cache shared by the lanes
overlap           16 bins per seam tile and channel, count and both lens      six 256x64                        4,000
histogram         sums
solver            least-squares fit for each tile and channel, shared out     two 256x128 (tables)              8,000
                  between the two lenses and blended toward unity
bilateral grid    splat accumulators per lane, flush, then blur, normalize    eight 256x128 (grid), writes      12,000
                  and tone curve into gains                                   the gains
slice (2)         trilinear gain interpolation, gain on R, G and B,           two 256x128 (gains), through a    2 x 5,000
                  rounding, saturation                                        column cache
output            skid FIFO and AXI4-Stream output                                                              2,500
raw pass-through  three stages in each direction                                                                1,500
register port     request and acknowledge bridge, crossing into ``clk``,                                         6,000
                  register file, staging and shadow registers
================  ==========================================================  ================================  ==========

The estimates add up to 1,000 + 10,000 + 4,000 + 8,000 + 12,000 + 10,000 +
2,500 + 1,500 + 6,000 = 55,000 synthesized cells. Placement then adds hold
buffers, timing repair and the clock tree. The macros have 2,100 data and
control inputs (12 x 138 on the 256x128 macros and 6 x 74 on the 256x64
ones, clock pins aside), and we budget about five hold buffers for each of
them, or about 10,500 cells. That gives 65,500, and repair and the clock
tree are expected to bring it to 75,000 to 80,000 placed instances. The
real count comes from the first placed run and is recorded in runs/. The
ceiling in the locked limits is 160,000, twice the planned count.

Pixel pipeline
--------------

Every stage of the pixel path carries its own valid bit, and no stage ever
stalls. Backpressure from ``pix_out_tready`` is taken up by a skid FIFO at
the output, and the input is throttled ahead of time by credits
(``pix_credit``, a register in the slice) so that an accepted beat always
finds room in the FIFO. Because of this the latency from an accepted input
beat to its output beat is a constant whenever the output is ready, as the
frame-timing sideband beside the block needs. It also means that no stall
signal has to reach every register of both lanes in one cycle, a net that
would be very hard to close at this clock.

======  ==================================================================  ========
stages  work                                                                unit
======  ==================================================================  ========
1       input register                                                      front
3       x interpolation of the table parameters (six 16 x 10 products)      front
3       gain (12 x 16 product), offset, rounding and saturation             front
2       luma, constant coefficients as shift-and-add trees                  front
1       luma bin and weight, choice of gain column                          slice
4       gain interpolation in x for both luma neighbours, then in luma      slice
2       gain product (12 x 16), rounding and saturation                     slice
1       output register, loaded from the skid or from the slice             output
======  ==================================================================  ========

The front has 9 stages and the slice 7, and with the FIFO's one that is 17
cycles of the 20 allowed. The interpolation in y never appears here. It is
done once per column, when the column is loaded into the table or gain
cache, with the weight of the current line, and the first two columns of the
next line are loaded into a second set of column registers during the
current line. Lines can therefore follow each other back to back.

The FIFO must hold every beat that can be in flight behind it when the
encoder stops. That is one beat for each of the 16 stages ahead of it, one
for the output register and one for the cycle that the registered credit
lags, 18 in all. We give it 19 beats of 74 bits (72 data bits, ``tlast``
and ``tuser``), a 17-beat store and a two-entry skid, so that a front one
stage longer would still fit. ``pix_out_tready`` only picks between two
candidates prepared from registers, so it reaches no clock gate. While
``pix_out_tready`` stays high the FIFO stays empty and ``pix_credit`` stays
1, so two pixels per clock are sustained.

Memories
--------

All 18 memories are kit macros, used only through the two wrappers. A
read's data is good for one cycle, the one after the read with ``ce`` high,
and goes directly into a register. Without a write mask every write replaces
the whole word, so any partial update is a read-modify-write.

==================  =============================================  =================================================
macros              organisation                                   access and hazards
==================  =============================================  =================================================
histogram,          macro = 2 x channel + tile bit 4, address =    A pair touches one word in each of three macros.
six 256x64          tile[3:0] x 16 + bin. Each word packs a        Pairs come at most every other cycle, so reads
                    13-bit count and two 25-bit sums, one per      take the even cycles and writes the odd ones. A
                    lens.                                          pair that hits the bin its predecessor is still
                                                                   writing takes the value from a one-entry
                                                                   forward. A bin about to overflow is scaled
                                                                   down, and later pairs enter it at the matching
                                                                   scale.
tables,             two sets of 256 words, address = lens x 128 +  Only the back set is written, by the solver. The
two 256x128         tile row x 8 + tile column. Each word packs    sets change places at the frame start gate,
                    gain and offset (16 bits each) for the three   before any column of the frame is cached, so
                    channels, and bits 127 to 96 are zero.         every column of a frame comes from one set. As
                                                                   long as a solved set has not been swapped in,
                                                                   the overlap port closes after the next
                                                                   ``ovl_in_tlast``.
grid,               macro = luma bin, address = cell row x 16 +    A flush adds the lanes' accumulators for a cell
eight 256x128       cell column / 2. Each word packs two cells of  together and does one read-modify-write per
                    64 bits, each a 33-bit sum and a 21-bit        macro. Because adjacent cells share a word, a
                    count.                                         flush can find its word still being written by
                                                                   the one before, and then takes it from a
                                                                   forward.
gains,              macro = cell row parity, address = (cell row   The grid processor writes them after a frame,
two 256x128         / 2) x 32 + cell column. Each word packs the   and the slice reads them between ``fill_start``
                    eight 16-bit gains of one cell.                and the frame end, so the two never meet. A read
                                                                   of both macros returns two cell rows of one
                                                                   column, which fills a cache column in a cycle.
==================  =============================================  =================================================

The field widths check out at the design point. A 240 x 240 cell holds
57,600 pixels. The unnormalized [1 2 1] blur grows a count by up to 4 in x,
4 in y and 2 in luma (a cell's pixels can fill one bin, but then not its
neighbours), 32 in all. So 1,843,200 needs 21 bits, and 1,843,200 x 4095 =
7.55e9 needs 33. A histogram bin caps at 8,191 pairs, and 8,191 x
4095 = 33,542,145 still fits 25 bits. The 1,536 histogram bins fill the six
256-word macros exactly, as do the 4,096 grid cells in eight macros of 256
words with two cells a word.

Clock gating and operand isolation
----------------------------------

Every register with a load condition is written with an enable, and
synthesis turns each group of registers that shares an enable into one
integrated clock gate (``ICGx*_ASAP7_75t_*``). A gate serves 16 to 64 flops.
Below 16 the gate's own power and area eat most of the saving, and above 64
the gated net and the gate's enable timing get hard to hold. At least 90% of
all flops must end up behind a gate. The ones that are not are mostly
synchronizers and the valid and credit registers that run every cycle.

In the lanes each register group is enabled by the valid bit one stage
upstream. An enable therefore starts at a register one stage back and never
crosses the lanes. This matters because a gate's clock arrives ahead of the
flops it drives, so its enable has less than a cycle to settle.

Multipliers and wide adders take their operands from gated registers, and
those keep their value while the stage is empty, so an idle multiplier does
not toggle. Where an operand comes from logic without a gate, it is masked
with the stage's valid bit.

Each SRAM macro has a clock gate of its own in its wrapper
(``ltm_clock_gate``, an ``ICGx2_ASAP7_75t_L``), because the macro's clock pin
draws about 1.3 pJ on every edge whether or not the macro is accessed. At
1.47 GHz that is about 4 mW a macro, which run r12 measured as 73.5 mW for
the 18 macros in every window, idle included. The gate's enable is the
macro's ``ce``, so the macro sees a clock edge exactly in the cycles in which
it is read or written.

=================  ========  =====================================  ===========================
gate               macros    enable (high in the cycle before the   covers
                             edge that it passes)
=================  ========  =====================================  ===========================
histogram          6         ``ce`` of the macro, from the          one 256x64 macro each
                             histogram's even/odd access schedule
tables             2         ``ce`` of the solver's write or the    one 256x128 macro each
                             table cache's column read
grid               8         ``ce`` of the flush read-modify-write  one 256x128 macro each
                             or the grid processor's pass
gains              2         ``ce`` of the grid processor's write   one 256x128 macro each
                             or the gain cache's column read
=================  ========  =====================================  ===========================

The enable goes through the gate's latch while the clock is low, so ``ce``
must settle within the first half of the period seen at the gate. Because the
macro's read data must be taken in the cycle after the read, and the macro
sees no edge in a cycle without an access, the data output simply holds
between accesses. The gate stands where the macro's clock pin used to, so the
clock tree hangs the gate's clock pin on an early leaf near the macro's
channel (design review DR-13) and the macro's pin sits one gate delay behind
it, about 20 ps.

Every gate has its test enable on ``scan_en``, so in shift every gate passes
the clock and every flop shifts.

Coarse gates
~~~~~~~~~~~~

Run r18 put 4.6 of the 6.9 mW of idle standard-cell power in the clock tree
that feeds the register gates and the flops without an enable, and another
0.4 mW in the register gates themselves, which see every edge even when
closed. A coarse gate per unit therefore stands above the register gates of
each unit that has long stretches without work. Each is an ``ltm_clock_gate``
with its test enable on ``scan_en``, and each enable is the union of the
load conditions of every register below it, so that a register never misses
a load: outside reset, with the enable low, no register below the gate would
change. The enables are made from registers and a few gates, and like the
register gates they must settle while the clock is low at the gate.

=========================  ==============================  ===========================================
gate (module, instance)    enable                          covers
=========================  ==============================  ===========================================
solver (``ltm_seam``,      core reset, solver start or     all of the solver: sequencer, lanes,
``u_solver_gate``)         solver busy                     products, sums, fit engine, table writer
register file              core reset, an access in any    staging, shadow and status registers,
(``ltm_reg_file``,         of its three stages, shadow     frame counter, read data; the three access
``u_file_gate``)           load, frame start, a status     stage flags stay on the free clock
                           event
grid processor             core reset, or the grid         feed chain, luma blur, divider, tone curve
(``ltm_grid``,             sequence neither idle nor in
``u_proc_gate``)           a frame
grid bank, one per bank    capture, adder control or       each bank's read capture, adder controls
(``ltm_grid``,             write data enable of the        and write data; the macro stays behind its
``g_bank[z].u_bank_gate``) banks                           own gate on the free clock
histogram data             a pair in the pipeline, the     read, update and write stages, macro
(``ltm_hist``,             clear, a solver access or a     address and data, captures; the port's
``u_data_gate``)           capture                         input register, frame state, phase, ready
                                                           and stage flags stay on the free clock
color lanes                a beat in stages 1 to 8         both color lanes, the shared left columns,
(``ltm_pix_front``,                                        the inner frame flags
``u_lanes_gate``)
slice lanes                a beat on ``cl_valid`` or in    both slice lanes and the stage flags
(``ltm_pix_back``,         stages 1 to 6
``u_lanes_gate``)
output store               a store write                   the 17 entries of the output FIFO's store
(``ltm_out_fifo``,
``u_store_gate``)
=========================  ==============================  ===========================================

The register file's gate takes the status events from the pixel input, the
only enable term that comes from another unit's logic; the others come from
the unit's own registers.

The tree builder balances the branches behind the gates against the free
ones. With its skew limit at 25 ps it meets the limit by delaying the free
branches, which run in every window: 62 ps of a port register's 330 ps at
SS were such delay in release 1.1 (run r29). At a limit of 54 ps the
builder builds the tree that it would build with no limit, and the clock
group fell by about 0.7 mW in every window, but on the release 1.2
netlist the port registers then spread to 34.2 ps from the mean, over the
limit of 34 ps (run r30). The limit stays at 25 ps. Hanging the gates
earlier instead, so that the gated branches come level with the free ones,
was tried on a tree built without waiting for the gates. The gate pins
loaded the upper nets so much that the free registers came later by 80 ps,
so that needs buffers of its own at the new hanging points and is not part
of release 1.2.

Registers on a port stay on the free clock (behind their register gate only),
so that the port registers keep the tree's mean latency and the port skew
limit: the overlap input register, the pixel input unit, the output
register and valid of the output FIFO, the raw pass-through and the register
port's ``reg_clk`` side. The pixel input unit, the two column caches, the
splat, the gain store and the frame controller have no coarse gate: they
either run in every window with pixels or hold state that the enable would
have to name register by register. The raw pass-through is left ungated
because its first and last stages are port registers.

Scan
----

Plain flops are replaced by scan flops (``SDFH*``) once the floorplan
stands. The 16 chains are stitched after global placement in order of
location, so that each chain follows a short path through its own region,
and their lengths are balanced to within one flop. The chain length is the
flop count over 16, taken from the first stitched run and recorded in runs/.
``SDFHx1`` has only an inverted output, so the data inverts at every flop
along a chain, and a pattern comes out of a chain of odd length inverted.

The ``reg_clk`` flops stand at the start of one chain, followed by a
lockup latch (``DLLx1``) before the first ``clk`` flop. In shift the two
clocks have one phase but separate trees, and the latch gives the hop between
them half a period of hold margin. No chain may end on a synchronizer's first
stage, because that flop must drive only the second stage. A chain ending
there would hang the scan output port and its wire on a node that can be
metastable, and the crossing check fails it.

In ``shift`` ``scan_en`` is free and is timed against the 5 ns period. With
40% of the period outside the block it has 5.0 - 2.0 - 0.15 = 2.85 ns to
arrive at all scan flops and clock gates, and it gets a buffer tree of its
own. In ``func`` it is held at 0 by case analysis.

Spare cells and the revision
----------------------------

From release 1.1 the base layers carry spare cells, so that a late
functional fix needs new metal masks only, and a ``REVISION`` register
whose metal revision such a fix can raise.

The spares are placed by a stage of their own after the first global
placement, on legal sites, and are fixed there, so that the later placement
steps legalize the design around them. Main clusters stand on a 15.5 um
grid over the rows, wherever a cluster keeps 2 um clear of the macro halos.
The pitch comes from the cell count: 1.5% of about 106,000 placed cells is
about 1,600 spares, the channel clusters take about 230 of them, and the
rest makes about 100 main clusters of 14 cells over the free rows. Gates-only
clusters stand at the foot of every macro channel and of the gaps beside
the gains pair, where the capture registers of the macros are, and every
25 um from there towards the channel's mouth, since a register there is up
to 86 um from the nearest free row outside.

=================  ==========================================================================
cluster            cells (all LVT)
=================  ==========================================================================
main               ``INVx2``, ``INVx4``, ``BUFx2``, ``BUFx4``, ``NAND2x1``, ``NOR2x1``,
                   ``AOI22x1``, ``OAI22x1``, ``XOR2x1``, ``AO22x1``, two ``SDFHx1``, one
                   ``ICGx1`` and a ``TIELOx1``
channel            ``INVx2``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AOI22x1``, ``AO22x1`` and
                   a ``TIELOx1``
=================  ==========================================================================

The library has no 2:1 mux, so ``AO22x1`` stands in for one. Every input of
a cluster is tied low by its own tie cell and every output is open. Cells
are named ``spare_cNNN_*`` (main) and ``spare_mNNN_*`` (channel), and the
scan, floorplan and count scripts know them by that prefix. Combinational
spares and tie cells are dont_touch. The spare flops and clock gates are
not, because the scan stitch and the clock tree stage connect them.

Each main cluster's two spare flops hang behind its own spare clock gate.
The gate's enable is the core reset, inverted once from the output of the
reset register (``spares_reset``, driven by ``spares_reset_inv``), and its
test enable is ``scan_en``. The flops' data is tied low, so they load 0 in
every reset, shift with the chains, and then hold 0 with their clock
stopped. The spare gates are sinks of the core tree's free branch like every
other clock gate, so the tree builder balances them with the rest. Hung on
the nearest free-branch leaf after the tree was built, they added up to
60 um of wire to leaves the tree had balanced without them, and the port
registers' clock skew at SS rose to 41.3 ps from the mean against 34 ps
(run r26, first build). Two earlier ways of clocking the flops failed. With
the spare gate's enable tied low, the timer took the flops as unclocked and
the early sign-off run failed its constrained check (DR-19). With the flops
on the clock branch of their nearest register, which the power ratio of one
pixel in four needed, the sign-off equivalence check left 142 of them
undecided (run r24): a flop with no counterpart in the synthesized netlist
is decided only where it is proved constant, and a flop on a gated branch
kept whatever value it started with until its unit first ran. With the
reset enable every spare flop is 0 from reset on.

Each bit of ``REVISION`` is the output of ``ltm_rev_bit``, a ``TIEHIx1`` and
a ``TIELOx1`` side by side. Both cells are dont_touch from the floorplan
on, and the tie clean-ups of the scan stages skip them, because the idle
cell of each pair drives nothing and would otherwise be removed. The 32
cells stand as one group at the centre of the read gates that load them,
beside the register file.

Metal-only changes
------------------

A metal-only ECO starts from the filled database of the base release that it
names and changes connections only: pins are taken off their nets and put on
others, spares are taken into use and revision bits are moved to the other
cell of their pair. The wires of the changed nets are destroyed and routed
again incrementally, and no cell is added, moved, resized or removed, fill
included. The stage clears dont_touch on exactly the cells and nets that it
edits and sets it again afterwards. Where the detailed router stops on a pin
without an access point on a net that the ECO did not touch (DRT-1231), that
net is rerouted too. Each ECO's RTL, model and testbench changes are patches
that are applied to a copy of the base's sources, so the base keeps its own,
and each ECO is signed off against the base database with base layers,
ports, pins and outline frozen. Each release changes the base layers, so
each is a base of its own. The current checkout is built by ``make finish``,
and an older release is built by ``make base`` from its own commit, so the
base of an ECO made for an earlier release does not follow later changes of
the layout scripts.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle twice as long west to east as it is high. It
starts at 63% utilization, counting cells, tap cells and macros.

==============================  ==============================================
quantity                        value
==============================  ==============================================
twelve 256x128 macros           12 x 16.72 x 84.0 = 16,854 um2
six 256x64 macros               6 x 16.72 x 42.0 = 4,213 um2
macros together                 21,067 um2
standard cells, expected        about 13,000 um2
core area at 63%                (21,067 + 13,000) / 0.63 = 54,075 um2
2:1 rectangle                   height = sqrt(54,075 / 2) = 164.4 um
chosen outline                  330 x 165 um = 54,450 um2 (62.6%)
==============================  ==============================================

The first placed run gives the area from which the outline is frozen at RTL
freeze, and that run and the frozen figures are recorded in runs/. The RTL
was frozen with run r12, whose netlist holds 14,559 um2 of cells and 9,390
taps beside the macros. At 63% that gives a core of 337.608 x 169.020 um
(57,063 um2, 626 rows of 6,252 sites) and a die of 341.928 x 173.340 um
(59,271 um2), 2:1 with the long side west to east. The flow now builds this
outline whatever the netlist's area. The standard cells came to about 14,600
um2 rather than 13,000, so the outline is 5% larger than the estimate. The macro
row sets a floor under the long side. Five pairs with 12 um channels and the
gains pair with its 30 um channel take 5 x (2 x 16.72 + 12) + (2 x 16.72 +
30) = 290.6 um, and with a 2 um halo on the outer side of each pair the row
needs about 315 um. A smaller placed area can therefore lower the height but
not much of the width.

Arrangement
~~~~~~~~~~~

::

                reg port, scan       pix_in   clk, rst_n          ovl_in
            +---------------+-------------------------+------------------------+
            | register port | pixel input,            | H0|H1   H2|H3   H4|H5  |  42 um
            | (reg_clk)     | color lanes, luma,      +------------------------+
            |               | splat accumulators      | solver                 |
   raw_in   | stage 1 =================== stage 2 ==================== stage 3 |   raw_out
            | register file, grid processor, slice arithmetic, output FIFO     |
            +------------------------------------------------------------------+
            | G0|G1   G2|G3   S0 |out| S1   G4|G5   G6|G7   T0|T1              |  84 um
            +------------------------------------------------------------------+
                                    pix_out

G0 to G7 are the grid macros, S0 and S1 the gains, T0 and T1 the tables and
H0 to H5 the histogram. The twelve 256x128 macros stand in one row along the
south edge, in facing pairs. A macro's pins are all on one long side (M4,
west in its own orientation), so the west macro of each pair is mirrored and
both pin edges face the channel between them, where the pair's interface
registers and hold buffers stand. Grid and table channels are about 12 um.
The gains channel is about 30 um wide. It carries only the gains' interface
registers and hold buffers, the output registers and the ``pix_out`` pins,
and the output FIFO and the slice's arithmetic are placed above the row
because the channel has no room for them.

With two grid pairs to the west of the gains pair and two grid pairs and the
table pair to the east, the gains channel falls about 25 um west of the
centre line if the gaps between pairs are equal. The ``pix_out`` pins and
the pixel column follow that channel rather than the exact centre.

In the north-east the six histogram macros form three facing pairs against
the north edge, close to the overlap pins. The solver is placed under them,
which puts it above the table pair at the east end of the south row. From
the ``pix_in`` pins the color lanes and then the slice go down the block
toward the gains channel. Table reads go from the table channel in the
south-east to the lanes' column cache, which is filled ahead of each line,
so a register stage on that route costs fill time only. Every macro gets a 2
um halo, and each channel gets soft placement blockages at its mouths, so
that the placer does not crowd the logic where the channel's wires enter.

Pins
~~~~

The pin counts below are taken from the port list of the top at ``LANES`` =
2. Each port's width is evaluated and summed over the edge that its
interface is assigned to.

=====  ========================================================  ===========================  =====
edge   interfaces                                                count                        pins
=====  ========================================================  ===========================  =====
north  ``clk``, ``rst_n``, pixel input, overlap input            2 + (72 + 4) + (77 + 3)      158
south  pixel output                                              72 + 4                       76
west   raw input, register port, scan                            (256 + 16 + 2) + 85 + 33     392
east   raw output                                                256 + 16 + 2                 274
=====  ========================================================  ===========================  =====

The register port's 85 pins are ``reg_clk``, ``reg_rst_n``, ``reg_req``,
``reg_write``, ``reg_ack``, 16 address bits and 32 bits of data each way.
The scan pins are ``scan_en`` and 16 chains in and out. In general the north
edge has 36 x ``LANES`` + 86 pins and the south 36 x ``LANES`` + 4, and the
other two do not depend on ``LANES``.

West and east pins use the horizontal layers M4 and M6, north and south pins
the vertical layers M5 and M7. The register-port and scan pins sit in the
north part of the west edge, next to the register port.

Raw bus
~~~~~~~

The raw bus has 273 wires eastward (256 data, 16 sideband, valid) and the
credit westward. Its pins are on both edges in bit order and at the same
heights, so that the chip's bus runs straight through. Stage 1 stands at the
west edge, stage 2 at the centre and stage 3 at the east edge, which makes
two hops of 330 / 2 = 165 um, each given a full cycle. The bus runs on M4
and M6 in the free band between the south row (84 um plus its halo) and the
histogram row (42 um plus its halo). That band lies between 86 um and 121 um
above the south edge, 35 um high, and the raw pins of both edges stand
within it. In that band M4 has 729 tracks and M6 547, so the bus takes about
a fifth of them.

Routing layers
~~~~~~~~~~~~~~

Signals route on M1 to M7, and M8 and M9 carry only power. The macros
obstruct M1 to M4, so signal wires on M5 to M7 may cross over them.

Power grid
----------

The cells' VDD and VSS rails on M1 are doubled by M2 followpins. Via stacks
run from the followpins to vertical M9 straps of 1.4 um, every 4.8 um for
each net, with each VSS strap 2.4 um east of a VDD strap. Narrow horizontal
M8 straps (0.12 um) lie in the gaps between the rails, one in every gap with
the nets alternating, and join the M9 straps of their net at every crossing,
so that an M9 strap without a feed point still reaches one. A wide M8 strap
cannot be used, because a stack can pass no M8 shape on its way from a rail
to M9, and a rail under an M8 strap would lose every stack (runs r10 and
r13). M3 to M7 carry no straps over the standard cells, only the via stacks,
to leave those layers to the signals. A macro's supply pins are M4 stripes
that run across its whole body, inside its M1 to M4 obstruction. The stacks
for a macro therefore land on those stripes from the M9 straps above the
body, three or four of each net over every 16.72 um macro.

The block is fed from the chip above through a pad array of 16 um pads at
24 um, centred on the die, with VDD and VSS in a checkerboard. Each pad feeds
the M9 straps of its net that lie whole under it, at one point a strap.
Static drop is judged at TT, with each 256x128 macro taken at its Liberty
power plus 1.6 mW and each 256x64 at its Liberty power plus 0.9 mW, and the
standard cells at the power of the testbench workload.

==========================  ===========================================
quantity                    value
==========================  ===========================================
supply at TT                0.70 V
drop limit per rail         3% = 21 mV, shared with the chip's grid
block power (r15)           123 mW = 176 mA a rail
macros (r15)                98 mW, 8.1 mA a 256x128 and 7.1 mA a 256x64
standard cells (r15)        25 mW = 35 mA a rail
M9 per net                  0.401 x 4.8 / 1.4 = 1.37 ohm a square
M8 per net, across rows     0.401 x 0.54 / 0.12 = 1.8 ohm a square
feed array                  16 um pads, 24 um pitch, 15 x 8
==========================  ===========================================

Sizing
~~~~~~

The resistances are the kit's, as sign-off takes them: 0.401 ohm a square on
M8 and M9, and per cut 17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6
and V7, and 6.3 on V8. Most of the current is in the macros, so the grid is
sized from them.

The densest part of the block is a 256x128 macro, 8.1 mA over 16.72 x 84 um,
or 5.8 uA/um2. A pad of one net serves 2 x 24 x 24 = 1,152 um2 of the
checkerboard, which over a macro is 6.7 mA, and it shares that among two or
three straps, about 2.7 mA each. Along a column of pads the next pad of the
same net is 48 um away, and a strap of 0.401 / 1.4 = 0.29 ohm/um that
carries 5.8 uA/um2 x 4.8 um = 28 uA/um between two feeds 48 um apart drops
0.29 x 28e-6 x 48 x 48 / 8 = 2.3 mV at the midpoint. Since the strap term
grows with the cube of the pitch, a 40 um pitch would already use 11 mV of
the 21 mV, before any spreading at the pads or inside the macro.

The pitch is 24 um, five strap pitches, for a second reason. Every macro and
every channel of cells between a pair of macros (8 um of rows between the
halos) must have straps of both nets whole under some pad, or its current
has to run along its straps to the next pad, 40 um or more. A channel has
one or two straps of each net and a macro three or four, so which of them
lie under a pad depends on the alignment. With five strap pitches to the pad
pitch, every macro and every channel of this floorplan has straps of both
nets under pads at any strap offset. With 6 um straps, no offset served at a
24 or 30 um pad pitch. The grid stage checks this and stops where a macro or
channel has no feed point of a net.

The straps are 1.4 um wide, because M9 wires of 1 um and more need 1 um of
spacing along their whole length, which leaves 2.4 - 1.0 = 1.4 um at this
pitch. They give 1.37 ohm a square for each net, slightly less than the
1.5 of the earlier 1.6 um straps at 6 um.

A 256x128 macro has 110 stripes of each net, so its 8.1 mA reaches it
through about 380 stacks, 21 uA a stack. The stack from M9 down to an M4
stripe has one row of five cuts on each via layer, one row because the
stripe is 0.096 um wide, and one cut on V5, about 19 ohm in all, so it
drops 0.4 mV. A 256x64 macro has 55 stripes and drops about 0.7 mV in its
stacks. The drop inside a macro is set by its M4 stripes instead.

The rails draw 35 mA from about 14,000 stacks a net, 2.5 uA a stack on
average. The stacks from the rails are therefore limited to five cuts across
(about 27 ohm each, 0.07 mV), instead of the full strap width. A full-width
stack blocks every M3, M5 and M7 track under its strap, over each rail, which
at 1.4 um in every 2.4 um would close more than half of those layers to the
router.

Both kinds of stack place their cuts at a pitch of 0.1 um. The generated
arrays at the cut layers' own minimum stood 34 nm apart on V6, where the
rules ask for 45 nm, and an SRAM stack of 21 cuts across the strap landed
1.4 um of M7, where M7 allows 640 nm (run r20). Five cuts at 0.1 um keep the
M5 landing at 424 nm and the M7 landing at 432 nm, under their 480 and
640 nm limits (run r21).

The sign-off run of r16 and its estimate are in runs/. The estimate puts
the worst VSS point on the histogram macros, which lie under one row of pads
only, and of its 14.7 mV about 12 come from the M9 straps and 6 from the
macros' M4 stripes, with the two overlapping.

Timing budgets
--------------

Every register-to-register path has the period less the setup uncertainty,
680 - 20.4 = 659.6 ps. The 5% OCV then comes off each path's own cell and
wire delay. Port budgets count from the mean clock arrival at the port
registers, whose clocks must stay within 5% of the period (34 ps) of that
mean.

======================================  ======================================================  ==========
path                                    arithmetic                                              budget
======================================  ======================================================  ==========
pixel and overlap ports, 270 ps out     659.6 - 270                                             390 ps
pixel output port, 340 ps out           659.6 - 340                                             320 ps
raw bus end, 370 ps out                 659.6 - 370                                             290 ps
raw bus hop, 165 um                     register to register                                    659.6 ps
SRAM read, ``rd_out`` to capture        659.6 - 1.1 x 218 (239.8) - flop setup (about 25)       395 ps
SRAM input, register to macro pin       659.6 - 1.1 x 50 (55) - 40 (early macro clock) -        500 ps
                                        flop clock to output (about 65)
macro hold at the pin                   1.1 x 50 + 8                                            63 ps
register port, 2.0 ns out               5000 - 2000 - 150                                       2.85 ns
``scan_en`` in ``shift``                5000 - 2000 - 150                                       2.85 ns
crossings ``clk`` and ``reg_clk``       ``set_max_delay`` of one core period                    680 ps
======================================  ======================================================  ==========

The flop figures are read from the kit's Liberty for ``SDFHx1`` at LVT, at
moderate slew and load (SS here, and FF for the hold case below).

The port budgets apply per interface in both directions, so
``pix_in_tready`` also has 390 ps and ``pix_out_tready`` 320 ps. That is a
short wire and a buffer, so every port register stands next to its pin. The
raw bus gets 290 ps at each end for the same reason, so stage 1 and stage 3
sit at the pins. No path crosses the block from pin to pin. Every ready and
acknowledge output comes straight from a flop. While a frame start is
awaited, the input samples ``tvalid`` and ``tuser`` into a register and
decides a cycle later, so a stray beat is dropped at half rate and the
start-of-frame beat waits at the port until the gate opens.

The macros have only a typical view, so sign-off derates them by 10%. A
read then takes 239.8 ps, which leaves about 420 ps to the capture register
and about 395 ps for the wire once that flop's setup is paid. Note that the
macro's own setup (55 ps with the derate) does not enter this sum. It binds
the macro's inputs, and subtracting it from the read would leave only 365 ps.
So about 400 ps is left for the route from ``rd_out`` to the register that
captures it, and the early macro clock adds about 40 ps to that. On the input
side the same 40 ps is lost, and about 500 ps is left for the wire from the
launching register to the macro pin.

A 12 x 16 product is split over two stages. After the flop's clock to output
and setup, about 570 ps of logic remain, which is 10 to 12 levels of ASAP7
logic at SS. Reducing the partial products takes most of that, so the final
carry-propagate add and the rounding go in the second stage. No path is
multicycle. The crossings between ``clk`` and ``reg_clk`` are bounded by
``set_max_delay`` with ``-ignore_clock_latency`` and have hold removed with
``set_false_path -hold``. The two reset pins enter synchronizers and are
bounded the same way. Apart from these and the case analysis on
``scan_en``, nothing is excepted.

Macro clocking and hold
~~~~~~~~~~~~~~~~~~~~~~~

The macros need 50 ps of hold on every input, 55 ps with the derate, and 63
ps with the hold uncertainty. Left to the tree builder, the 18 macro clock
pins would form a tree of their own whose arrivals spread over the whole
block, and a macro clocked late needs many buffers on each of its inputs.
We take the macro clock pins off the net before clock tree synthesis and
hang each one afterwards on an early leaf of the register tree of its own
channel, about 40 ps ahead of the channel's registers. That leaves 63 - 40 =
23 ps for the data to cover after the register's clock edge.

Our arithmetic gives fewer buffers than the budget here. The launching
flop's clock to output at FF is about 30 ps, so with the full 40 ps advance
the path needs almost no added delay. We keep the budget of about five
buffers an input (10,500 cells) because the advance is set on the slow
corner's tree and shrinks at FF, and OCV and the spread of arrivals within a
channel come on top. The count comes from the first hold repair after the
tree and is recorded in runs/. If it comes out well below the budget, the
placed count falls by up to about 10,000 with it, and the choice of
``LANES`` is checked again against the planned 80,000.

Release 1.1 found the advance missing. The gate in front of each macro
drives the macro's large clock pin and took about 90 ps at SS, not the 20 ps
that the stage allowed for, so the macros were clocked some 25 ps after
their registers, and 2,968 hold buffers stood at the macro inputs (run
r29). From release 1.2 on, each macro's lead is set from its own paths once
the tree stands. Its gate moves to the tree net that gives its write side
20 ps of hold at FF, as long as its write side keeps 80 ps of setup at SS
for the wires to come, and the gate's delay is measured on the first hang.
The read side gains what the write side pays. The lead of each macro is in
the tree stage's log, and run r30 gives the trials.

The block is one flat level, so its timing is already flat and there is no
hierarchy inside it to time across.
