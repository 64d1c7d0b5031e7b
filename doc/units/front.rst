Pixel input, lens correction and luma
=====================================

The front of the pixel path (``ltm_pix_front``) takes the beats of
``pix_in``, gives each lane its position in the lens table, corrects R, G
and B with the interpolated gain and offset of its lens, and computes the
luma of the corrected pixel. The arithmetic is that of the Baranof-LTM
specification (sections Lens correction and Luma). We blend the table in y
once per column, when the column enters a cache shared by the lanes, so the
lanes only interpolate in x. Beats enter through a two-entry buffer whose
first entry is the input register, and no stage after it stalls. Every beat
reaches ``cl_valid`` exactly 8 cycles after the cycle in which ``beat_in``
marks it leaving the input register. A beat that does not wait in the buffer
reaches ``cl_valid`` 9 cycles after the port takes it. Without backpressure
no beat waits, the start of frame included, because a start of frame waits
at the port rather than inside.

=====================  ====================================================================
module                 work
=====================  ====================================================================
``ltm_pix_front``      stage valids and frame flags, shared left columns, fill handshake
``ltm_pix_in``         input buffer, ``pix_in_tready``, frame start rules, beat counters,
                       x weights
``ltm_table_cache``    walker, table reads, y blend, interval queue, the beat's interval
``ltm_color_lane``     one per lane: x interpolation, gain and offset, rounding, saturation
``ltm_param_lerp``     the three-stage interpolation of six parameters, used by the cache
                       and the lanes
``ltm_luma``           the two luma stages of a lane
``ltm_carry_save``     reduction of many addends to a sum word and a carry word
=====================  ====================================================================

Ports
-----

======================  =====  ================  ================================================
port                    dir    width             use
======================  =====  ================  ================================================
``cfg``                 in     ``cfg_t``         ``cell_w``, ``row_h``, ``seam``,
                                                 ``recip_tile_w``, ``recip_row_h``
``pix_in_tdata``        in     36 x ``LANES``    R in [11:0], G in [23:12], B in [35:24] of each
                                                 lane
``pix_in_tvalid``       in     1
``rst_early``           in     1                 core reset one cycle ahead of ``rst``, clears
                                                 the ready flop only
``pix_in_tready``       out    1                 register, see Input buffer
``pix_in_tlast``        in     1                 checked only
``pix_in_tuser``        in     1                 start of frame
``pix_credit``          in     1                 register: a beat may be taken in this cycle
``beat_in``             out    1                 a beat of the frame leaves the input register
``frame_go``            in     1                 pulse: the frame may start
``sof_pending``         out    1                 from registers: a start-of-frame beat waits at
                                                 the port or in the input register
``frame_end``           out    1                 pulse, the cycle after ``beat_in`` of the last beat
``frame_cut``           out    1                 pulse, the cycle after an early start of frame
                                                 reaches the input register
``status_line_length``  out    1                 pulse, at most one a line
``status_early_sof``    out    1                 pulse, with ``frame_cut``
``status_missing_sof``  out    1                 pulse for each beat dropped before a frame start
``fill_start``          in     1                 pulse: load line 0 of the next frame
``fill_done``           out    1                 pulse: line 0 is loaded
``tab_rd_en``           out    1                 register: table read
``tab_rd_addr``         out    8                 register: lens x 128 + row x 8 + column
``tab_rd_data``         in     128               the cycle after the read
``tab_valid``           in     1                 0 makes every tile unity gain and zero offset
``cl_valid``            out    1                 register: a corrected beat
``cl_sof``              out    1                 first beat of the frame
``cl_eol``              out    1                 last beat of a line, by count
``cl_eof``              out    1                 last beat of the frame
``cl_cut``              out    1                 pulse without ``cl_valid``: the frame was cut
``cl_rgb``              out    36 x ``LANES``    corrected RGB, same layout as ``pix_in_tdata``
``cl_luma``             out    12 x ``LANES``    luma of lane ``l`` in [12l+11:12l]
======================  =====  ================  ================================================

``pix_in_tready`` is a flop with no logic after it, and every other output
depends on registers only (``beat_in`` through ``pix_credit``, itself a
register of the back). No port input reaches ``pix_in_tready`` or
``sof_pending`` in the same cycle. The three flags of ``cl_*`` are registers that are
low in every cycle in which ``cl_valid`` is low.

Input buffer
------------

