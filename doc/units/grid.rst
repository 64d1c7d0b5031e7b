Bilateral grid
==============

The grid unit (``ltm_grid``) gathers the luma statistics of a frame and turns
them into the local tone gains of the next frame. During the frame every lane
adds its pixel to a running sum for its current cell, and at each cell
crossing the lanes' sums go into the grid memory with one read-modify-write.
When the frame has ended, the grid processor blurs, normalizes and maps the
grid through the tone curve, writes the gains and clears the grid. The slice
reads the gains through the unit's read port while the next frame runs.

The arithmetic is the one of the specification's section "Bilateral grid",
and the C model (``ltm_grid_clear``, ``ltm_grid_add`` and ``ltm_grid_finish``
in ``model/grid.c``) follows it bit for bit.

Ports
-----

==================  =========  ==============================================
port                direction  meaning
==================  =========  ==============================================
``clk``, ``rst``    in         core clock, synchronous reset
``cfg``, ``tone``   in         shadow registers (``cell_w``, ``row_h``, tone)
``cl_valid``        in         a corrected beat
``cl_sof``          in         first beat of a frame
``cl_eol``          in         last beat of a line
``cl_eof``          in         last beat of a frame
``cl_cut``          in         the frame just sent was cut, discard it
``cl_luma``         in         luma of each lane, 12 bits a lane
``grid_busy``       out        statistics or processing in progress
``gain_rd_en``      in         read two gain rows of one cell column
``gain_rd_row``     in         first row ``r0`` of the read
``gain_rd_col``     in         cell column of the read
``gain_rd_data``    out        row ``r0`` in [127:0], row ``r0 + 1`` in [255:128]
``gains_valid``     out        the gain macros hold gains of a whole frame
==================  =========  ==============================================

Memories
--------

The eight grid macros hold one luma bin each, and the two gain macros one
row parity each. Every word holds two cells or one cell column.

==============  ============================  =========================================
macros          address                       word
==============  ============================  =========================================
grid, bin z     row x 16 + column / 2         cell ``h`` = column mod 2 in [64h+63:64h]:
                                              sum in [64h+32:64h], count in [64h+53:64h+33],
                                              other bits 0
gain, parity p  (row / 2) x 32 + column       gain of bin ``z`` in [16z+15:16z], Q4.12
==============  ============================  =========================================

A cell of the largest size (240 x 240) holds 57,600 pixels. The blur grows a
count by at most 32 times (4 in x, 4 in y and 2 in luma, because the neighbour
bins of a full bin are at most as full), so a blurred count is at most
1,843,200 and a blurred sum at most 7,547,904,000. The fields of 21 and 33 bits
hold them.

Splat
-----

The unit counts x and y itself. ``cl_sof`` puts the beat at the top left
cell, every beat advances the pixel position in its cell by ``LANES``, and
``cl_eol`` starts the next line. The limits ``cell_w - LANES`` and
``row_h - 1`` are taken from ``cfg`` with the first beat of the frame.

Each beat goes through four registers:

======  =====================================================================
stage   work
======  =====================================================================
input   beat and lumas
decode  cell position, first and last beat of the cell, one-hot bin per lane
add     every lane selects the sum and count of its bin and adds its luma and 1
flush   the lanes' sums and counts of the cell are added, per bin
======  =====================================================================

The bin is decoded one stage ahead, so the add stage holds only a one-hot
select of eight sums and one 22-bit add per lane. The first beat of a cell
loads its bin and clears the others, so nothing else has to clear the
accumulators. One lane of one cell sees at most 1022
pixels, so the lane sums are 22 bits and the counts 10 bits, and so are their
totals over the lanes.

A flush reads the word of the cell from all eight macros at once, adds the
totals to the cell's half of the word, passes the other half through and writes
the word back. The read is issued the cycle after the flush stage, its data is
captured the cycle after the macro's access, the add is done in the next cycle,
and the write follows. Each bank registers its own copies of the adder controls
with the capture (one copy for each half of the sum and one for the count), so
no control fans out across the eight banks in the add cycle.
The read and the write of one flush are three cycles apart. A cell lasts at
least four beats (``cell_w / LANES`` is at least 4 for every legal geometry),
so the next flush reads its word after the previous write has landed, even
when both cells share the word. We therefore need no forwarding path, and
an assertion in the RTL checks that a flush never meets a write in flight.

Frame end
---------

The last beat of the frame makes the last flush. Eight cycles later the
processor starts. It computes each cell of the result in turn, in address
order and low cell first within a word, with a period of 9 cycles (18 a word).

Blur in x and y
~~~~~~~~~~~~~~~

For output cell ``c = 2k + h`` in row ``r`` the processor makes three reads in
each of the rows ``r - 1``, ``r`` and ``r + 1``, all eight macros in parallel.
Every read adds one half of the word it reads, with the weights of the two
blurs, to one accumulator per bank:

==============  ======================  ======================  ========
read            word when ``h`` = 0     word when ``h`` = 1     weight
==============  ======================  ======================  ========
cell ``c``      ``k``, low half         ``k``, high half        ``2w``
cell ``c - 1``  ``k - 1``, high half    ``k``, low half         ``w``
cell ``c + 1``  ``k``, high half        ``k + 1``, low half     ``w``
==============  ======================  ======================  ========

