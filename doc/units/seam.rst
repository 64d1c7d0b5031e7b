Seam correction unit
====================

The seam unit (``ltm_seam``) measures how the two fisheyes disagree along
their seams and turns that into the lens tables of the next frame. Overlap
pairs are binned by lens A's value into a histogram of 32 seam tiles, 3
channels and 16 bins. When the overlap frame ends, the solver reads and clears
the histogram, fits ``B = g A + o`` for every seam tile and channel, splits
the correction between the lenses, blends it toward unity across each lens's
16 x 8 table and writes the result into the back half of a double-buffered
table. The frame controller swaps the halves at the next frame start gate.

The unit has four parts, one module each: the histogram (``ltm_hist``, with
the bin update in ``ltm_hist_update``), the solver sequencer and datapath
(``ltm_solver``), its divider lanes (``ltm_solver_lane``) and fit engine
(``ltm_solver_fit``), and the table store (``ltm_table_store``). The C model
is ``model/seam.c``, and it is bit-exact with the RTL in every table word and
every histogram word.

Ports
-----

===============================  =====  ======================================================
port                             dir    meaning
===============================  =====  ======================================================
``ovl_in_tdata[76:0]``           in     seam tile [76:72], lens B RGB [71:36], lens A RGB [35:0];
                                        each RGB field laid out as a lane of ``pix_in_tdata``
                                        (R in [11:0], G in [23:12], B in [35:24] of the field)
``ovl_in_tvalid``                in     AXI4-Stream valid
``rst_early``                    in     core reset one cycle ahead of ``rst``, clears the
                                        ready flop only
``ovl_in_tready``                out    a register output, see below
``ovl_in_tlast``                 in     last pair of an overlap frame
``pix_frame_end``                in     pulse at the end of every pixel frame that ends with
                                        its last line; a frame cut by an early start of frame
                                        is not a frame end here
``table_swap``                   in     pulse, only while ``set_ready`` is 1
``set_ready``                    out    a solved set waits in the back half
``solver_busy``                  out    a solve runs, or an ended frame waits to start one
``status_missing_ovl_last``      out    pulse, sets STATUS bit 3
``tab_rd_en``, ``tab_rd_addr``   in     front table read, data on ``tab_rd_data`` one cycle later
``tab_rd_data[127:0]``           out    straight from the front macro
``tab_valid``                    out    the front half holds a solved set
``cfg.ridge``                    in     RIDGE register
``cfg.weight_cap``               in     WEIGHT_CAP register
===============================  =====  ======================================================

Histogram
---------

Bin word
~~~~~~~~

Each pair updates one bin per channel, the bin ``A div 256`` of its seam
tile. The bins live in six 256 x 64 macros, macro ``2 x channel + tile[4]``
at address ``tile[3:0] x 16 + bin``.

=======  ======  ==========================================================
bits     name    meaning
=======  ======  ==========================================================
[17:0]   ``n``   pairs in the bin, saturating at 262,143
[21:18]  ``e``   exponent of both sums
[42:22]  ``sa``  sum of lens A values, scaled by 2^-e
[63:43]  ``sb``  sum of lens B values, scaled by 2^-e
=======  ======  ==========================================================

A full seam tile brings up to 230,400 pairs a frame, so the count never
saturates in a regular frame. The true sums reach 230,400 x 4095, about
2^29.8, which is why the sums carry an exponent rather than a fixed scale.
The mean of a bin is ``sa x 2^e / n``.

Update rule
~~~~~~~~~~~

A pair with values ``a`` and ``b`` (12 bits) changes the word as follows, in
this order:

1. A bin with ``n`` = 262,143 is left as it is.
2. If either sum is 0x1FF000 or more (its bits [20:12] all set), both sums
   are halved with rounding to odd, ``s = (s >> 1) | (s & 1)``, and ``e``
   increases by one.
3. The dither is ``d = rev15(n mod 2^15) >> (15 - e)``, the low ``e`` bits
   of the count in reversed order.
4. ``sa += (a + d) >> e`` and ``sb += (b + d) >> e``.
5. ``n += 1``.

