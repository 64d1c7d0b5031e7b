Baranof-LTM specification
=========================

Baranof-LTM evens out tone and color across the seams of a stitched 360
panorama. It sits between the stitcher and the encoder of the camera SoC.
Every equirectangular pixel is first corrected for the lens it came from,
with a gain and an offset per channel, and then for local tone, with a gain
taken from a bilateral grid of the previous frame. The ISP-to-encoder raw bus
crosses the block at a fixed latency of three cycles.

This document fixes every format and rule that the outputs depend on. The C
model in ``model/`` follows it bit for bit, and the testbench compares the
RTL with the model. The units are specified in more detail in
``doc/units/``, and the ports and registers in ``doc/interface.rst``.

Parameters
----------

``LANES`` is the number of pixels per beat on the pixel streams. It is 2 in
this design (the accepted range is 1 to 3). Two lanes sustain two pixels per
clock, so 8K (7680 x 3840) at 60 frames per second uses 60% of the cycles of
the 1.47 GHz core clock.

Frame geometry
--------------

The frame is divided into a fixed grid, and only the sizes of its cells are
programmable. All positions count from the top left pixel (x = 0, y = 0).

========================  =========================  ====================
quantity                  value                      at the design point
========================  =========================  ====================
cell width ``cell_w``     register ``CELL_W``        240
row height ``row_h``      register ``ROW_H``         240
frame width               32 x ``cell_w``            7680
frame height              16 x ``row_h``             3840
lens width                16 x ``cell_w``            3840
tile width ``tile_w``     2 x ``cell_w``             480
seam column               ``SEAM`` x ``cell_w``      set by the stitcher
========================  =========================  ====================

``cell_w`` must be a multiple of 2 x ``LANES`` and at least 8, so that every
beat lies inside one cell and one interpolation interval. ``row_h`` must be
at least 2, and ``cell_w`` x ``row_h`` at most 57,600, which bounds the grid
accumulators. The reciprocal registers hold
``RECIP_CELL_W`` = round(2^20 / ``cell_w``), ``RECIP_TILE_W`` =
round(2^20 / ``tile_w``) and ``RECIP_ROW_H`` = round(2^20 / ``row_h``), as
software computes them.

Lenses
~~~~~~

Lens A covers the columns from the seam column ``s`` = ``SEAM`` x ``cell_w``
to ``s`` + width/2 - 1. Lens B covers the rest of the line, and wraps round
from the right edge to the left. The lens-local column is

* lens A: ``xl = x - s``
* lens B: ``xl = (x - s - width/2) mod width``

so that both lenses run from ``xl = 0`` to ``xl = width/2 - 1``.

Tiles, cells and rows
~~~~~~~~~~~~~~~~~~~~~

Each lens has a table of 128 tiles, 8 columns by 16 rows. Tile column ``c``
of a lens has its centre at ``xl = tile_w/2 + c x tile_w``. The bilateral
grid has 32 cell columns, cell column ``c`` centred at
``x = cell_w/2 + c x cell_w``. Tile rows and cell rows share one pitch:
row ``r`` is centred at ``y = (row_h div 2) + r x row_h``. The histogram's 32 seam
tiles are numbered ``seam x 16 + row``, where seam 0 is at column ``s`` and
seam 1 at ``s`` + width/2.

Interpolation positions
~~~~~~~~~~~~~~~~~~~~~~~

A position ``p`` along an axis with ``n`` centres at pitch ``d`` (first centre
at ``h`` = ``d`` div 2, which matters for an odd ``row_h``) gives a pair of
indices and a weight:

* ``p < h``: ``i0 = i1 = 0`` and ``f = 0``
* ``p >= h + (n-1) x d``: ``i0 = i1 = n - 1`` and ``f = 0``
* otherwise ``i0 = (p - h) div d``, ``i1 = i0 + 1`` and
  ``f = min(1023, rne((p - h - i0 x d) x R, 10))``

where ``R`` is the axis's reciprocal register. Weights are 10-bit fractions
of 1024. The axes are lens-local columns against tiles (``n`` = 8,
``d`` = ``tile_w``, ``R`` = ``RECIP_TILE_W``), columns against cells
(``n`` = 32, ``d`` = ``cell_w``, ``R`` = ``RECIP_CELL_W``) and lines against
rows (``n`` = 16, ``d`` = ``row_h``, ``R`` = ``RECIP_ROW_H``). The luma axis
has fixed bins (``n`` = 8, ``d`` = 512) and needs no reciprocal: inside the
range ``f = ((Y - 256) mod 512) x 2``.

