Local tone slice and pixel output
=================================

The back of the pixel path (``ltm_pix_back``) takes each lens-corrected beat
from the color lanes, multiplies R, G and B by the local tone gain of the
previous frame, and sends the beat out on ``pix_out``. The gain is a
trilinear interpolation of the grid gains in y, x and luma, as the
Baranof-LTM specification defines it (section Local tone). We do the y step
once per cell column, when the column enters the gain cache, so the lanes
only interpolate in x and in luma. No stage of the unit ever stalls. A beat
reaches ``pix_out_tvalid`` exactly 8 cycles after it arrives on
``cl_valid``, and an output skid FIFO absorbs ``pix_out_tready``, with a
registered credit back to the pixel input.

The unit is made of five modules.

=====================  ==================================================================
module                 work
=====================  ==================================================================
``ltm_pix_back``       column position of each beat, x weights, stage valids, frame flags
``ltm_gain_cache``     gain reads, y blend, column queue and the two-column window
``ltm_slice_lane``     one per lane: luma bin, x and luma interpolation, gain product
``ltm_slice_lerp``     the two-stage interpolation used by the cache and the lanes
``ltm_out_fifo``       17-beat store, two-entry skid, output register and the credit counter
=====================  ==================================================================

Ports
-----

====================  =====  ================  ====================================================
port                  dir    width             use
====================  =====  ================  ====================================================
``cfg``               in     ``cfg_t``         ``cell_w``, ``row_h``, ``recip_cell_w``,
                                               ``recip_row_h``
``rst_early``         in     1                 core reset one cycle ahead of ``rst``, clears the
                                               output valid and the output flags only
``cl_valid``          in     1                 a beat from the color lanes
``cl_sof``            in     1                 first beat of a frame, becomes ``pix_out_tuser``
``cl_eol``            in     1                 last beat of a line, becomes ``pix_out_tlast``
``cl_eof``            in     1                 last beat of the frame
``cl_cut``            in     1                 a frame was cut after the previous beat
``cl_rgb``            in     36 x ``LANES``    corrected RGB, R in [11:0] of each lane
``cl_luma``           in     12 x ``LANES``    luma of each lane
``beat_in``           in     1                 the input accepted a beat
``pix_credit``        out    1                 register: a beat may be accepted in this cycle
``fill_start``        in     1                 load line 0 of the next frame
``fill_done``         out    1                 pulse: line 0 is loaded
``gain_rd_en``        out    1                 register: gain read
``gain_rd_row``       out    4                 register: row ``r0``
``gain_rd_col``       out    5                 register: cell column
``gain_rd_data``      in     256               rows ``r0`` and ``r0 + 1``, the cycle after the read
``gains_valid``       in     1                 0 makes every gain unity
``pix_out_*``         out    AXI4-Stream       ``tdata``, ``tvalid``, ``tlast``, ``tuser``;
                                               ``tready`` in
====================  =====  ================  ====================================================

Column position and x weights
-----------------------------

The unit counts beats itself. A counter holds the position of the next beat
in one of three zones: the left edge (x below ``cell_w/2``), an interval
``i`` between cell centres ``i`` and ``i + 1`` (0 to 30), and the right
edge. ``cell_w`` is a multiple of 2 x ``LANES``, so a beat never straddles
two zones and all its lanes share ``c0`` and ``c1``. ``cl_eol``,
``fill_start`` and ``cl_cut`` return the counter to the left edge.

Each lane has an accumulator that holds offset x ``RECIP_CELL_W`` + 512,
where offset is the lane's distance from the start of its interval. It is
loaded with ``l`` x ``RECIP_CELL_W`` + 512 when an interval starts and grows
by ``LANES`` x ``RECIP_CELL_W`` per beat, so no product is formed per beat.
Both the start value and the step are below 2^20 for up to three lanes, and
the sum only grows within an interval. The accumulator therefore keeps 20
bits and a sticky flag that is set by a carry out of bit 19. Because of the
bias the rounded weight is bits [19:10] of the accumulator, with bit 10
cleared when bits [9:0] are zero (a tie, rounded to even). It is 1023 when
the flag is set, which is the clamp of the specification for any
``RECIP_CELL_W`` the register can hold. The edges have ``fx`` = 0.

As an example, with ``cell_w`` = 8 and two lanes a line has 128 beats. Beats
0 and 1 are the left edge, interval ``i`` covers beats 2 + 4i to 5 + 4i, and
beats 126 and 127 are the right edge. Lane 1 of beat 3 is x = 7, offset 3 in
interval 0, so ``fx`` = rne(3 x 131072, 10) = 384.