Inside a frame the port feeds two registers: the input register, which is
stage 1 of the color lanes, and a skid register behind it.
``pix_in_tready`` is then a flop that is high while the skid register is
empty, so a beat offered while it is high is always taken. A taken beat goes
straight to the input register when that is empty or its beat leaves in the
same cycle, and to the skid register otherwise. The skid register moves up
as soon as the input register is free.

The flop is loaded from the buffer state and the port of the cycle before,
so ``pix_in_tvalid`` and ``pix_in_tuser`` never reach ``pix_in_tready`` in
the same cycle. This matters because the port budgets (270 ps of input and
of output delay in a 680 ps cycle) leave no time for a path from an input
to ``pix_in_tready``. Between frames the same flop samples the port, as
described under Frame start and input rules.

``rst_early`` is the core reset one cycle before ``rst``, from the same
synchronizer. It clears the ready flop, so ``pix_in_tready`` is low in every
cycle in which ``rst`` is high, the first one included. A beat taken in the
cycle before, while ``rst_early`` is high and ``rst`` still low, enters the
buffer and is dropped with the rest of the reset. The port then stays closed
through the clear, the 256 cycles after a core reset in which the grid and
histogram memories are cleared. The unit counts them itself, and the frame
controller, which waits for the clear, cannot start a frame before.

Frame start and input rules
---------------------------

The input is either awaiting a frame start or running a frame. Reset puts it
in the first state, and ``frame_go`` moves it to the second.

==========================  ===============================  ============================================
state                       ``pix_in_tready``                a beat that is taken
==========================  ===============================  ============================================
awaiting a frame start      1 for one cycle after a beat     is dropped at the port,
                            without ``pix_in_tuser`` was     ``status_missing_sof`` pulses in the next
                            seen, while the buffer is empty  cycle
running                     the skid register is empty       enters the buffer as the next beat
running, last beat taken    0                                none
==========================  ===============================  ============================================

While a frame start is awaited, the ready flop is loaded with
``pix_in_tvalid`` and not ``pix_in_tuser`` of the cycle before, and a
second register keeps ``pix_in_tvalid`` and ``pix_in_tuser``. AXI4-Stream
keeps a beat on offer until it is taken, so the beat seen is still there
when the port opens for it. A stray beat is therefore taken and dropped in
the cycle after it appears, the port closes again for a cycle to look at the
next beat, and stray beats are dropped at half rate. A beat with
``pix_in_tuser`` is never taken while a frame start is awaited. It stays at
the port with ``pix_in_tready`` low, and ``sof_pending`` rises in the cycle
after it appears. The start of frame waits there until the frame controller
has loaded the configuration, swapped the tables and filled the caches.

``frame_go`` loads the ready flop as for a running frame, so the start of
frame is taken in the next cycle. It enters the input register with x = 0
and y = 0 and leaves with ``pix_credit`` like every later beat. As an
example, with ``frame_go`` in cycle F, ``pix_credit`` at 1 and beats offered
back to back:

=====  ===========================================  =================  ===========  ===============
cycle  input register                               ``pix_in_tready``  ``beat_in``  ``sof_pending``
=====  ===========================================  =================  ===========  ===============
F      empty, start of frame at the port            0                  0            1
F+1    start of frame taken into it                 1                  0            0
F+2    start of frame leaves, beat 1 taken into it  1                  1            0
F+3    beat 1 leaves, beat 2 taken into it          1                  1            0
=====  ===========================================  =================  ===========  ===============

Without backpressure every beat of the frame, the start of frame included,
is 9 cycles from the port to ``cl_valid``. In a frame, a beat leaves the
input register in any cycle in which ``pix_credit`` is 1, and ``beat_in``
marks that cycle. When ``pix_credit`` is 0, the input register keeps its
beat, the next beat offered goes to the skid register and ``pix_in_tready``
is low from the following cycle until the skid register has moved up.

The position counters describe the next beat to enter the input register,
which is also the beat at the port whenever the skid register is empty. The
port can therefore see the last beat of line 16 x ``row_h`` - 1 as it takes
it, and ``pix_in_tready`` stays low behind it. The next start of frame then
waits at the port like the first one. Once that last beat has left the
input register, ``frame_end`` pulses and stray beats are dropped again.

Inside a frame, a beat with ``pix_in_tuser`` is taken at the port like any
other, because ``pix_in_tready`` cannot depend on it. When it reaches the
input register it is held there and never passed on. In that cycle the
input returns to awaiting a frame start, and ``frame_cut`` and
``status_early_sof`` pulse in the next cycle, as ``sof_pending`` rises. At
most one more beat, already taken into the skid register, waits behind it,
and ``pix_in_tready`` stays low until ``frame_go``. The start of frame then
gets its position in the cycle after ``frame_go`` and leaves, and the beat
behind it follows as beat 1. These two beats are the only ones that wait
inside the unit for a frame start, so their latency from the port is longer
by the time they wait for the gate. Every later beat of that frame has the
usual 9 cycles.