Arithmetic
----------

Pixels are 12-bit unsigned, channels in the order R, G, B. Gains are 16-bit
unsigned Q4.12 (``0x1000`` is unity). Offsets are 16-bit two's complement
Q12.4 in pixel units.

``rne(v, k)`` divides a signed integer ``v`` by 2^k and rounds to the
nearest integer, ties to even. Every narrowing in the design uses it, unless
a unit's section says otherwise. ``sat12(v)`` clamps to 0 to 4095, and every
pixel output is saturated.

``lerp(a, b, f) = a + rne((b - a) x f, 10)`` interpolates between two values
of one format with a 10-bit weight. The result keeps the format of ``a`` and
``b``, and never leaves the range between them.

Pixel path
----------

Lens correction
~~~~~~~~~~~~~~~

For each pixel the table of its lens is read at tile rows ``r0``, ``r1`` and
weight ``fy`` (from the line), and at tile columns ``c0``, ``c1`` and weight
``fx`` (from ``xl``). Each of the six parameters (gain and offset of R, G
and B) is interpolated first along y and then along x::

  P0 = lerp(T[r0][c0], T[r1][c0], fy)
  P1 = lerp(T[r0][c1], T[r1][c1], fy)
  P  = lerp(P0, P1, fx)

and each channel is corrected as

  ``q = sat12(rne(p x gain + offset x 2^8, 12))``

Before any table has been written, or after a core reset, the tables read as
unity gain and zero offset.

Luma
~~~~

``Y = rne(77 x R + 150 x G + 29 x B, 8)`` on the corrected pixel. The
result never exceeds 4095.

Local tone
~~~~~~~~~~

The gains ``G[r][c][z]`` of the previous frame are interpolated along y,
then x, then luma, with rows ``r0``, ``r1``, ``fy``, cell columns ``c0``,
``c1``, ``fx`` from ``x``, and bins ``z0``, ``z1``, ``fz`` from ``Y``::

  H(c, z) = lerp(G[r0][c][z], G[r1][c][z], fy)
  K(z)    = lerp(H(c0, z), H(c1, z), fx)
  g       = lerp(K(z0), K(z1), fz)

and each corrected channel becomes ``sat12(rne(q x g, 12))``. Before the
first complete frame, and after a core reset, every gain reads as unity.

Bilateral grid
--------------

Each corrected pixel adds its luma to the sum and 1 to the count of grid cell
``(x div cell_w, y div row_h, Y div 512)``. Sums are 33 bits and counts 21
bits wide, enough for the largest blurred cell (57,600 pixels grown 32 times
by the blur). At the end of a frame the grid is blurred with the kernel
[1 2 1] along x, then y, then luma, on sums and counts alike, with zeros
beyond every edge. Each blurred cell is then normalized and mapped through
the tone curve::

  v = 256 + 512 x z                     if N = 0
  v = min(4095, rne_div(S, N))          otherwise
  i = v div 64
  G = lerp(TONE[i], TONE[min(63, i + 1)], (v mod 64) x 16)

where ``rne_div`` rounds the quotient to nearest, ties to even. A cell that
received no pixels therefore takes the tone of its bin's centre. The gains
are used by the next frame. A frame that is cut short by an early start of
frame leaves the gains as they were, and its statistics are discarded.

Seam correction
---------------

Each overlap pair holds a seam tile and the RGB of the same scene point seen
by lens A and by lens B. It is binned per channel by lens A's value
(``A div 256``, 16 bins). At the end of each overlap frame the solver fits,
per seam tile and channel, ``B = g x A + o`` by weighted least squares over
the bins, with a ridge term that pulls ``g`` toward 1. It splits the
correction between the lenses, lens A taking ``gA = 1 + (g - 1)/2`` and
``oA = o/2`` and lens B ``gB = 1 - (g - 1)/2`` and ``oB = -o/2``, and blends
it toward unity across each lens's table. The formats of the bins, the fit,
the split and the blend are given in ``doc/units/seam.rst``.

Frame sequence
--------------

1. After a core reset the block clears the histogram and the grid memories
   (256 cycles) and marks tables and gains invalid. No frame starts until
   software has written the configuration and set the update bit.
