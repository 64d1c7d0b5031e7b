Baranof-LTM integration notes
=============================

The SoC has one Baranof-LTM, placed between the stitcher and the encoder. The
stitcher's pixels and overlap pairs enter on the north edge, corrected pixels
leave on the south edge toward the encoder, and the ISP-to-encoder raw bus
enters on the west edge and leaves on the east edge three cycles later. The
register port and the scan pins are on the west edge. The block is a hard
macro of one flat level in ASAP7, with its own power grid up to M9.

Hand-off views
--------------

``make views`` builds the hand-off set from the final routed database. The
run that made a hand-off set is recorded in runs/.

=========  ==========================================================  ==================
view       content                                                     corners and modes
=========  ==========================================================  ==================
GDS        the routed layout merged with the kit's cell layouts; the
           18 SRAM cells are empty, for the chip's SRAM layouts
LEF        outline, pins, routing obstructions and the supply straps
Liberty    timing model of every port, clock insertion included        SS and FF, ``func``
netlist    routed gate-level netlist, scan chains stitched
SPEF       parasitics extracted from the routed layout
SDC        ``baranof_ltm_func.sdc``: clocks, port budgets, case         ``func``
           analysis and exceptions of the functional mode
SDC        ``baranof_ltm_shift.sdc``: clocks, port budgets and          ``shift``
           exceptions of scan shift
=========  ==========================================================  ==================

Each Liberty view is written in a session that has only its own corner
loaded, so that the FF view carries the fast clock to output and does not
hide a hold miss at the chip. The views are written from constraints without a
driving cell on the clock port, because a driver there would be counted into
every arc. The layout tool's timer writes them, and it adds the delay of
inputs that switch together where one net drives two pins of a gate, which a
timer without that term leaves out: on four pixel inputs (``pix_in_tdata``
bits 12, 15, 20 and 22) the views' setup and hold arcs are up to 12 ps more
pessimistic than such a timer reads the routed netlist (run r19). The views
check compares them with the routed netlist in the timer that wrote them.

Each SDC view holds one mode, with its port budgets counted from the
routed clock tree's mean arrival (a ``-reference_pin`` at a port register).
The views check compares each with its mode's constraints read alone on the
final database: clocks and periods, port delays, case analysis, exceptions
and the rest, entry by entry.

The kit has no layout for its SRAM macros, so their cells in the GDS are
empty, as in the kit's own merge, and the chip places the SRAMs' own
layouts there. The block's wires end on the macros' LEF pins, and the
block's supply stacks end on the macros' M4 supply stripes, whose shapes
come with the SRAM layout. The power figures at idle, at one valid pixel in four and at full
load come from the testbench's workload windows and are recorded in runs/.

Clocks
------

============  ===================  ===================  ===================================
clock         ``func``             ``shift``            notes
============  ===================  ===================  ===================================
``clk``       1.47 GHz (680 ps)    200 MHz (5.0 ns)     core clock, pin at the north edge
``reg_clk``   200 MHz (5.0 ns)     200 MHz (5.0 ns)     register port, pin at the west edge
============  ===================  ===================  ===================================

In ``func`` the two clocks are asynchronous to each other, and the block
crosses between them itself. In ``shift`` they must come from one source on
the same rising edge, with the two edges no more than 100 ps apart at the
block's pins, because one scan chain runs from ``reg_clk`` flops into
``clk`` flops through a lockup latch. The block is timed with a setup
uncertainty of 3% of each period (20.4 ps on ``clk`` in ``func``, 150 ps at
5 ns) and 8 ps for hold, so the chip's own jitter and skew at the pins must
stay inside those figures.