The threshold of step 2 leaves room for one more step of at most 4095, so a
sum never overflows. Every pair is added at the current scale, so each pair
keeps the same weight within rounding. Over any 2^e consecutive pairs the
dither takes every value from 0 to 2^e - 1 once, and ``sum((v + d) >> e)``
over such a block is exactly ``v``. The reversed order spreads the dither
values within a block, so a slowly changing value gains no drift from where
it falls in the block. With lens A at 2000 and lens B at 2000 for 222,208
pairs and 2200 for the last 8,192, the bin ends with ``e`` = 8 and the stored
means 2000.000 and 2007.111, which is the true mean. A rule that halved the
count along with the sums would give every pair after a halving twice the
weight of the pairs before it, so the last rows of the tile would decide the
mean.

We halve with rounding to odd rather than to nearest even because it needs
no carry, so the halving fits the first stage of the update (see Timing).
Both are free of bias. The exponent never passes 10, because a sum only
halves after it has reached 2^21 - 2^12 at the current scale and the true
sum stays below 2^30.

Pipeline and port
~~~~~~~~~~~~~~~~~

The macros alternate: even cycles read, odd cycles write, five cycles from
the read to the write. Even and odd count from the end of reset. A pair
accepted in cycle ``t`` is read in the first even cycle ``r`` from ``t + 2``
on, and its word is captured from the macro in ``r + 1``. The update takes
two cycles, ``r + 2`` and ``r + 3``, and leaves the new word in the write
data register, and the macro writes it in ``r + 5``.

Pairs come at most every two cycles, so the two pairs ahead may still be
writing the bin that a pair reads. Its bin is compared in the read cycle with
the pair in the update stage (written at ``r + 3``) and with the pair in the
write stage (written at ``r + 1``). On a hit the first update stage takes the
newest of their words instead of the captured one:

==========================  ==========================================
hit                         word taken in ``r + 2``
==========================  ==========================================
pair one ahead              write data register
pair two ahead only         write data register when no pair was one
                            ahead, else the copy of the previous
                            write data
none                        the captured word
==========================  ==========================================

``ovl_in_tready`` is a register. It is low

* during reset and the 256 cycles of the clear that follows it,
* in the cycle after every accepted pair,
* from the cycle after the frame ends until the solver has read and cleared
  the whole histogram.

The frame ends at an accepted pair with ``ovl_in_tlast``. When a complete set
still waits for its swap, the solver does not start, so the port stays low
until ``table_swap`` and the read-out that follows it. A second overlap frame
therefore never overwrites a set that has not been used.

A missing ``ovl_in_tlast`` is covered by the pixel frame ends. A frame cut
by an early start of frame is not a frame end here. An overlap
frame is open from its first accepted pair. The first ``pix_frame_end`` while
it is open is noted, and a second one ends the frame as if the last pair had
carried ``ovl_in_tlast``. ``status_missing_ovl_last`` pulses in the next
cycle and the solver runs on what was collected. A pair accepted in the
cycle of that second ``pix_frame_end`` still belongs to the frame. When a
``tlast`` pair is accepted in the same cycle, the frame ends normally and no
status is set.

Solver
------

Sequence
~~~~~~~~

The solver starts when the frame has ended, the update pipeline is empty,
no set waits (``set_ready`` = 0) and no solve runs. ``solver_busy`` is raised
from the cycle after the frame ends, unless a set waits, so that the frame
start gate cannot load new register values between the end of the frame and
the start of its solve. The solve therefore uses the RIDGE and WEIGHT_CAP
values that were in force when its frame ended, or, for a frame that waited,
those loaded at the gate that swapped the waiting set. It handles the 96 seam
tile and channel groups in row order (tile row ``r`` = 0 to 15, then macro
``m`` = 0 to 5), each group being the 16 bins of macro ``m`` at addresses
``r x 16`` to ``r x 16 + 15``. A group is read in four batches of four bins.
A batch takes 21 cycles: four reads, four clearing writes of the same words
and the divisions. Four divider lanes turn the bins into weights and means,
a product pipeline forms ``w a``, ``w b``, ``w a a`` and ``w a b``, and the
group sums go to the fit engine while the next group is read. When the six
fits of a tile row (three channels of seam 0 and seam 1) are in, the row's
16 table words are written. The histogram is released after the last batch,
and ``set_ready`` rises after the last table word.