2. A frame starts only at a beat with ``pix_in_tuser`` set. While a frame
   start is awaited, a beat without it is accepted in the cycle after it is
   offered and discarded, at most one every two cycles, and sets the status
   bit ``MISSING_SOF``.
3. The start-of-frame beat waits at the port (``pix_in_tready`` low) until
   the frame start gate opens, which needs the grid processor and any
   running solver to have finished. The gate then loads the staged
   configuration if the update bit is set (clearing the bit), swaps the
   tables if a new set is complete and loads the first line's column
   caches, and only then is the beat accepted. It reaches ``pix_out`` at
   the same latency as every other beat.
4. During the frame each lane adds its pixel to its cell's running sum, and
   the histogram takes overlap pairs independently.
5. The frame ends with the last beat of line ``16 x row_h - 1``. The grid
   processor then blurs, normalizes, writes the gains and clears the grid.
6. A line whose ``pix_in_tlast`` comes early or late sets ``LINE_LENGTH``.
   The line is taken to end at the programmed width, so the coordinates of
   the frame never drift. A beat with ``pix_in_tuser`` inside a frame sets
   ``EARLY_SOF``. It has already been accepted, and it is held in the input
   register while the cut frame is ended and its statistics are discarded,
   and then starts the next frame.
7. After ``ovl_in_tlast`` the overlap port is held off while the solver
   reads and clears the histogram. The solver then fits, blends and writes
   the back table. While a complete set waits for its swap, the solver does
   not start again, and the overlap port stays low after the next
   ``ovl_in_tlast`` until the swap.

Configuration
-------------

Registers are written to staging registers. At a frame start gate with the
update bit set, the staging values are copied to the shadow registers that
the units use, and the bit clears. A geometry change therefore never takes
effect halfway through a frame, however its writes fall.

Revision
--------

``REVISION`` (0x0030, read-only) tells software which layout it runs on.
Bits 15:8 hold the base release (0x12 for release 1.2, 0x11 for release
1.1), and bits 7:0 the metal revision, 0x00 for the base masks. Bits 31:16
read 0. Writes are ignored, and no reset changes the value.

Each of the 16 bits is a constant that a change of metal alone can flip.
The bit is the output of a tie-high cell or of a tie-low cell that stand
side by side in the layout, one such pair a bit, and the 16 pairs stand as
one group beside the register file. Both cells of every pair are kept in
every netlist and layout, the one that drives nothing included. A metal-only
change flips a bit by taking the bit's net off the cell that drives it and
onto the other cell of its pair: the wires of that net change, and no cell
is added, moved or removed. The base release changes only with new base
layers; a metal-only change raises the metal revision.

Clocking
--------

``clk`` clocks the core and ``reg_clk`` the register port's own side. Every
register with a load condition sits behind a register clock gate, every SRAM
macro behind a gate enabled by its access, and the solver, the register
file, the grid processor, each grid bank's registers, the histogram's update
stages, the color lanes, the slice lanes and the output store behind a
coarse gate per unit. A coarse gate's enable is high in the cycle before
every edge at which any register below it loads or resets, and low
otherwise, so a unit without work sees no clock edges. All gates latch their
enable while the clock is low and take ``scan_en`` as test enable, so in
shift every gate passes the clock. The implementation plan lists each gate,
its enable and what it covers.

Resets
------

``rst_n`` resets the core domain. Its synchronizer starts and ends the core
reset three cycles after the pin. The pixel pipeline, histogram, grid,
solver, register file and frame state return to their reset values, tables
and gains become invalid and the memories are cleared. ``pix_in_tready``,
``ovl_in_tready`` and ``pix_out_tvalid`` are low in every cycle of the core
reset, because their flops are cleared one cycle ahead of the rest of the
core, and the register port does not acknowledge a request made during the
reset until the core is out of reset. An access that the core completed
just before the reset may still be acknowledged within four ``reg_clk``
cycles of its start. The raw pass-through has no reset: it cannot refuse a beat, so a core reset neither drops nor adds
beats or credits.

``reg_rst_n`` resets only the register port's ``reg_clk`` side. It passes
through a synchronizer of the same kind, so ``reg_ack`` is low from the
fourth ``reg_clk`` edge after ``reg_rst_n`` falls and in every cycle of the
``reg_clk`` side's reset. A request still
held when that reset ends is served as a new request. Configuration in the core is kept.

At power-up both resets must be asserted, in either order, before either is
released, because the core reset gives the ``reg_clk`` side its first state.