The skid register can also be empty at ``frame_go``. This is always so
when the early start of frame came in place of the frame's last beat,
because the port closed behind it, and it happens inside a frame when
``pix_in_tvalid`` had a gap right after the early start of frame. ``frame_go`` then loads the ready flop with 0, so
the port stays closed in the cycle in which the held beat is primed. Beat 1
is taken in the next cycle, as the start of frame leaves, and enters the
input register directly. It keeps the usual 9 cycles and leaves right
behind the start of frame. With ``frame_go`` in cycle G:

=====  ===========================================  =================  ===========
cycle  input register                               ``pix_in_tready``  ``beat_in``
=====  ===========================================  =================  ===========
G      held start of frame, skid register empty     0                  0
G+1    start of frame gets its position             0                  0
G+2    start of frame leaves, beat 1 taken into it  1                  1
G+3    beat 1 leaves, beat 2 taken into it          1                  1
=====  ===========================================  =================  ===========

An open port in G+1 would take beat 1 into the skid register, where it
would wait a cycle and reach ``cl_valid`` 10 cycles after the port.

Lines are counted, never taken from ``pix_in_tlast``. A frame has
16 x ``row_h`` lines of 32 x ``cell_w`` / ``LANES`` beats. The input
register compares ``pix_in_tlast`` with the count on every beat of the
frame as it leaves, and the first mismatch of a line pulses
``status_line_length``. A short line (``tlast`` early) and a long one
(``tlast`` late) both count on, so the coordinates of the rest of the frame
never move. The last beat of
line 16 x ``row_h`` - 1 ends the frame as it leaves the input register.
``frame_end`` pulses in the next cycle, and from that cycle on a frame start
is awaited again.

Coordinates and x weights
-------------------------

Registers hold the position of the next beat to get one in the input
register: the column inside its cell
(0 to ``cell_w`` - ``LANES``, in steps of ``LANES``), the cell column (0 to
31), the line inside its row and the row. The tile and lens follow from the
cell column alone, because the seam column is a whole number of cells and a
tile is two cells. With ``k`` = (cell column - ``SEAM``) mod 16 and the lens
given by bit 4 of the same difference (0 is lens A), ``k`` counts half tiles
from the start of the lens.

==========  =====================  ===============================================
``k``       ``c0``, ``c1``         lens-local offset in the interval
==========  =====================  ===============================================
0           0, 0                   none, ``fx`` = 0
1 to 14     (k - 1) div 2, + 1     ((k - 1) mod 2) x ``cell_w`` + column in cell
15          7, 7                   none, ``fx`` = 0
==========  =====================  ===============================================

A new interval starts at the first beat of a line, and at the first beat of
each cell with ``k`` = 0 or ``k`` odd. Because ``cell_w`` is a multiple of
2 x ``LANES``, every beat lies inside one cell and all its lanes share
``c0`` and ``c1``.

Each lane has an accumulator that holds offset x ``RECIP_TILE_W`` + 512. It
is loaded with ``l`` x ``RECIP_TILE_W`` + 512 at the start of an interval
and grows by ``LANES`` x ``RECIP_TILE_W`` per beat. When ``SEAM`` is even
and not 0 the line starts in the second half of an interval, and the
accumulator starts at ``cell_w`` x ``RECIP_TILE_W`` + ``l`` x
``RECIP_TILE_W`` + 512. That product is formed by shift and add in the ten
cycles after ``fill_start``. With the bias, the rounded weight is bits
[29:10] of the accumulator, with its lowest bit cleared when bits [9:0] are
zero (a tie, rounded to even), clamped to 1023.

As an example, with ``cell_w`` = 8, ``SEAM`` = 0 and two lanes,
``RECIP_TILE_W`` is 65536. Beat 6 holds x = 12 and 13, in cell 1 (``k`` = 1)
of lens A, between tile columns 0 and 1. Its offsets are 4 and 5, so the
lanes get ``fx`` = 256 and 320.

Table column cache
------------------