A whole solve takes 8,178 cycles from the start to ``set_ready`` in the
forward testbench case, of which 8,066 pass before the overlap port reopens.
The limit is 10,000.
The schedule does not depend on the data, except that a fit of an empty
group takes two cycles instead of at most 79.

A group's sums wait in the accumulators until the fit engine takes them, and
the next group's first bin overwrites them. The sequencer does not start a
group while the one before the last still waits, but it relies on a fit being
shorter than a group (84 cycles) by enough to absorb the 16 cycles in which
the table writer holds the fit engine once per tile row. A longer fit or a
shorter batch fails the assertion on the sums.

Bin statistics
~~~~~~~~~~~~~~

For each bin with ``n`` > 0, with ``X = sa x 2^e`` (and the same for B):

* mean ``a = rne(16 X / n)`` in Q12.4, computed from ``floor(32 X / n)`` and
  its remainder. When ``X >> 12`` is ``n`` or more, or the rounded value
  reaches 65,536, ``a`` = 0xFFFF.
* weight ``w = min(n, WEIGHT_CAP)``.

An empty bin gives ``w = a = b = 0``. The group sums are

  ``Sw = sum w``, ``Sa = sum w a``, ``Sb = sum w b``,
  ``Saa = sum w a a``, ``Sab = sum w a b``

all exact integers (``a`` and ``b`` in units of 1/16). The ridge term of the
fit is added to ``Saa`` and ``Sab`` with the first bin of the group.

Fit
~~~

The ridge term is ``L = RIDGE x 2^20`` in the units of ``Saa`` (1/256 pixel^2
times weight), and the fit solves

  ``[Saa + L, Sa; Sa, Sw] [g; o] = [Sab + L; Sb]``.

The gain comes from exact integers:

  ``D = Sw (Saa + L) - Sa^2``, ``N = Sw (Sab + L) - Sa Sb``

* ``Sw`` = 0 (an empty tile): ``g`` = 1, ``o`` = 0.
* ``D`` = 0 (only possible with RIDGE = 0 and one occupied bin): ``g`` = 1.
* ``N`` <= 0: ``g`` = 0.5.
* ``N >> 1 >= D``: ``g`` = 2.0.
* otherwise ``g = rne(2^12 N / D)`` from ``floor(2^13 N / D)`` and its
  remainder, then limited to at least 0.5.

``g`` is held in Q4.12 between 0x0800 and 0x2000. The offset then follows
from the rounded gain, which is the least-squares offset for that gain:

  ``o = rne((2^12 Sb - g Sa) / (2^12 Sw))`` in Q12.4

rounded on the magnitude, with the sign applied after, and limited to the
signed 16-bit range. With one occupied bin ``D = N = L Sw`` exactly, so
``g`` = 1 and ``o = b - a`` exactly (DR-9), and no step ever divides by zero.

Split and blend
~~~~~~~~~~~~~~~

For seam tile ``s x 16 + r`` and each channel:

* lens A: ``gA = rne(g + 4096, 1)``, ``oA = rne(o, 1)``
* lens B: ``gB = rne(12288 - g, 1)``, ``oB = rne(-o, 1)``

Tile ``(r, c)`` of lens ``L`` takes one seam. Lens A uses seam 0 for columns
0 to 3 and seam 1 for columns 4 to 7. Lens B uses seam 1 for columns 0 to 3
and seam 0 for columns 4 to 7. The weight is ``k / 4`` with ``k = 4 - c`` for
columns 0 to 3 and ``k = c - 3`` for columns 4 to 7, so

  ``gain = 4096 + rne(k (gL - 4096), 2)``, ``offset = rne(k oL, 2)``

For example, a one-bin seam tile with ``o`` = 38.0 gives lens A columns 0 to 3
the offsets 19.0, 14.25, 9.5 and 4.75. The word at address
``lens x 128 + row x 8 + column`` holds channel ``ch`` gain in
``[32 ch + 15 : 32 ch]`` and offset in ``[32 ch + 31 : 32 ch + 16]``, with
bits [127:96] zero.

Registers
---------

============  ===========  =======  =====================================================
register      format       default  meaning
============  ===========  =======  =====================================================
RIDGE         U16 integer  0x0100   ``L = RIDGE x 4096`` weight x pixel^2
WEIGHT_CAP    U16 integer  0x0400   largest bin weight, in pairs
============  ===========  =======  =====================================================