Gain column cache
-----------------

The cache holds a window of two blended columns, ``H(c0, z)`` and
``H(c1, z)`` for all eight bins, which every lane reads in stage 1. A fetch
engine produces the columns of the frame in order, line by line and column 0
to 31, into a queue of three, and the window takes them from the queue head.

==============================================  ===================================================
event at a beat                                 window
==============================================  ===================================================
left edge to interval 0                         unchanged (columns 0 and 1)
interval ``i`` - 1 to interval ``i`` (1 to 30)  left takes right, right takes column ``i`` + 1
interval 30 to the right edge                   left takes right (column 31)
last beat of a line, not of the frame           left and right take the next line's columns 0 and 1
==============================================  ===================================================

Each line therefore takes 32 columns, two at its start and 30 inside it.
The engine keeps at most three columns issued and not yet taken, so it runs
ahead into the next line while the current one finishes. It has its own row
counter with the same zones as the column counter (top, 15 intervals,
bottom) and the weight accumulator offset x ``RECIP_ROW_H`` + 512, updated
after column 31 of each line. Like the column accumulators it keeps 20 bits
and a sticky flag, and it adds a copy of ``RECIP_ROW_H`` taken at
``fill_start``, so the shadow register does not feed the adder.

The blend has four interpolators, which take bins 0 to 3 of a column in one
cycle and bins 4 to 7 in the next. The engine therefore issues a read at
most every other cycle, twice the rate that the smallest geometry needs. A
column takes seven cycles from the decision to the queue:

=====  ========================================================================
cycle  work
=====  ========================================================================
0      decision, ``gain_rd_en``, ``gain_rd_row`` = ``r0``, ``gain_rd_col`` registered
1      the macros read
2      read data captured
3      blend of bins 0 to 3, first stage
4      bins 0 to 3 second stage, bins 4 to 7 first stage
5      bins 0 to 3 written into the queue entry, bins 4 to 7 second stage
6      bins 4 to 7 written, the column counts as stored from the next cycle
=====  ========================================================================

The capture replaces the upper word by the lower one when the line is at the
top or bottom edge, where ``r0`` = ``r1`` and ``fy`` = 0, because the word
above row 15 is unspecified. While ``gains_valid`` is 0 no read is made and
the capture loads 0x1000 in every bin, so all gains are exactly unity.

The smallest geometry (``cell_w`` = 8, two lanes) sets the pace. Columns are
taken at beats 5 + 4i of a line, at most one every four cycles. With three
columns in flight, column ``k`` + 3 is decided the cycle after column ``k`` is
taken and is ready 8 cycles after that take, while it is needed 12 cycles
after it. At the line change the next line's columns 0 and 1 are ready at
beats 121 and 125 and needed at beat 127. Its columns 3 and 4 are decided 1
and 3 cycles after the pair is taken, so they are ready 8 and 10 cycles
after it and needed 10 and 14 cycles after it. The smallest margin is
therefore 2 cycles, and an assertion checks that the queue is never short
when the window takes a column.

``fill_start`` empties the queue, drops every read in flight and starts the
engine at line 0. When columns 0 and 1 are in the queue the window takes
them and ``fill_done`` pulses, 11 cycles after ``fill_start``. The engine
stops after column 31 of the last line, or at ``cl_cut``. After a cut, reads
can therefore go on until ``cl_cut`` reaches the unit, which is up to 9
cycles after ``frame_cut``. The gains are not written after a cut, so
those reads are harmless.

Slice lanes
-----------

===========  ================================================================
stage        work
===========  ================================================================
1            luma bins ``z0``, ``z1`` and weight ``fz``; pick ``H(c0, z0)``,
             ``H(c1, z0)``, ``H(c0, z1)`` and ``H(c1, z1)``; register ``fx``
2, 3         ``K(z0)`` and ``K(z1)``, interpolation in x
4, 5         ``g``, interpolation in luma
6            R, G and B times ``g``, each reduced to a carry-save pair
7            sum, rounding and saturation
FIFO         skid and output register (straight when the store is empty)
===========  ================================================================

A luma below 256 takes bin 0 and one at 3840 or above bin 7, both with
``fz`` = 0. Otherwise ``z0`` is bits [11:9] of Y - 256 and ``fz`` is bits
[8:0] of Y - 256 doubled.

