Register port, frame control and raw pass-through
=================================================

These are the block's control units. The register port (``ltm_reg_port``)
carries register accesses from ``reg_clk`` into the core, holds the staging
and shadow registers and collects status. The frame controller
(``ltm_frame_ctrl``) orders the hand-overs at each frame start. The raw
pass-through (``ltm_raw_pipe``) delays the raw bus by three cycles. What the
three do at the pins is specified in the Baranof-LTM interface
specification, and this section explains how.

=====================  ===========  ================================================================
module                 domain       work
=====================  ===========  ================================================================
``ltm_reg_port``                    the three modules below
``ltm_reg_bridge``     ``reg_clk``  master handshake, hold registers, inner request, reset notice
``ltm_reg_target``     ``clk``      inner request, one access at a time, acknowledge
``ltm_reg_file``       ``clk``      decode, staging and shadow registers, status, frame counter
``ltm_frame_ctrl``     ``clk``      frame start gate, load and swap, fills, frame go
``ltm_raw_pipe``       ``clk``      three register stages each way, no reset
=====================  ===========  ================================================================

``ltm_reg_port`` has a ``LANES`` parameter for the ``ID`` register, which
defaults to 2.

Register port
-------------

The bridge and the target talk through an inner four-phase handshake of
their own, separate from the master's. The bridge takes a master request
into hold registers and raises ``bridge_req``. The target sees it through a
synchronizer, samples the hold registers once, and passes one access to the
register file. When the read data is held it raises ``core_ack``. The bridge
sees that through its synchronizer, captures the read data, raises
``reg_ack`` and drops ``bridge_req``, and the target drops ``core_ack`` when
it sees the request fall. A new inner request waits until both ends are low.

Keeping the inner handshake apart from the master's is what makes the
resets safe. ``bridge_req`` is not reset by ``reg_rst_n``, so a reset of
``reg_clk`` alone never leaves the target halfway through an access with
the hold registers changing under it. The access finishes, and only the
acknowledge to the master is dropped. A core reset is announced to the
bridge by a second four-phase handshake, described below, which withdraws
any open inner request.

Crossings
~~~~~~~~~

Every signal that crosses is a register output, and the two flops of each
synchronizer (``ltm_sync``) stand back to back with no logic between them.

===================  =================  ===========  =============================================
signal               from               to           how
===================  =================  ===========  =============================================
``reg_rst_n``        pin                ``reg_clk``  reset synchronizer
``bridge_req``       ``reg_clk``        ``clk``      two-flop synchronizer
``core_ack``         ``clk``            ``reg_clk``  two-flop synchronizer
``reset_notice``     ``clk``            ``reg_clk``  two-flop synchronizer
``notice_ack``       ``reg_clk``        ``clk``      two-flop synchronizer
``hold_write``,      ``reg_clk``        ``clk``      held while ``bridge_req`` is high, sampled
``hold_addr``,                                       once in the cycle that the synchronized
``hold_wdata``                                       request starts an access
``response_data``    ``clk``            ``reg_clk``  held until the next access, sampled into
                                                     ``reg_rdata`` when the synchronized
                                                     ``core_ack`` completes the request
===================  =================  ===========  =============================================

The hold registers change only when the bridge starts a new inner request,
which needs ``core_ack`` seen low after the previous one. ``response_data``
changes only three cycles after an access starts, and the target starts one
only after the bridge has closed the previous handshake. Each data path
therefore has a full synchronizer delay of settled data before it is
sampled, and is bounded by the crossing constraint of one core period. Only
20 bits of ``reg_wdata`` are held, as many as the widest register field.

Core reset notice
~~~~~~~~~~~~~~~~~

A core reset sets ``reset_notice`` in the target, and it stays set after
the reset until the bridge has confirmed it. The confirmation is a four-phase
handshake with ``notice_ack``:

1. The bridge sees ``reset_notice`` and drops ``bridge_req`` if it is open,
   which withdraws the request. The master's request stays unanswered and
   is started again later.
2. With ``bridge_req`` low, the bridge raises ``notice_ack``.
3. The target clears ``reset_notice`` once it sees ``notice_ack`` and no
   request.
4. The bridge drops ``notice_ack``.

The target takes no access while ``reset_notice`` or the synchronized
``notice_ack`` is high, and the bridge starts no request while it sees
either. After the handshake the held master request is started anew, so it
is served once, after the reset. Because the notice is a level held until
it is answered, a core reset pulse of a single ``clk`` cycle is seen by the
bridge even at a ``reg_clk`` far slower than ``clk``. None of this depends
on the ratio of the two clocks.

An access that the target had completed just before the reset can still
reach the bridge as a ``core_ack`` pulse. If the bridge sees it before the
notice, it answers the master with that access's read data. If it sees both
in the same cycle, the withdrawal wins.

``reg_clk`` reset
~~~~~~~~~~~~~~~~~

