Baranof-LTM interface specification
===================================

Baranof-LTM has four streams in the core clock domain (``clk``), a register
port in its own clock domain (``reg_clk``) and a scan interface. Pixels
enter on ``pix_in`` and leave corrected on ``pix_out`` at a fixed latency.
Overlap pairs enter on ``ovl_in`` and only feed the seam correction.
The raw bus passes through in three cycles and is not otherwise touched.
This document gives everything that can be seen at the pins, so that a
testbench can check the block from them alone. Formats and arithmetic are
those of the Baranof-LTM specification.

Widths below are at ``LANES`` = 2. Lane ``l`` of a pixel beat is pixel
x = ``LANES`` x n + l of its line, and its RGB is ``tdata[36l+35:36l]`` with
R in [11:0], G in [23:12] and B in [35:24] of the lane. A frame has
16 x ``row_h`` lines of 32 x ``cell_w`` / ``LANES`` beats, with ``cell_w``
and ``row_h`` taken from the configuration loaded at its start.

Ports
-----

=====================  ====  =====  ===========  =============================================
port                   dir   width  clock        meaning
=====================  ====  =====  ===========  =============================================
``clk``                in    1                   core clock, 680 ps
``rst_n``              in    1      async        core reset, active low
``pix_in_tdata``       in    72     ``clk``      RGB of each lane
``pix_in_tvalid``      in    1      ``clk``      a beat is offered
``pix_in_tready``      out   1      ``clk``      the beat is taken in this cycle
``pix_in_tlast``       in    1      ``clk``      last beat of a line, checked only
``pix_in_tuser``       in    1      ``clk``      first beat of a frame
``ovl_in_tdata``       in    77     ``clk``      seam tile [76:72], lens B RGB [71:36],
                                                 lens A RGB [35:0]; each RGB field is laid
                                                 out as a lane of ``pix_in_tdata`` (R in
                                                 [11:0], G in [23:12], B in [35:24] of the
                                                 field)
``ovl_in_tvalid``      in    1      ``clk``      a pair is offered
``ovl_in_tready``      out   1      ``clk``      the pair is taken in this cycle
``ovl_in_tlast``       in    1      ``clk``      last pair of an overlap frame
``pix_out_tdata``      out   72     ``clk``      corrected RGB, same layout as ``pix_in_tdata``
``pix_out_tvalid``     out   1      ``clk``      a beat is offered
``pix_out_tready``     in    1      ``clk``      the beat is taken in this cycle
``pix_out_tlast``      out   1      ``clk``      last beat of a line, by count
``pix_out_tuser``      out   1      ``clk``      first beat of a frame
``raw_in_data``        in    256    ``clk``      raw bus data
``raw_in_valid``       in    1      ``clk``      raw beat
``raw_in_side``        in    16     ``clk``      raw sideband
``raw_in_credit``      out   1      ``clk``      credit towards the ISP
``raw_out_data``       out   256    ``clk``      raw bus data, 3 cycles later
``raw_out_valid``      out   1      ``clk``      raw beat, 3 cycles later
``raw_out_side``       out   16     ``clk``      raw sideband, 3 cycles later
``raw_out_credit``     in    1      ``clk``      credit from the encoder
``reg_clk``            in    1                   register port clock, 5 ns
``reg_rst_n``          in    1      async        register port reset, active low
``reg_req``            in    1      ``reg_clk``  request
``reg_write``          in    1      ``reg_clk``  1 for a write, 0 for a read
``reg_addr``           in    16     ``reg_clk``  byte address
``reg_wdata``          in    32     ``reg_clk``  write data
``reg_ack``            out   1      ``reg_clk``  acknowledge
``reg_rdata``          out   32     ``reg_clk``  read data, valid while ``reg_ack`` is high
``scan_en``            in    1      both         scan shift enable, 0 in functional mode
``scan_in``            in    16     both         scan chain inputs
``scan_out``           out   16     both         scan chain outputs
=====================  ====  =====  ===========  =============================================

Every output is driven from a register. In particular ``pix_in_tready``,
``ovl_in_tready`` and ``reg_ack`` come straight from flops, and no input
reaches them in the same cycle. ``pix_out_tlast`` and ``pix_out_tuser`` are
low whenever ``pix_out_tvalid`` is low. ``scan_out`` follows the last flop of
each chain, which in functional mode may hold any value, including an
unknown one before the first shift.

Resets
------