Every interpolation, in the cache and in the lanes, forms
``a`` x (1024 - ``f``) + ``b`` x ``f`` + 511 in two stages. Written as
``a`` x (1023 - ``f``) + ``b`` x ``f`` + ``a``, the product needs one row
per weight bit, which is ``b`` where the bit is set and ``a`` where it is
clear, so no subtraction is needed. The first stage reduces these ten rows,
``a`` and the bias to a carry-save pair of 26-bit words with full adders
only, and the second stage adds the pair with a carry-in. The
specification rounds the difference term rne((``b`` - ``a``) x ``f``, 10)
before adding ``a``, so a tie must round the difference to even, not the
result. The pair holds the biased sum less one, so a tie shows as low ten
bits of the two words that are exact complements, and this needs no carry.
On a tie whose rounded difference would be odd the carry-in is left out,
which rounds down by one. For example ``a`` = 1, ``b`` = 2, ``f`` = 512
gives 2047, a tie whose rounded result 2 would make the difference odd, so
the carry-in is dropped and the result is 1 = 1 + rne(512, 10).

The gain product works the same way. Each bit of a 12-bit channel picks
``g`` as one row, and with the bias 2047 the 13 rows are reduced to a
carry-save pair of 28-bit words in stage 6. Stage 7 adds the pair with a
carry-in that is left out on a tie of the low twelve bits when bit 12 of
the rounded sum would be odd, keeps bits [23:12] and saturates to 4095 when
any of bits [27:24] is set.

Output FIFO and credits
-----------------------

A beat from stage 7 goes into a two-entry skid, straight when the 17-beat
store behind it is empty and through the store otherwise, so the FIFO holds
19 beats. The skid takes a beat only when it held at most one at the start
of the cycle, and the store hands its oldest beat on under the same rule.
Every load enable of the skid and the store is therefore made from
registers and ``in_valid`` alone. The output register copies the skid
entry that is at the head in the next cycle. Both candidates, for a beat
taken and for a beat held, are picked ahead from registers, and
``pix_out_tready`` selects between them. The output register, the skid read
pointer, the skid count, the output valid and the credit counter load in
every cycle without a clock gate, and they are the only registers that
``pix_out_tready`` reaches. A beat that finds the skid empty is on
``pix_out_tvalid`` in the next cycle, which is the one cycle of the FIFO in
the latency.

``pix_out_tuser`` and ``pix_out_tlast`` are the two flag bits of the output
register, with no logic after them. Each candidate comes with a bit that
tells whether it carries a beat, made from the skid count and load as the
output valid is, and a candidate without a beat loads the flags as 0. The
flags are also cleared with the output valid by ``rst_early``. They are
therefore low whenever ``pix_out_tvalid`` is low, and known from the first
clock edge of the reset on. The data bits have no reset and hold whatever
the candidate carried.

With ``pix_out_tready`` high the skid holds one beat and passes one on
every cycle. After a hold the skid is full, and it drains one beat a cycle
while the store refills it, so the output has no bubble either.

The credit counter counts the beats accepted by the input (``beat_in``) and
not yet sent. ``pix_credit`` for a cycle is set at the end of the cycle
before, from the count after that cycle's events, and it is 1 when the count
is below 19. The depth follows from the full rate. With a front of ``F``
stages a beat accepted in cycle ``A`` is sent in cycle ``A`` + ``F`` + 8, so
at full rate ``F`` + 8 beats are outstanding at the start of every cycle,
and the credit stays 1 when the depth is at least ``F`` + 9. If the encoder
then stops, the beat accepted in that cycle makes ``F`` + 9, and every one
of them must fit. A depth of 19 covers a front of 9 or 10 stages. No
combinational path leads from ``pix_out_tready`` to ``pix_in_tready``
because the credit is a register.

Latency
-------

=====================================  ======
path                                   cycles
=====================================  ======
``cl_valid`` to ``pix_out_tvalid``     8
``fill_start`` to ``fill_done``        11
``beat_in`` to ``pix_credit``          1
=====================================  ======

With a front of 9 stages the latency from ``pix_in`` to ``pix_out`` is 17
cycles while ``pix_out_tready`` is high, and 18 with a front of 10.

Verification
------------

The unit testbench (``tb/unit/back``) drives the unit with a stand-in for
the pixel input, which accepts beats under ``pix_credit`` and presents them
9 cycles later, and a stand-in gains store that returns junk outside the
cycle after a read and above row 15. Every output beat is compared with the
reference model's ``ltm_back_pixel`` (tdata, ``tuser`` and ``tlast``), and
the order, count, latency and credit bound are checked on every cycle. The
checks of the outputs start once the first edge of the reset has reached
the flops, as in the block's four-state check. From then on
``pix_out_tuser`` and ``pix_out_tlast`` must be 0 in every cycle in which
``pix_out_tvalid`` is low, an unknown value included.
Each test runs eight frames over cell widths 8 and 12 (12 and 18 with three
lanes) and row heights 2 and 3, back to back lines, with unity, random,
near-unity and extreme gains. A quarter of the lumas are taken from the bin
edges (0, 255, 256, 257, 767, 768, 3839, 3840, 3841, 4095 and others), and
every position of each frame is covered.