``reg_rst_n`` resets ``reg_ack``, ``notice_ack`` and the bridge's record that
the open inner request belongs to the master (``pending``). The bridge's
reset synchronizer gives two levels, ``reg_rst_early`` from its second flop
and ``reg_rst`` one cycle later. The ``reg_ack`` flop is cleared by either,
so ``reg_ack`` is low in every cycle in which ``reg_rst`` is high, the first
one included, and the rest of the bridge runs on ``reg_rst``. The inner
request itself runs on to its end. The bridge starts nothing while
``reg_rst_early`` or ``reg_rst`` is high, because an access started in the
early cycle would lose its ``pending`` record in the next one and could
never be answered. It answers nothing that is not pending, so an access
passed on before the reset is carried out and not acknowledged. A master that is
reset drops its request at once, maybe before the bridge's synchronizer has
seen the reset. The bridge therefore also clears ``pending`` whenever
``reg_req`` is low and answers only while it is high, so a stale acknowledge
can never meet the master's next request.

As an example, take a write to ``CELL_W`` whose inner request is open when
``reg_rst_n`` falls, with the master holding ``reg_req`` through the reset.
The target finishes the write and raises ``core_ack``. The bridge closes
the inner handshake without answering. When its reset ends it sees
``reg_req`` still high, starts a new inner request and writes ``CELL_W`` a
second time, and this time it answers.

Register file
~~~~~~~~~~~~~

An access is decoded in the cycle after the target starts it, written or
read in the next, and its read data is registered in the third, when
``response_valid`` pulses. The read uses the values of its own cycle, and a
write lands at the end of it. A read gathers the twelve registers below
``TONE`` through an AND-OR tree of the registered selects and reads the tone points
through a 64-way multiplexer, each into a register, so no stage holds more
than one of them.

Status events, ``load_shadow`` and ``frame_start`` act in the cycle in which
they arrive, and the fixed outcomes of the interface specification come
from the order inside that cycle:

* ``STATUS`` becomes (``STATUS`` and not the written ones) or the events.
* UPDATE becomes 1 on a write of 1 to ``CONTROL[0]``, else 0 on a load.
* The shadow registers take the staging values from before the cycle's
  write.
* ``FRAME_COUNT`` is read before it counts the cycle's frame start.

Staging, shadow and status registers carry their reset values, because
software and the units see them. Each register's clock enable is its
write select or ``load_shadow``.

Frame controller
----------------

=========  ==================================  ======================================================
state      leaves when                         pulses in the next cycle
=========  ==================================  ======================================================
``IDLE``   the gate condition holds            ``load_shadow`` if ``update_pending``,
                                               ``table_swap`` if ``set_ready``
``LOAD``   always, after one cycle             ``fill_start``
``FILL``   both fills have reported            ``frame_go`` and ``frame_start`` (one register)
``RUN``    ``frame_end`` or ``frame_cut``      none
=========  ==================================  ======================================================

The gate condition is ``sof_pending``, no ``grid_busy``, no
``solver_busy``, ``configured`` or ``update_pending``, and an empty drain
counter. The counter is loaded with 31 by ``frame_end``, ``frame_cut`` and
the core reset, and counts down to 0. So if a frame ends in cycle t, the
gate can be decided in cycle t + 32 at the earliest, and ``load_shadow``
comes in t + 33. The count runs the same way after a reset. Every output is
a register.

``set_ready`` and ``update_pending`` are sampled in the gate cycle, in
which ``solver_busy`` is also low, so ``table_swap`` goes out only while a
complete set waits. The shadow registers change in the cycle after
``load_shadow``, which is the cycle of ``fill_start``, so the caches are
filled with the new configuration and the tables just swapped in.
``tab_fill_done`` and ``gain_fill_done`` are each latched from the
``fill_start`` cycle on, in either order or together, and a fill pulse that
arrives outside ``FILL`` counts for nothing. ``frame_go`` comes in the
cycle after the later of the two.

Raw pass-through
----------------

Each direction is three registers. The valid and credit registers run every
cycle. The data and sideband registers of each stage load only with that
stage's valid, so they hold the last beat and are clock gated in idle
cycles. Nothing is reset, as the design review's DR-1 requires. The bus has
no ready, so a reset would drop the beats and credits in flight, and the
ISP's credit pool would shrink for good.

Verification
------------

The unit testbenches are in ``tb/unit/ctrl``. ``run.sh`` lints the three
units, builds the testbenches with Verilator into ``build/ctrl`` and runs
them, and ``run.sh --negative`` then
runs each testbench again once for every check it holds, with that check's
expectation deliberately wrong (``+wrong=NAME``), and requires each of these
runs to fail on that check.