With the defaults a full bin counts as 1024 pairs, and the ridge equals one
full bin with a lever of 32 pixel codes. Two full bins 256 codes apart then
pull the gain 3% of the way toward 1, while two bins of 32 pairs each pull it
about half the way. RIDGE = 0 disables the ridge, and a one-bin tile then
still gets ``g`` = 1. WEIGHT_CAP = 0 makes every tile empty, which gives unity
tables.

Formats and widths
------------------

The widths were fixed by static range analysis, with the worst case of each
input carried through every operation (Quantization Methodology based on
Value Range Analysis, section IV). The largest values are a full weight on
all 16 bins and means of 4095.9375.

===================  =====================================  =======
quantity             largest magnitude                      bits
===================  =====================================  =======
``w``                65,535                                 16
``a``, ``b``         65,535 (Q12.4)                         16
``Sw``               16 x 65,535 < 2^20                     20
``Sa``, ``Sb``       2^20 x 2^16 = 2^36                     36
``Saa``, ``Sab``     2^20 x 2^32 = 2^52                     52
``Saa + L``          2^52 + 2^36 < 2^53                     53
``D``, ``N``         2^20 x 2^53 = 2^73, signed             76
``2^12 Sb - g Sa``   2^50, signed                           51
===================  =====================================  =======

The accumulators of ``D`` and ``N`` carry two guard bits above the sign,
as a DSP accumulator does for successive additions (Influence of Fixed-Point
DSP Architecture on Computation Accuracy, section 3.1).
The products are exact, so the only rounding in the fit is the final one of
``g`` and ``o``. The means are the one narrowing whose precision we chose.
By the sensitivity method (Floating-Point Bitwidth Analysis via Automatic
Differentiation, sections 2.2 and 2.3), an error ``da`` in one mean moves
the gain by about ``g da / Da``, where ``Da`` is the spread of the bin means.
For bins one bin width (256 codes) apart and a rounding error of at most
1/32 code, that is 2^-13, half a gain LSB, so Q12.4 is the narrowest mean
that keeps the gain within its own rounding. The model checks the stored
means against exact sums in simulation (Quantization Methodology based on
Value Range Analysis, section VII).

Tables
------

Two 256 x 128 macros hold the front and back sets. The front macro takes the
reader's ``tab_rd_en`` and ``tab_rd_addr``, and the back macro takes the
solver's write registers, through a two-way select that only changes at a
swap. The read data passes a select of the same kind. ``table_swap`` exchanges them, sets
``tab_valid`` and clears ``set_ready``. After reset ``tab_valid`` is 0, the
front select points at macro 0 and ``set_ready`` is 0. The tables are not
cleared, because the back set is always written whole before it can become
the front set.

Reset
-----

``rst`` returns the port, the histogram pipeline, the solver and the table
select to their reset state and starts the 256-cycle clear of all six
histogram macros. A solve in progress is abandoned. ``ovl_in_tready`` is low
from reset until the clear has finished, 256 cycles after ``rst`` falls.

The ``ovl_in_tready`` flop is cleared by ``rst_early``, which the core's
reset synchronizer raises one cycle before ``rst``, as well as by ``rst``.
The port is therefore already closed in the first cycle of ``rst``, and no
pair is taken in any cycle of the reset. A pair taken in the cycle before,
while only ``rst_early`` is high, is lost with the histogram.

Timing
------

Every histogram macro input comes from a register, and read data goes into a
capture register per macro. The bin update is split in two stages. The first
picks the word, decides the halving and scales both values by the exponent
into an integer step and a 16-bit fraction, for both outcomes of the halving
test side by side. The second adds the dither carry, which is the carry out of
the fraction plus the reversed count, and the step to each sum. Each channel
has its own select registers to keep their fan-out at 64.

Products of the bin pipeline are built from 4-bit digits of the means: one
stage of 16 x 4 (or 32 x 4) partial products, then two stages of sums, for
``w a`` and for ``w a a``. The group sums are added in a stage of their own,
and the first bin of a group loads the accumulators instead of adding, so no
clear waits for the hand-over. Each sum has its own first-bin flag. The
writer picks the seam results of a word in one stage, splits them between the
lenses in the next, weights them by ``k`` in a third and rounds in a fourth,
with a copy of ``k`` for each product.