The Liberty views give the clock insertion from the ``clk`` pin to the
block's registers at each corner, and the chip balances its tree to that
figure. The table gives the mean arrival over all registers of each clock,
which the port budgets count from, and the spread of the port registers
around it. Release 1.1 is run r29 (sign-off's clocks check on the r27
design), release 1.2 run r33 (sign-off's clocks check on the release build
of commit 7c9133e; the port registers' range from ``make check-port_skew``
on sign-off's parasitics, which gives the same means within 0.1 ps).

=======  ============  ======  =========  ============  ================  ==============
release  clock         corner  registers  mean arrival  port registers    from the mean
=======  ============  ======  =========  ============  ================  ==============
1.1      ``clk``       SS      931        326.9 ps      320.1-341.5 ps    14.5 ps
1.1      ``clk``       FF      931        197.9 ps      187.5-205.2 ps    10.4 ps
1.1      ``reg_clk``   SS      73         360.7 ps      359.5-361.1 ps    1.2 ps
1.1      ``reg_clk``   FF      73         209.1 ps      205.7-210.5 ps    3.4 ps
1.2      ``clk``       SS      931        319.8 ps      303.1-334.9 ps    16.7 ps
1.2      ``clk``       FF      931        194.5 ps      186.1-204.6 ps    10.2 ps
1.2      ``reg_clk``   SS      73         344.1 ps      343.0-344.0 ps    1.1 ps
1.2      ``reg_clk``   FF      73         200.5 ps      198.1-201.2 ps    2.4 ps
=======  ============  ======  =========  ============  ================  ==============

A chip that balanced its tree against release 1.1 must move its ``clk``
arrival at the block 7.1 ps later at SS and 3.4 ps later at FF for release
1.2, and ``reg_clk`` 16.6 ps and 8.6 ps later, or take the difference out
of its margins: the pixel inputs and the raw bus ends lose it in setup and
the encoder's capture of ``pix_out`` in hold. The Liberty views of each
release carry its own arcs.

The coarse clock gates (implementation plan,
Coarse gates) put the registers of gated units behind two gates, and the
tree balances the rest against them. The ``reg_clk`` tree is small, so its root waits behind
delay buffers until its registers come near the core registers' mean (24.3
ps later at SS and 6.0 ps later at FF in release 1.2, sign-off's clocks check), which is
what ``shift`` needs of the two clocks. The chip must therefore bring
``clk`` and ``reg_clk`` to the block's pins on one edge in ``shift``, within
the 100 ps stated above.
Every port budget below counts from the mean clock arrival over the
block's registers, not from the clock pin.

Resets
------

Each clock domain has its own active-low reset, and either may be asserted
alone at any time. The pin is synchronized inside the block, so it may
change asynchronously, but it must stay low for at least two periods of its
clock, and that clock must be running. The domain leaves reset three cycles
after the pin rises.

================  ================================================================================
reset             effect
================  ================================================================================
``rst_n``         The pixel pipeline, histogram, grid, solver, frame state and register file return
                  to their reset values, so the configuration is lost. Tables and gains become
                  invalid and read as unity. ``pix_in_tready`` and ``ovl_in_tready`` are held low
                  through the reset and through the 256-cycle memory clear after it, and the
                  register port acknowledges nothing until the core is out of reset.
``reg_rst_n``     Only the ``reg_clk`` side of the register port is reset. ``reg_ack`` is low from
                  the fourth ``reg_clk`` edge after the pin falls until the reset ends. The
                  configuration in the core is kept, and a request still held when the reset ends
                  is served as a new request.
either            The raw pass-through is not reset. It keeps moving beats and credits through a
                  reset of either domain.
================  ================================================================================

At power-up both resets must be asserted, in either order, before either is
released. The core reset gives the ``reg_clk`` side of the register port its
first state.

Note that an access started while the core is in reset waits for its
acknowledge until the core is out of reset. A bus master with a time-out must
allow for the reset pulse plus the three cycles of the synchronizer.

A core reset in the middle of a frame leaves the stitcher with the rest of
that frame to send. The block drops those beats at one every two cycles
until the next start of frame, which for most of an 8K frame takes longer
than one frame period, so the stitcher is held off past its next frame
start. The frame-timing delay line beside the block must be reset with the
core for the same reason.

Port budgets
------------

The chip's logic outside the block gets the time below, counted from the
mean clock arrival over the block's registers. Every ``-min`` delay is 0,
so the chip must hold each input for at least zero time after that edge.
Inputs are modelled as driven by ``BUFx4_ASAP7_75t_L`` and outputs as loaded
with 5 fF, except the raw outputs, which are loaded with 10 fF because their
endpoints are far.

====================  ===============================================  =================  ======
interface             ports                                            outside the block  output load
====================  ===============================================  =================  ======
pixel input           ``pix_in_*``, both directions                    270 ps             5 fF
overlap input         ``ovl_in_*``, both directions                    270 ps             5 fF
pixel output          ``pix_out_*``, both directions                   340 ps             5 fF
raw pass-through      ``raw_in_*``, ``raw_out_*``, both directions     370 ps             10 fF
register port         ``reg_*`` against ``reg_clk``                    2.0 ns             5 fF
scan                  ``scan_*``                                       40% of the period  5 fF
====================  ===============================================  =================  ======

For an input the figure is the latest arrival at the pin, and for an output
it is the time that the chip's path from the pin to its capture register
needs, setup included. No path crosses the block from pin to pin, since
every ready and acknowledge output is driven from a flop.

Pins
----

================  =====  ==================================================
edge              pins   interfaces
================  =====  ==================================================
north             158    ``clk``, ``rst_n``, pixel input, overlap input
south             76     pixel output
west              392    raw input, register port, scan
east              274    raw output
================  =====  ==================================================

The counts are at ``LANES`` = 2. West and east pins are on M4 and M6, north
and south pins on M5 and M7, and the LEF gives every position. The block
uses M1 to M7 for signals and M8 and M9 for power, so the chip routes no
signal over it.

The raw bus pins are in bit order on both edges, and each bit leaves on the
east edge at the height where it enters on the west, inside one band between
the macro rows. The chip's raw bus therefore runs straight through the block
without crossing itself. Data, sideband and valid are delayed by exactly 3
cycles, and the credit returns 3 cycles after it arrives. The ISP's credit
loop is 6 cycles longer than without the block, and its credit pool must
cover that. Because nothing in the pass-through is reset, ``raw_out_valid``
and ``raw_in_credit`` are unknown for the first three cycles after ``clk``
starts, and after a scan test they carry shifted data for three cycles. The
encoder and the ISP must ignore them until ``clk`` has run three functional
cycles.

Power
-----

The block's supply pins are its M9 straps, which run south to north over the
whole core. They are 1.4 um wide, and each net has one every 4.8 um, with
each VSS strap 2.4 um east of a VDD strap. The chip feeds them from above
through an array of pads that covers the whole block, and the sign-off
command computes the block's drop with exactly that array. A pad lands on every strap of its own
net that lies whole under it, which is two or three straps.

==========================  ===================================================
feed array                  value
==========================  ===================================================
pad                         16 x 16 um, landing on the M9 straps
pitch                       24 um in x and in y (five strap pitches)
pads                        15 columns x 8 rows, centred on the die
first pad (south-west)      VDD, centred at (2.964, 2.670) um
nets                        checkerboard, VDD where column + row is even
pads a rail                 60 VDD, 60 VSS
feed points                 168 on VDD straps, 172 on VSS straps
==========================  ===================================================

The outer pads hang about 5 um over the die edge, so that the pads reach
over every macro and every channel between macros. Only the part of a pad
that lies over a strap feeds the block. The grid stage writes the points,
one on each strap under each pad, into its power sources report, and the
sign-off configuration lists the same points. A pad array of another pitch
or phase needs the block's straps to be placed again, because at some
alignments a macro or a channel of cells gets no strap of one net under any
pad (run r16).

The chip's pads must carry about 3 mA each on average and up to about 7 mA
over the macro rows, at the sign-off power of 123 mW (176 mA a rail at
0.70 V). The static drop inside the block is budgeted at 2.2% of the supply
(15 mV) on each rail, from the pads to the worst cell or macro pin. That
leaves 0.8% (6 mV) of the chip's 3% per rail for the chip's own grid and
bumps, up to these pads. The measured figures and the run that made them
are in the table.

=====  ====================  =======================  ======
rail   drop in the block     worst place              run
=====  ====================  =======================  ======
VDD    1.11% (7.8 mV)        histogram SRAM 4         r16
VSS    2.13% (14.9 mV)       histogram SRAM 1         r16
VDD    0.50% (3.5 mV)        standard cells, west     r18
VSS    0.59% (4.2 mV)        histogram SRAM 1         r18
VDD    0.40% (2.8 mV)        clock tree buffer        r20
VSS    0.71% (5.0 mV)        clock tree buffer        r20
VDD    0.42% (2.9 mV)        grid bank 0 SRAM         r21
VSS    0.63% (4.4 mV)        histogram SRAM 2         r21
VDD    0.66% (4.6 mV)        clock tree buffer, west  r33
VSS    0.63% (4.4 mV)        histogram SRAM 2         r33
=====  ====================  =======================  ======

These figures take the macros at their own Liberty power with 1.6 mW added
to each 256x128 and 0.9 mW to each 256x64, as the specification asks. Run
r16 is the design before the macro clock gates, in which about 98 of the
123 mW were in the 18 macros. Run r18 is the first design whose macros
are clocked only when accessed, run r20 the design with the coarse clock
gates, whose worst points were clock tree buffers in the east half of the
core, and run r21 the released design, whose grid stacks have five cuts at a
0.1 um pitch (implementation plan, Power grid); its worst points are SRAMs. Run r33 is release 1.2, whose worst VDD point is a clock tree leaf buffer at the west edge. The budget of 2.2% a rail stands, so that a
later change to the macros' activity does not eat into the chip's share.

Power figures
~~~~~~~~~~~~~

Power at TT from the testbench's workload, over the three windows of 2,400
cycles that the bench marks, from the routed netlist with its parasitics
and the activity of a gate-level run of each window (``make
check-power_ratios``). The windows drive:

============  ================================  ===================  ==================
window        pixel lanes                       overlap pairs        raw bus
============  ================================  ===================  ==================
full load     a beat every cycle on each lane   one every 2 cycles   a beat every cycle
one in four   one beat in 4 cycles per lane     one in 8 cycles      a beat every cycle
idle          nothing offered                   nothing offered      nothing offered
============  ================================  ===================  ==================

The clocks run in every window. Release 1.2 with the present workload case
is run r35 (the layout of runs r31 and r33). The rows marked "raw 1 in 4"
come from an earlier case, whose one-in-four window ran the raw bus at one
beat in four: release 1.1 from run r29 (the r27 design), release 1.2 from
run r31. The macro column is the SRAM models' own Liberty power, without
the specification's analysis figures, and rests on their typical-only
views, so it is an estimate.

========================  ========  ===========  ==============  ======  ============  =======  =====
window                    release   sequential   combinational   clock   cells total   macros   total
========================  ========  ===========  ==============  ======  ============  =======  =====
full                      1.1       19.50        10.10           11.20   40.80         31.40    72.2
full                      1.2       19.10        10.40           11.50   41.00         31.40    72.4
one in four               1.2       8.21         6.54            6.74    21.49         10.10    31.6
one in four, raw 1 in 4   1.1       6.15         3.77            5.92    15.84         10.10    25.9
one in four, raw 1 in 4   1.2       6.03         3.87            6.07    15.97         10.10    26.1
idle                      1.1       1.17         0.14            3.28    4.59          2.32     6.9
idle                      1.2       1.14         0.18            3.39    4.71          2.32     7.0
========================  ========  ===========  ==============  ======  ============  =======  =====

Power is in mW. In release 1.2 the standard cells draw 52.4% of full load
in the one-in-four window and 11.5% at idle, against the specification's
40% and 15%: the one-in-four limit is missed. The raw pass-through runs at
full rate in both the full and the one-in-four window and draws about
7.4 mW there, 18% of full load (its 822 flops 2.98 mW; port buffers,
repeaters and clock leaves the rest; ``make power-units``, run r35). Were
the rest of the block to draw exactly a quarter of its full-load power
above idle, the window would still draw 47%, and 38.5% only with no idle
power at all. Release 1.2 aimed at 5% less
power at full load and missed it (its release note gives the attempts).
Most of the idle power is the clock tree that feeds the register clock
gates.

Frame timing
------------

The frame-timing sideband runs in a delay line of fixed length beside the
block, so the block's pixel latency must not vary. It is 17 cycles by
design, within the limit of 20, from the cycle a beat is accepted at
``pix_in`` to the cycle its output beat is presented on ``pix_out``. The
testbench measures it as ``pixel_latency_cycles``, and the delay line is set
to that figure as recorded in runs/. The sideband must enter the delay line
in the cycle its beat is accepted (``pix_in_tvalid`` and ``pix_in_tready``
both high), because the block may hold a beat at its input, as it does with
each start of frame.

The latency is fixed only while ``pix_out_tready`` is high. When the encoder
holds it low, the block keeps accepting beats only as far as its output FIFO
has room, and the beats that wait there fall behind the sideband. The
encoder must therefore keep ``pix_out_tready`` high wherever the sideband is
used.

The block takes two pixels per clock for as long as the stitcher sends them
and the encoder is ready. The overlap port takes at most one pair every two
cycles. We budget 32,768 cycles (22 us) for the grid processor after each
pixel frame, and 65,536 cycles (45 us) for the solver after each
``ovl_in_tlast``. The next start of frame is held at the input until both have
finished. To keep the stitcher from stalling there, the vertical blanking
and the time of ``ovl_in_tlast`` must leave both of them that long before
the next frame starts.

Scan
----

The block has 16 scan chains, with ``scan_in[15:0]`` and ``scan_out[15:0]``
on the west edge, and every flop is on one of them. The chains are balanced
to within one flop, and their length is recorded in runs/ from the first
stitched layout. The scan flops have only an inverted output, so data
inverts at every flop along a chain, and the netlist view gives the order.

In ``shift`` both clocks run at 200 MHz on one edge, as described under
Clocks, and ``scan_en`` is high. ``scan_en``, ``scan_in`` and ``scan_out``
each have 40% of the 5 ns period outside the block (2.0 ns). Inside, the
enable has its own buffer tree to every scan flop and clock gate. In
``func`` the block is timed with ``scan_en`` held at 0, so the chip must
keep it low in functional operation.

Spare cells and metal-only changes
----------------------------------

From release 1.1 the block carries about 1,600 spare cells (1.5% of its
cells) in its base layers, so that a late functional fix costs metal masks
only. They stand in about 100 main clusters on a 15.5 um grid over the
standard-cell rows and in gates-only clusters at the foot of every macro
channel and every 25 um up it, so that every register is within 25 um of a
cluster. A main cluster holds ``INVx2``, ``INVx4``, ``BUFx2``, ``BUFx4``,
``NAND2x1``, ``NOR2x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1``, ``AO22x1``,
two scan flops and a clock gate, a channel cluster six of those gates. All
are LVT, with inputs tied low by the cluster's own tie cell and outputs
open. Their names start with ``spare_`` and carry the cluster
(``spare_c012_nand2x1``). The spare flops are on the scan chains and hang
behind their cluster's spare clock gate, whose enable is the core reset and
whose test enable is ``scan_en``: they load 0 in every reset, shift with the
chains, and hold 0 with their clock stopped in functional use. A metal-only
ECO that takes a spare flop into use moves the gate's enable to the logic
that needs it. The spare report of the flow lists every spare by
cluster and location.

``REVISION`` (0x0030) reads 0x1200 in release 1.2 (base release 0x12,
metal revision 0x00), and read 0x1100 in release 1.1. Each bit comes from a
tie-high and a tie-low cell side by side
(``u_regs.u_file.g_rev_bit[i].u_rev_bit``), and a metal-only change flips it
by moving the bit's net to the other cell. Software should read
``REVISION`` to tell releases and metal revisions apart, since ``ID`` does
not change.

A metal-only ECO is made for one base release, 1.1 or 1.2, and is built as
``make eco-metal ECO=eco/NAME`` from the filled database of that base.
Release 1.2 is built from the current sources, and release 1.1 from its own
commit (``make base BASE=1.1``). Its connection edits, and the patches of
RTL, model and testbench that it stands for, are kept in ``eco/NAME/``,
whose notes describe them. The stage routes only the changed nets and writes
its own GDS, netlist, SPEF and views into ``build/eco/NAME/``. Each ECO has
its own sign-off configuration with the release's locked limits, in which
the sign-off command compares the layout with the base database and fails on
any change to the base layers, ports, pin shapes or outline. The rehearsal
ECO ``eco/rev01`` is a trial and is not released.

Software
--------

The frame geometry is programmable, and software must give the block its
reciprocals as well as the sizes. Registers are written to staging copies
and take effect only at a frame start after the update bit (``CONTROL[0]``)
is set, which the load clears. The register map is in the interface
specification.

A typical start after a core reset is:

1. Write ``CELL_W``, ``ROW_H`` and ``SEAM``.
2. Write ``RECIP_CELL_W``, ``RECIP_TILE_W`` and ``RECIP_ROW_H`` as
   round(2^20 / ``cell_w``), round(2^20 / (2 x ``cell_w``)) and
   round(2^20 / ``row_h``).
3. Write ``RIDGE``, ``WEIGHT_CAP`` and the 64 ``TONE`` points, if they differ
   from their reset values.
4. Write 1 to ``CONTROL``.

The first frame after a core reset waits for this. Its start-of-frame beat is
held at the input until the configuration has been loaded, so the stitcher
may start sending before software has finished.

======================  ===========  ===========  ================
frame                   ``CELL_W``   ``ROW_H``    reciprocals
======================  ===========  ===========  ================
7680 x 3840             240          240          4369, 2185, 4369
3840 x 1920             120          120          8738, 4369, 8738
======================  ===========  ===========  ================

``cell_w`` must be a multiple of 2 x ``LANES`` (4 at two lanes) and at
least 8, ``row_h`` at least 2, and ``cell_w`` x ``row_h`` at most 57,600.
``RECIP_ROW_H`` is 20 bits wide so that the shortest rows fit.

To change the configuration later, software writes every staging register
it needs and then sets the update bit, and writes no staging register again
until ``CONTROL[0]`` reads 0. The staged values are then loaded together at
the next frame start, never during a frame. A write that lands between
setting the bit and the load would be loaded with the rest, which is the one
way to split a geometry change across frames. ``FRAME_COUNT`` counts frame
starts, and the sticky ``STATUS`` bits report stream errors and are cleared
by writing 1.

What was run and what was not
-----------------------------

Each figure in these notes names the run that made it. The figures of
release 1.2 come from one layout, the design of commit 7c9133e, which runs
r31, r33, r35 and r36 built to the same filled DEF. Release 1.2 is not
signed off: its one-in-four power window draws 52.4% of full load against
the specification's 40% (run r35, with the workload case whose one-in-four
window runs the raw bus every cycle). Run r36 ran ``make signoff`` in a
fresh clone of commit 51e35d0, which holds that case and one SDC view per
mode: the sign-off command gave SIGNOFF PASS with its release bars
(``runs/r36_release_1_2_signoff_views.rst``), and of the project's own
checks (SLVT share, gated flops, port insertion delay, the views check,
power ratios, latency, the scan shift through all 16 chains and the
four-state runs of the RTL and the netlist) all passed but the power
ratios. Run r33 is an earlier sign-off run of the same layout, with the
workload case of that time, and the figures that name it are its own.
Releases 1.1 and 1.0 were signed off (runs r27 and r22) with their
one-in-four figures measured with the raw bus at one beat in four in that
window. Figures of release 1.1 and of earlier designs (the drop history,
the view arcs of run r19) come from the runs they name.

``signoff/pending`` holds five rows of the project's own, none of which
names a sign-off check: the one-in-four power target (52.4% against 40%,
run r35) and the four aims of release 1.2 that were missed (power and
cells at full load, and the idle and one-in-four ratios against release
1.1's).

The DRC deck runs on a sample of 126 of the die's 630 windows in each
run; the sign-off runs of release 1.2 (r33 and r36) found no judged
marker. The SRAM cells of the
GDS are empty, and the sign-off command takes them as black boxes with
their LEF pins, so the spacing between the block's wires at an SRAM pin and
the SRAM's own metal is left to the chip's DRC with the SRAM layout: with
the kit's abstract, whose supply stripes stand 24 nm beyond its pins, the
deck marks 286 M4 end-spacing markers at those pins, inside the black box
(run r21).

Timing paths that touch an SRAM, the macros' power and with it the IR drop
rest on the SRAMs' typical-only views and are estimates. Power figures come
from a gate-level run without cell delays, so glitch power is left out. No
flat timing with the chip's top level was run, and no dynamic drop or
electromigration analysis was run; the kit's technology files carry no
current limits.