``tb_reg_port`` puts the whole port between a four-phase master on
``reg_clk`` (5 ns) and random core events on ``clk`` (680 ps, with several
phase offsets and a drift of a few picoseconds per ``reg_clk`` cycle). A
model of the register file, updated in the cycle in which the file takes
each access, predicts every read and compares ``cfg``, ``tone``,
``update_pending`` and ``configured`` in every cycle. Every access that
reaches the file must belong to the master request that the bridge started
it for, and match its address and data. Every request must be answered
within 200 ``reg_clk`` cycles of running clocks out of reset, and carried
out once, or twice when a reset fell inside it. The run covers:

* reset values and read-back of every register and all 64 tone points,
  unmapped and unaligned addresses,
* UPDATE, loads and W1C under core events every few cycles,
* 120 core resets alone, swept across a transaction, of 0.2 to 30 ns,
* 120 ``reg_clk`` resets alone, swept the same way, with the master held
  through the reset or reset with it,
* a request in the first ``reg_clk`` cycle after each kind of reset ends, 20
  times each, and requests raised inside a core reset,
* 1,500 random accesses with random resets of either domain.

Each run is made twice, once with ``ltm_sync`` and once with a stand-in
(``tb/unit/ctrl/ltm_sync_jitter.sv``) in which every change reaches the
output a cycle late at random, as a settling first stage would delay it, so
that short pulses can be lost. Two runs take ``clk`` slower than
``reg_clk`` (6.2 ns and 22 ns) to show that no rule of the crossing rests on
the clock ratio.

``tb_reg_file`` drives the register file alone, cycle by cycle, for the
collisions that random traffic rarely hits exactly: a write and a load in
one cycle, UPDATE set in the load cycle, an event in the cycle of its
clear, and the read latency of three cycles. ``tb_frame_ctrl`` checks the
frame controller against each gate condition alone, the drain timing, fill
pulses in either order and together, stale fill pulses, a reset in ``FILL``,
and then 20,000 cycles of random stand-in signals against a cycle model.
``tb_raw_pipe`` checks every beat and credit three cycles later through
40,000 cycles of random traffic with core resets of random length, and that
no beat or credit is lost.

Results of ``run.sh --negative`` with Verilator 5.046. The acknowledge
column gives the ``reg_clk`` cycles from raising ``reg_req`` to sampling
``reg_ack`` high in requests that no reset touched. Twice counts requests
carried out twice across a reset, and withdrawn counts inner requests
withdrawn by a core reset.

=============================  ==========  ===========  =====  =========  ============
run                            checks      acknowledge  twice  withdrawn  wrong checks
=============================  ==========  ===========  =====  =========  ============
``reg_file``                   564                                        23 of 23
``frame_ctrl``                 102,045                                    28 of 28
``raw_pipe``                   140,073                                    9 of 9
``reg_port_p0``                11,290,366  5 to 9       67     60         32 of 32
``reg_port_p97``               11,297,604  5 to 9       65     72
``reg_port_p333``              11,309,578  5 to 9       67     67
``reg_port_p517``              11,286,671  5 to 9       63     63
``reg_port_slow_core``         2,488,830   12 to 17     54     159
``reg_port_jitter_p0``         12,615,348  5 to 14      103    101
``reg_port_jitter_p211``       12,586,888  5 to 13      99     100
``reg_port_jitter_p613``       12,553,639  5 to 12      90     96
``reg_port_jitter_slow_core``  2,246,973   35 to 51     22     68
=============================  ==========  ===========  =====  =========  ============

Every run passed with no error. ``tb_reg_port`` also checks in every
``reg_clk`` cycle that ``reg_ack`` is low while the bridge's ``reg_rst`` is
high. ``run.sh`` builds a copy of the bridge whose acknowledge is cleared by
``reg_rst`` alone, and that copy must fail this check, which it did in the
run above. In the four-state simulator ``tb_reg_port`` also checks that no
output of the port and no handshake register is unknown after the power-up
reset, and ``tb_raw_pipe`` that the pass-through's outputs are known from
the fourth cycle. Those runs were not made for the results above.

We also made the RTL wrong on purpose in a copy and ran ``tb_reg_port``
against it. It caught a bridge whose ``reg_rst_n`` also clears
``bridge_req``, a bridge that starts before ``core_ack`` is seen low (both
in the slow-core runs, because at the design clocks the core nearly always
finishes first), a target that takes an access during the notice, a bridge
that answers a request the master has dropped, and the wrong order of
UPDATE and the load. It did not catch the wrong order of a status event and
its clear, which ``tb_reg_file`` catches, nor the removal of any one of the
paired guards of the notice handshake (``notice_ack`` waiting for
``bridge_req`` low and the target waiting for the request to fall, or the
bridge and the target each waiting for ``notice_ack`` low). Each guard of a
pair covers the other, and we keep both so that each side follows a plain
four-phase handshake.

A trial synthesis of ``ltm_reg_port`` alone at the SS corner with LVT
cells and the ``func`` clocks gave about 7,500 cells, 2,530 of them flops,
and met 680 ps by the synthesis estimate. The frame controller met it with
more than 300 ps to spare. These were not recorded in runs/ and are
estimates without a layout.