Each reset pin is sampled by a two-flop synchronizer followed by one more
register, so it may change at any time, but it must stay low for at least
two cycles of its own clock, with that clock running. Its domain enters
reset three or four cycles after the pin falls and leaves it three or four
cycles after the pin rises. The flops behind ``pix_in_tready``,
``ovl_in_tready``, ``pix_out_tvalid`` and ``reg_ack`` are cleared from the
synchronizer's output, one cycle ahead of the rest of their domain, so each
of them is low in every cycle in which its domain is in reset. No port
therefore accepts or offers a transfer while the logic behind it is in
reset. Either
reset may be asserted alone. At power-up both must be asserted, in any
order, before either is released, because the ``reg_clk`` side of the
register port takes part of its first state from the core reset.

``rst_n`` returns the pixel path, histogram, grid, solver, frame sequence
and every register to its reset value. ``pix_in_tready`` and
``ovl_in_tready`` are low during the reset and during the clear, the 256
cycles after it in which the memories are cleared. ``pix_out_tvalid`` is low
throughout the reset, and beats still in the output FIFO are lost. Tables and gains read as unity until they are written again. ``reg_rst_n`` resets only
the ``reg_clk`` side of the register port and leaves the configuration as it
is. Neither reset touches the raw pass-through. The register port's
behaviour across each reset is given under Register port.

Pixel input
-----------

The input either awaits a frame start or runs a frame. Reset puts it in the
first state, and a frame starts only with a beat that has ``pix_in_tuser``
set. ``pix_in_tready`` is a register in every state. In the table, ``room``
means that the block's two-beat input buffer has a free entry, which holds
in every cycle while ``pix_out_tready`` stays high, from the second cycle
after it rises (see Pixel output).

======================================  ==============================  ==========================================
state                                   ``pix_in_tready``               a beat that is taken
======================================  ==============================  ==========================================
reset and the clear                     0                               none
awaiting a frame start                  1 for one cycle, in the cycle   is dropped and sets ``MISSING_SOF``
                                        after a beat without
                                        ``pix_in_tuser`` is seen
in a frame                              ``room``                        is the next beat of the frame
in a frame, its last beat taken         0                               none
======================================  ==============================  ==========================================

While a frame start is awaited, the block looks at the beat on offer in one
cycle and takes it in the next. A beat without ``pix_in_tuser`` is taken and
dropped, and ``pix_in_tready`` is low again in the cycle after, while the
block looks at the next beat. Stray beats are therefore dropped at half
rate, one every two cycles. After a core reset in the middle of an 8K frame
the rest of that frame, up to 14,745,600 beats, takes up to 29.5 million
cycles (20.1 ms) to drop, longer than a frame period at 60 frames per
second, so the stitcher is held off past the start of its next frame.

A start-of-frame beat is never taken while a frame start is awaited. It
waits at the port until the frame start gate has opened, which needs all of
the following:

* the configuration has been loaded since the core reset, or ``CONTROL[0]``
  (UPDATE) is set,
* the grid processor has finished the previous frame, and the solver is
  neither running nor about to start on an overlap frame that has ended
  while no solved set waits,
* at least 32 cycles have passed since the previous frame ended or was cut.

The gate then loads the staged configuration if UPDATE is set, swaps in a
newly solved lens table set if one is complete, and loads the first line's
caches. ``pix_in_tready`` then rises and the beat is taken, with the same
latency to ``pix_out`` as every later beat. The frame uses that
configuration and those tables throughout. A stitcher may therefore start
sending before software has written the configuration.

Lines are counted and never taken from ``pix_in_tlast``. When
``pix_in_tlast`` is high on a beat that is not the last of its line, or low
on the last beat of a line, ``LINE_LENGTH`` is set, at most once per line,
and the count goes on, so the coordinates of the rest of the frame do not
move. The last beat of line 16 x ``row_h`` - 1 ends the frame.
``pix_in_tready`` is low from the cycle after that beat is taken, so the
next beat waits at the port. A start of frame waits there for the gate. A
beat without ``pix_in_tuser`` is dropped as above, once the last beat of the
frame has passed into the pipeline, a few cycles later under backpressure.

A beat with ``pix_in_tuser`` inside a frame is taken like any other, because
``pix_in_tready`` does not depend on the beat on offer. It cuts the frame.
``EARLY_SOF`` is set, the grid statistics of the cut frame are discarded
(the gains of the frame before it stay in use), and the beat is held in the
block's input register as the start of the next frame. The beat after it may
also have been taken. ``pix_in_tready`` is then low until the gate has
opened for the held beat. These two beats are the only ones whose latency
exceeds the fixed figure, by the time they wait for the gate. The beats of
the cut frame that were taken still leave on ``pix_out``.

Overlap input
-------------

A pair is binned by lens A's value in the histogram of its seam tile. Pairs
are independent of the pixel frames, and an overlap frame ends with the pair
that has ``ovl_in_tlast`` set. ``ovl_in_tready`` is a register.