Here ``w`` is 2 for row ``r`` and 1 for rows ``r - 1`` and ``r + 1``, so the
term is the read half shifted left by 0, 1 or 2. A read beyond an edge is
skipped and counts as zero. The grid is not written during the blur, so
every read sees the statistics of the frame. The accumulator is the bank's
low write data register, which the flushes also use.

Working on one cell half a read halves the adders of the banks against a
scheme that gathers both cells of a word at once, at the price of 18 reads a
word instead of 12.

Blur in luma and normalization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four cycles after the ninth read the eight bins of the cell are loaded into a
shift chain, bins in order. The chain moves one bin a cycle, with zeros
shifted in behind bin 7, and the bin that left it last is kept, zero before
bin 0. The luma blur adds the previous and the next bin in one stage and
twice the head in the next. The next cell's reads overlap the chain, which
is empty after 8 of the 9 cycles.

The divider takes one cell a cycle. A cell with a count of 0 is replaced by
the bin's centre (256 + 512 z) over 1. Thirteen restoring steps give the
quotient bits 12 to 0. A set bit 12 means the value saturates at 4095, so the
other steps compare only 22 bits. The remainder then rounds the quotient to
nearest with ties to even, and a result of 4096 saturates to 4095.

Tone curve and gains
~~~~~~~~~~~~~~~~~~~~

The tone stage selects ``TONE[i]`` and ``TONE[min(63, i + 1)]`` with
``i = v div 64`` (two stages of 16-way and 4-way selects), takes their
difference in a stage of its own, multiplies it by ``v mod 64`` in two partial
products, and adds the product rounded to nearest even on 6 bits. This
equals the specification's ``lerp`` with weight ``(v mod 64) x 16``.

Gains arrive in the order of the chain. Eight of them fill a gain word, which
is written to the macro of the row's parity in the cycle after its last gain.

Clear and release
~~~~~~~~~~~~~~~~~

Four cycles after the last gather read, once its add is done, the write data
registers are loaded with zero and all 256 words of the eight grid macros are
written. When the clear and the last gain write are done, ``gains_valid``
rises, and ``grid_busy`` falls one cycle later.

Busy and validity
-----------------

``grid_busy`` is high from reset until the reset clear is done, and from the
cycle after the first beat of a frame until that frame's processing ends.
``gains_valid`` is low after reset and rises at the end of the first frame
that completes. It changes only while ``grid_busy`` is high.

A frame that ends with ``cl_cut`` is discarded. After its last flush the grid
is cleared and ``grid_busy`` falls. The gains and ``gains_valid`` are kept.

Gain read port
--------------

``gain_rd_en``, ``gain_rd_row`` and ``gain_rd_col`` at cycle t give
``gain_rd_data`` at t + 1. The odd macro is read at row ``r0 / 2`` and the
even one at ``(r0 + 1) / 2``, and the two words are swapped on the way out
when ``r0`` is odd. The row's parity is registered for that. The data for
``r0`` = 15 is unspecified. The gain writes have priority on the macro
inputs, but the frame sequence never lets a read and a write meet.

Cycle counts
------------

==========================================  ==========  ===========================
step                                        cycles      note
==========================================  ==========  ===========================
reset clear                                 257         zero load, then 256 writes
splat, from a beat to its flush             4
drain after the last flush                  8
gather, 512 cells                           4,608       9 cycles a cell
last add                                    4
chain, blur, divider and tone               under 40    behind the last read
clear                                       257         covers the tail above
release                                     2
last beat to ``grid_busy`` low              4,883       every frame, any geometry
==========================================  ==========  ===========================

The last row was measured in every run of the unit testbench below. It does
not depend on the geometry, so the design point takes the same 4,883 cycles.

Model
-----

``ltm_grid_add`` adds one pixel to its cell, with the sums and counts kept
modulo 2^33 and 2^21 as in the macros. ``ltm_grid_finish`` blurs in place,
normalizes, maps through the tone curve and sets ``gains->valid``. It leaves
the blurred grid in place, so the caller clears the grid with
``ltm_grid_clear`` at every frame start, which also discards a cut frame.

Verification
------------

The unit testbench (``tb/unit/grid``) drives beats into ``ltm_grid`` with the
macro models, runs the same pixels through the C model, and reads every gain
back through the read port. ``run.sh`` there builds and runs it with the
simulator and runs the model check.

=============  =========================================================================
test           content
=============  =========================================================================
model check    flat frames at luma 2048, 4095 and 1234 at 7680 x 3840 through the model.
               Every splat and blurred sum and count equals its exact value, so none
               wraps, and every gain equals the tone curve at the luma, or at the centre
               of an empty bin.
splat          cell 8 x 2: random lumas with beats back to back, one luma in every pixel
               (every flush meets the word its neighbour has just written), random lumas
               with gaps, a frame cut after 1500 beats (gains kept, grid cleared), then
               random lumas at cell 24 x 3. Gains against the model, and the processing
               time against 8,000 cycles.
dr2            grid macros loaded behind the last flush with 57,600 pixels of luma 4095
               in bin 7 of every cell, then of luma 2048 in bin 4. Gains against the
               model and against the tone curve at the luma.
dark           every luma 300, so bins 2 to 7 stay empty. Gains against the model, and
               bins 2 to 7 against the tone curve at the bin centres.
=============  =========================================================================

The splat test also runs with one lane (cell 8 x 2) and three lanes (cell
12 x 2). Each check was also run once with a wrong expectation and failed.