==================  ==========================================================================
test                conditions and checks
==================  ==========================================================================
``smooth``          a beat offered every cycle, ``pix_out_tready`` high; latency exactly 8,
                    ``pix_credit`` always 1, input and output without a bubble
``gaps``            beats offered in 70% of cycles; latency exactly 8
``backpressure``    ``pix_out_tready`` held low for up to 300 cycles at a time; order, count,
                    at most 19 beats outstanding
``cut``             every frame first cut at a random beat, then run whole; random
                    ``tready`` with holds
``reset``           a core reset at a random cycle of one frame in three, released in the cycle
                    of the next ``fill_start``, with ``rst`` one cycle behind ``rst_early``;
                    ``pix_out_tvalid`` low in every cycle of ``rst``, other outputs low in
                    reset, no beat of the old frame after it
==================  ==========================================================================

``tb/unit/back/run.sh`` lints the RTL, builds the testbench and runs every
test for 1, 2 and 3 lanes. With 2 lanes it also runs ``smooth`` and
``backpressure`` with the front stand-in one stage longer (10 cycles), so
the FIFO depth is checked against the longest front it must cover. It then
runs each check once with a deliberate fault and requires it to fail with
its own message. The table gives the beats compared, all without an error,
in the run with Verilator 5.046 and seed 1. Both front runs compared 51,200
beats without an error. The script also builds a copy of the output FIFO
whose valid is cleared by ``rst`` alone, and that copy must fail the reset
check, which it did. A copy whose output flags load without the beat mask
must fail the check of the flags between beats in ``gaps``, which it did.
A copy of the unit with a depth of 18 failed the
``pix_credit`` check of ``smooth`` with the 10-cycle front, so 19 is the
least depth for that front.

=====  ===========  ===========  ================  ===========  ===========
lanes  ``smooth``   ``gaps``     ``backpressure``  ``cut``      ``reset``
=====  ===========  ===========  ================  ===========  ===========
1      102,400      102,400      102,400           154,613      237,141
2      51,200       51,200       51,200            82,692       116,529
3      51,200       51,200       51,200            88,481       116,346
=====  ===========  ===========  ================  ===========  ===========

With ``SIM`` set to the simulator hook of the four-state checks
(``tools/sim.sh``), ``run.sh`` also runs ``smooth``, ``backpressure`` and
``reset`` with 2 lanes in the four-state simulator, where every flop starts
unknown. In the last such run they compared 51,200, 51,200 and 114,924
beats (the simulator draws its own random numbers) and reported no error.
Without the wait for the reset, the check of ``pix_out_tvalid`` in reset
fails there at cycle 0, because the flop is still unknown before the first
edge.

===============  ===================================================  ===============================
fault            what is made wrong                                   caught by
===============  ===================================================  ===============================
``data``         one expected data bit                                tdata compare
``flag``         one expected ``tlast``                               ``tuser`` and ``tlast`` compare
``count``        one expected beat too many                           count at the end
``latency``      latency expected to be 9                             latency check
``bubble``       a frame expected one cycle shorter                   input and output span checks
``hold``         ``pix_out_tready`` low for 40 cycles in ``smooth``   ``pix_credit`` check
``credit``       bound of 18 outstanding beats                        credit bound check
``window``       reads expected to end at the start of the last line  read window check
``fill``         ``fill_done`` expected within 3 cycles               fill check
``overfill``     beats accepted without ``pix_credit``                FIFO overflow assertion
``narrow``       ``cell_w`` = 2 x ``LANES``, below the legal minimum  position assertion
``nofill``       no ``fill_start`` before the second frame            column queue assertion
``resetcredit``  ``pix_credit`` expected high in reset                reset check
===============  ===================================================  ===============================

Limits
------

``RECIP_ROW_H`` = round(2^20 / ``row_h``) needs 20 bits for ``row_h`` = 2
(524,288), so the configuration field is 20 bits wide and the register must
be too. ``RECIP_CELL_W`` fits in 18 bits because ``cell_w`` is at least 8.
The unit takes both widths from the configuration type.

The depth of the output FIFO covers a front of up to 10 stages. A longer
front brings more beats in flight, and the depth must then be the front's
latency plus 9.