The fit engine takes two multiplier bits a cycle by selecting the multiplicand,
twice it or its triple, with no adder before the partial product register. The
triple of ``Saa + L`` and ``Sab + L`` is formed in the cycle after the start,
and those of ``-Sa`` and ``-Sb`` while the first product runs. A partial
product is added in the cycle after it is made, whatever the state, so the
accumulator adders are selected by a flop rather than by the state decode.
The tests of the gain and of the offset range are registered in a cycle of
their own before they steer the state. Each division takes one quotient bit
a cycle.

Synthesis of the unit alone (680 ps, 20.4 ps uncertainty, overlap port half a
cycle) gave the following estimate. The last row comes from the same
synthesis with a 480 ps clock.

======================================  ==============  ==============
figure                                  before          after
======================================  ==============  ==============
cells                                   22,487          22,985
registers                               3,681           5,389
cell area                               9,942 um^2      10,343 um^2
registers behind clock gates            3,489 (94.8%)   5,179 (96.1%)
internal paths, clock 480 ps            -81 ps          -21 ps
======================================  ==============  ==============

At 680 ps the estimate puts every internal path within about 20 ps of the
clock before and after the change, because synthesis gives back any surplus
as smaller cells. The depth shows at a clock that is out of reach. At 480 ps
the worst internal paths before the change were the bin update and the
``w a a`` products, at -81 ps, and after it the fit accumulator and the
32 x 4 products, at -21 ps. The table read port is left out because its budget
belongs to the reader.

Verification
------------

The unit testbench compares the RTL with the model through the DPI, and
every check has been seen to fail once with a wrong expectation, which the
run script repeats on each run.

==================  ==========================================================
case                checks
==================  ==========================================================
``spacing``         pairs into one bin at two cycles and at longer spacing
``forward``         800 pairs back to back into one bin and a neighbour, then
                    3000 random pairs over all tiles: every histogram word, all
                    256 table words, solve length at most 10,000 cycles
``registers``       RIDGE = 0 with WEIGHT_CAP = 7, then both at 0xFFFF: all
                    table words
``flat``            230,400 pairs into one bin at the full rate with the flare
                    case (DR-8): count, means 2000.0 and 2007.11, words, tables
``degenerate``      a one-bin tile, a one-pair tile and an empty tile (DR-9)
``swap_wait``       a second overlap frame while ``set_ready`` is 1 waits for
                    ``table_swap``, then solves (DR-5), both sets compared
``missing_last``    two pixel frame ends without ``tlast``: one status pulse,
                    the frame is solved, the next frame opens
``reset_mid``       a core reset that begins with the port open, a pair offered
                    from its first cycle: ``ovl_in_tready`` low in every cycle
                    of ``rst``, the clear of 256 cycles, then histogram words
model checks        DR-8 at the model level (flare, full count at 4095, a slow
                    ramp), DR-9 fits with and without a ridge, an exact line
==================  ==========================================================

The cases run with ``tb/unit/seam/run.sh`` in Verilator, with assertions
on. Its last run passed all 84 steps: the model checks and the eight cases,
then each of the 15 model checks and 59 testbench checks once with a wrong
expectation (each of those runs failed, as it must). It also builds a copy
of the histogram whose ready flop is cleared by ``rst`` alone, and that
copy failed ``reset_mid_ready_low`` as it must. Nothing was skipped. The
four-state simulator ran the eight cases once each, without the wrong
expectations.

Known limits
------------

* Synthesis at 680 ps trades the depth that the stages gained for area, so
  the gain only reaches the layout if synthesis aims at a clock that leaves
  room for it.
* The unit is larger than planned (about 23,000 cells against 12,000),
  mainly through the 76-bit fit engine, the four divider lanes and the
  product pipeline.
* The schedule reads one group at a time, so the overlap port stays low
  after each frame: when no solved set waits, it reopens 8,074 to 8,075
  cycles after the pair with ``ovl_in_tlast`` is taken (8,075 in the forward
  case of the unit bench, 8,074 in the registers and degenerate cases).