=================================================  ======================================================
state                                              ``ovl_in_tready``
=================================================  ======================================================
reset and the clear                                0
open                                               1, and 0 in the cycle after each pair taken
closed by the last pair                            0 until the solver has read and cleared the histogram
closed while a solved set waits for its swap       0 until the swap at the next frame start gate, and then
                                                   until the solver has read the histogram
=================================================  ======================================================

The port therefore takes at most one pair every two cycles. When an overlap
frame that has taken at least one pair is still open at the second pixel
frame end after its first pair, it is closed there as if its last pair had
come, ``MISSING_OVL_LAST`` is set, and the pairs taken so far are solved. A
pixel frame end here is a frame that ends with the last beat of its last
line. A frame cut by an early start of frame is not a frame end here.

Pixel output
------------

Beats leave in the order they were taken. ``pix_out_tuser`` marks the first
beat of a frame and ``pix_out_tlast`` the last beat of each line by count,
whatever ``pix_in_tlast`` said. Dropped beats produce nothing. A cut frame
ends after its last taken beat, without ``pix_out_tlast`` unless that beat
ended a line.

Behind the input buffer the pipeline never stalls. The output FIFO holds 19
beats, and a beat leaves the input buffer only when the FIFO will have room
for it, so ``pix_out_tready`` held low eventually fills the buffer's two
entries and holds ``pix_in_tready`` low. Once ``pix_out_tready`` rises again,
``pix_in_tready`` follows from the second cycle after, and while both stay
high the block takes and delivers one beat in every cycle.

Latency
-------

=========================================================  =====================  ==============
path                                                       cycles                 condition
=========================================================  =====================  ==============
``pix_in`` beat taken to its beat on ``pix_out_tvalid``    17, the same for all   ``pix_out_tready`` high
``raw_in_*`` to ``raw_out_*``                              3 exactly              always
``raw_out_credit`` to ``raw_in_credit``                    3 exactly              always
=========================================================  =====================  ==============

The pixel figure is fixed by design and the requirements allow at most 20.
It holds for the start of frame too, which waits at the port rather than
inside. Note that a beat waiting in the FIFO while ``pix_out_tready`` is low
falls behind this figure, and so do a start of frame held after a cut and
the beat behind it (see Pixel input).

Raw pass-through
----------------

``raw_out_valid`` in cycle t is ``raw_in_valid`` of cycle t - 3, and
``raw_in_credit`` in cycle t is ``raw_out_credit`` of cycle t - 3. When
``raw_out_valid`` is high, ``raw_out_data`` and ``raw_out_side`` are the
data and sideband of cycle t - 3. When it is low they hold the last beat's
values. Nothing in the pass-through is reset, so a reset of either domain
neither drops nor adds a beat or a credit. Its outputs are unknown for the
first three cycles after ``clk`` starts.

Registers
---------

Registers are 32 bits at byte addresses. Bits not listed read 0 and ignore
writes, and so does every address not in the table, including addresses
that are not a multiple of 4. The configuration registers (``CELL_W`` to
``TONE``) read back their staging value, not the value in use.

===============  =================  ======  ======  ==========================  ======================================
address          name               bits    access  reset                       meaning
===============  =================  ======  ======  ==========================  ======================================
0x0000           ``ID``             31:0    RO      0x4C544D00 + ``LANES``      0x4C544D02 at two lanes
0x0004           ``CONTROL``        0       W1S     0                           UPDATE, cleared by the load
0x0008           ``STATUS``         3:0     W1C     0                           sticky stream errors, see below
0x000C           ``FRAME_COUNT``    31:0    RO      0                           frame starts since the core reset
0x0010           ``CELL_W``         9:0     RW      240                         cell width in pixels
0x0014           ``ROW_H``          9:0     RW      240                         row height in lines
0x0018           ``SEAM``           3:0     RW      0                           seam column in cells
0x001C           ``RECIP_CELL_W``   17:0    RW      4369                        round(2^20 / ``cell_w``)
0x0020           ``RECIP_TILE_W``   17:0    RW      2185                        round(2^20 / (2 ``cell_w``))
0x0024           ``RECIP_ROW_H``    19:0    RW      4369                        round(2^20 / ``row_h``)
0x0028           ``RIDGE``          15:0    RW      0x0100                      solver ridge
0x002C           ``WEIGHT_CAP``     15:0    RW      0x0400                      largest bin weight in the fit
0x0030           ``REVISION``       15:0    RO      0x1200                      base release 15:8, metal revision 7:0
0x0100 + 4i      ``TONE[i]``        15:0    RW      0x1000                      tone curve point i (0 to 63), Q4.12
===============  =================  ======  ======  ==========================  ======================================