The lanes need, for the beat's interval, the left column ``P(c0)`` and the
difference ``P(c1) - P(c0)`` of all six parameters, blended in y with the
line's row weight. We call the pair an interval entry. A walker steps through
the intervals of each line in beat order, reads the table rows of each new
column, and a pair former turns the blended columns into entries in a queue
of four. The beat that starts an interval takes the queue head into the
registers that the lanes read in stage 2. A line change needs nothing
special, because the next line's first entry was formed, with the next
line's row weight, while the current line was still running. Lines can
therefore follow each other back to back, with rows off the tile centres
blended exactly (design review, DR-6).

The walker visits the 32 cells of a line in turn:

==============================  ===========================  =========================================
cell                            reads                        entry
==============================  ===========================  =========================================
first of the line, ``k`` = 0    column 0                     ``P(0)``, difference 0
first of the line, ``k`` = 15   column 7                     ``P(7)``, difference 0
first of the line, otherwise    columns ``c0`` and ``c1``    ``P(c0)``, ``P(c1) - P(c0)``
``k`` = 0                       column 0 of the new lens     ``P(0)``, difference 0
``k`` odd, 1 to 13              column ``c1``                previous column, ``P(c1)`` - previous
``k`` = 15                      none                         previous column (7), difference 0
``k`` even, 2 to 14             none                         none, the interval goes on
==============================  ===========================  =========================================