=====  =======================  ===============================================================
bit    ``STATUS``               set by
=====  =======================  ===============================================================
0      ``LINE_LENGTH``          ``pix_in_tlast`` early or late in a line
1      ``EARLY_SOF``            a start of frame inside a frame
2      ``MISSING_SOF``          a beat dropped while a frame start was awaited
3      ``MISSING_OVL_LAST``     an overlap frame closed without ``ovl_in_tlast``
=====  =======================  ===============================================================

Writing 1 to ``CONTROL[0]`` sets UPDATE and writing 0 has no effect. At the
next frame start gate with UPDATE set, every staging register is copied
into the registers in use and UPDATE clears. Software writes all the
registers of a change first and sets UPDATE last, and then writes no
staging register until ``CONTROL[0]`` reads 0. ``FRAME_COUNT`` counts
frames as their start passes the gate and wraps at 2^32.

Register port
-------------

The port is four-phase. The master raises ``reg_req`` with ``reg_write``,
``reg_addr`` and ``reg_wdata`` stable and holds all of them until
``reg_ack`` is high. ``reg_rdata`` is valid while ``reg_ack`` is high, and
reads 0 for a write. The master then drops ``reg_req``, the block drops
``reg_ack`` in the next cycle, and the master may raise ``reg_req`` again
once ``reg_ack`` is low. Every request is acknowledged exactly once and
carried out once, except across a reset as described below.

The request crosses into ``clk`` and the acknowledge back, so the time to
the acknowledge is not fixed. In the control unit testbench at 5 ns and
680 ps the master sampled ``reg_ack`` high 5 to 9 ``reg_clk`` cycles after
raising ``reg_req``, and up to 14 when every synchronizer settled a cycle
late. A master must not rely on these figures.

A reset of either domain alone, at any point of a transaction, leaves no
handshake hung and makes no access that the master did not request.

``reg_rst_n`` alone
  ``reg_ack`` is low by the fourth rising edge of ``reg_clk`` after
  ``reg_rst_n`` falls and stays low until the reset ends. A request that
  the port had already passed to the core is carried out there, so a write
  takes effect, but it is not acknowledged. If the master still holds
  ``reg_req`` when the reset ends, the request is served once more, as a
  new one. A held write can therefore take effect twice. That is harmless for every register, except that a second
  write to ``STATUS`` also clears an event that arrived between the two.
  A request raised in the first cycle after ``reg_rst_n`` rises is served as
  soon as the reset has left the synchronizer.

``rst_n`` alone
  No request is acknowledged while the core is in reset. A request open
  when the core reset begins is withdrawn and served again, as new, after
  the core is out of reset. Its read data then comes from the registers
  after the reset. The one exception is an access that the core had
  completed just before its reset. It is acknowledged within four
  ``reg_clk`` cycles of the start of the core reset, with its read data
  from before the reset, and a write of that kind is lost with the reset
  like any other configuration. A request raised during the core
  reset or in the first cycle after it waits and is served once the core
  is out of reset, a few ``reg_clk`` cycles after ``rst_n`` rises.

A master that drops ``reg_req`` before ``reg_ack`` abandons the request. It
is carried out at most once and is not acknowledged. A master does this
only when it is reset itself.

Where requests meet
-------------------

Requests that reach one register or memory in the same cycle have a fixed
outcome. The table lists every such place.

==============================================  ===================================================================
case                                            outcome
==============================================  ===================================================================
register write in the cycle of a shadow load    The write goes to staging. The load copies the staging value from
                                                before the write, so the new value waits for a later load.
UPDATE set in the cycle of a load               The set wins. UPDATE stays 1 and the next gate loads again.
writes while a frame is processed               They go to staging. The registers in use change only at a gate.
status event and a write of 1 to its bit        The event wins and the bit stays set.
``FRAME_COUNT`` read as a frame starts          The read returns the count before that frame.
histogram bin hit by consecutive pairs          The later pair takes the word still being written, so the bin
                                                equals two updates in sequence.
grid word shared by neighbouring cells          A flush forwards the word still being written, so no update is
                                                lost.
lens table buffers                              The solver writes only the back set, and the sets swap only at a
                                                frame start gate, before the first line is loaded. A frame reads
                                                one set throughout.
gains                                           The grid processor writes them only after a frame end, while the
                                                gate is shut. The slice reads them only from the gate to the
                                                frame's end.
overlap frame end against pixel frame end       The order is free. A set solved from an overlap frame is used
                                                from the first frame start gate after it is complete.
overlap frame end in a gate cycle or the next   The solve uses ``RIDGE`` and ``WEIGHT_CAP`` as loaded at that
                                                gate. Otherwise a solve uses the values in use when its
                                                overlap frame ended, and a frame held off by a waiting set
                                                uses those loaded at the gate that swaps that set.
==============================================  ===================================================================