Every column costs two reads, rows ``r0`` and ``r1`` of the walker's line,
one in each cycle. The walker keeps its own line counters and row weight
accumulator (offset x ``RECIP_ROW_H`` + 512, with the top and bottom edges
of the specification's interpolation positions), and updates them after the
last cell of each line. A column takes these cycles:

=====  ======================================================================
cycle  work
=====  ======================================================================
0      walker decision, ``tab_rd_en`` and ``tab_rd_addr`` (row ``r0``) registered
1      macro reads row ``r0``, row ``r1`` issued
2      row ``r0`` captured from ``tab_rd_data``, macro reads row ``r1``
3      row ``r1`` captured
4      difference of the rows, unity gain and zero offset when ``tab_valid`` was 0
5      product with ``fy`` and the rounding half, as a sum word and a carry word
6      sum + carry, tie flag
7      blended column ``P``
8      pair former writes the queue entry, which can be taken from cycle 9
=====  ======================================================================

The cache uses its own register copy of ``tab_valid``, one cycle behind the
port. That copy is exact for every read, because the set only changes before
``fill_start`` and the first word arrives three cycles after it.

The walker starts a new entry only while fewer than four entries are
issued and not yet taken. At the smallest geometry (``cell_w`` = 8, two
lanes) an interval can be as short as four beats: ``k`` = 0, ``k`` = 15, and
the half intervals at the ends of a line. The hardest case is a line that
ends in a half interval, followed at once by a line that starts with two
columns. With three entries, an entry arrived there in the cycle before the
beat that took it, with no margin left. With four, every run of the unit testbench found each
entry written at least 7 cycles before the beat that takes it. An
assertion checks that the queue is never empty when a beat takes an entry.

``fill_start`` empties the queue, drops every token in flight and starts the
walker at line 0 with the new configuration and the table set just swapped
in, so a frame never mixes two sets (design review, DR-7). ``fill_done``
pulses when the queue is full and the weight constants are loaded, 20 to
23 cycles after ``fill_start`` depending on the first columns of the line.
The walker stops after the last line, long before the frame ends. A cut
stops it in the cycle of ``frame_cut``, and ``tab_rd_en`` is low from the
next cycle on.

Color lanes
-----------

=====  ==========================================================================
stage  work
=====  ==========================================================================
1      input register: pixels, six copies of each lane's ``fx``, frame flags;
       the interval entry (shared by the lanes), held until ``beat_in``
2      difference x ``fx`` + 512, six parameters, as a sum word and a carry word
3      sum + carry, register bits [27:10] and the tie flag
4      left column + rounded product, six parameters
5      ``p`` x ``gain`` + 256 x ``offset`` + 2048 per channel, kept as a sum word and
       a carry word
6      sum + carry, register bits [30:12] and the tie flag
7      round half to even, saturate to 0 to 4095
8      77 R + 150 G + 29 B + 128, kept as a sum word and a carry word
9      sum + carry, round half to even, ``cl_*`` registered
=====  ==========================================================================

Every rounding in the unit adds half an LSB early and detects a tie by zero
low bits after the add. It then clears the lowest bit of the quotient, which
gives ``rne`` exactly for positive and negative values. Each register of
stage ``n`` is enabled by the valid bit of stage ``n`` - 1 (for stage 2,
``beat_in``), so the operands
of every multiplier and wide adder hold still in empty stages.

The interpolation products, the gain product and the luma sum end their
stage in carry-save form. Their rows go through levels of full adders
(``ltm_carry_save``) down to a sum word and a carry word, and the carry chain
of the final add is left to the next stage. The interpolation has ten rows of
the difference, the gain 16 rows of ``p`` and a row of 256 x ``offset``, and
the luma 12 shifted channels, each with the rounding half as a constant row.
The words wrap at 28, 31 and 20 bits, which is exact because the true sums
fit in those widths. In the interpolation the sign bit of every row is
inverted and -1023 x 2^16 is added to the constant row, so the rows
need no sign extension. Each parameter has its own copy of ``fx``, and the
cache keeps six copies of its row weight, so each weight bit drives the rows
of one parameter only.

Beat stream
-----------

``cl_sof``, ``cl_eol`` and ``cl_eof`` come from the beat counters and travel
with the beat. ``cl_cut`` leaves stage 1 in the cycle an early start of
frame is held in the input register, with no valid beat, and reaches the
output 8 cycles later, after the last beat of the cut frame. Beats that
precede the cut keep their fixed latency.

Verification
------------

The unit testbench (``tb/unit/front``) drives the front with AXI4-Stream
beats, a stand-in for the frame controller and a two-set table store that
answers one cycle after ``tab_rd_en``. It compares every ``cl_*`` beat, and
the latency of each, with the reference model's ``ltm_front_pixel``, and
checks the input rules with its own model of the buffer and the rules. That
model predicts ``pix_in_tready`` from the cycle before alone and compares it
in every cycle, so a ready that answers the beat on offer fails, and it
checks ``sof_pending`` in every cycle. The testbench drives ``rst_early``
and derives ``rst`` from it one cycle later, as the synchronizer does, and
``pix_in_tready`` must be low in every cycle in which ``rst`` is high. With
``pix_credit`` held at 1, every beat that the port takes from ``frame_go``
on must reach ``cl_valid`` exactly 9 cycles after the port took it,
whatever ``pix_in_tvalid`` does. Only beats taken before ``frame_go`` (a
start of frame held after a cut and a beat in the skid register behind it)
are exempt. The check goes by the cycle in which the port took the beat,
not by its place in the frame, so it also covers the beat that follows a
held start of frame.
The new table set comes with every frame after the first, with gains and
offsets drawn near unity, over a wider range, or over the whole 16 bits. The
first frame runs with ``tab_valid`` = 0.

=================  ================================================================================
run                content
=================  ================================================================================
``stream``         frames back to back at full rate, ``cell_w`` 8 and 12, ``row_h`` 2 and 3,
                   ``SEAM`` 0, even and odd
``random``         the same with gaps in ``tvalid`` and in ``pix_credit``
``sweep``          ``cell_w`` = 8 with every ``SEAM`` from 0 to 15, at full rate and with gaps
``tall``           ``row_h`` 5 and 6
``rules``          dropped beats before a frame start, early starts of frame anywhere in a frame,
                   a short and a long line, extra beats after a frame's end
gaps               ``rules`` and ``stream`` with gaps in ``tvalid`` and ``pix_credit`` at 1
reset              core resets of 4 cycles every 7,001 or 9,000 cycles, in and between frames. A
                   start of frame lost in the buffer, or a frame reset between the gate and
                   ``frame_go``, leaves one frame fewer, and the totals allow for it
``LANES`` 1 and 3  random, rules and (3 lanes) the ``SEAM`` sweep at ``cell_w`` = 12
=================  ================================================================================

``tb/unit/front/run.sh`` lints the unit, builds the testbench with
Verilator into ``build/front`` and runs each of these. It then runs the
testbench once for each check with that check's expectation deliberately
wrong (the data, flags, latency after ``beat_in`` and from the port, table
set of the first line, dropped beats, cuts, line lengths, frame ends and
their timing, ``beat_in``, ``pix_in_tready`` in both states, in reset and
during the clear, and the read window) and requires that check to fail. It
also builds the unit with a one-entry cache and requires the queue assertion
to fire, with a ``pix_in_tready`` that takes a stray beat in the cycle it is
offered and requires the ready check to fail, with the ready flop
cleared by ``rst`` alone and requires the reset check to fail, and with the
port open in the cycle after ``frame_go`` behind a held start of frame and
requires the port latency check to fail at 10 cycles. In the last
``run.sh`` run every run passed, and every broken expectation and each of
the four altered builds failed on its own check. The unit was not run in
the four-state simulator for these results.
