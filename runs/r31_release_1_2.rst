r31: release 1.2 builds and sign-off
=====================================

Run r31 is the release build of 1.2 on the RTL with ``REVISION`` at 0x1200,
at fourteen threads, and its sign-off. Two candidates came before the
released layout, and both failed the project's port-skew measurement before
any sign-off run was started.

Candidates
----------

==========  ==================================  ========  =====  =========  ==========================
build       settings                            placed    hold   port skew  power full / 1 in 4 / idle
==========  ==================================  ========  =====  =========  ==========================
A           skew limit 54 ps, port moves on     107,733   5,539  34.2 ps    41.20 / 15.78 / 4.48 mW
B           skew limit 25 ps, port moves on     106,843   4,890  34.6 ps    not run
released    skew limit 25 ps, no port moves     106,553   4,541  15.1 ps    41.00 / 15.97 / 4.71 mW
==========  ==================================  ========  =====  =========  ==========================

Port skew is the project's measurement at SS (``make check-port_skew``),
against sign-off's limit of 34 ps. In build A the tree at 54 ps came out at
320 to 340 ps, not at the 300 to 327 ps of trial t11 on the 1.1 netlist, and
the clock group drew 11.4 mW at full load, so A lost the power that t11 had
shown as well. In B the two latest port registers were spare flops at the
ends of scan chains, 34.6 and 33.9 ps after the mean. Their spare gates
and four port registers had been moved, by the tree stage's port balancing,
onto one net driven by a ``BUFx4f`` at the eighth level of the tree, which
grew slow under that load. With sign-off's 931 port registers the
balancing moved 86 registers and 9 gates, where with the old 777 it had
moved none. The released build moves no port register or gate
(``cts(port_moves_per_net)`` 0; the stage's check of that limit also
counted wrong for a net that had taken no move yet, which is fixed).

Released build
--------------

Sign-off slack (``--record`` run): setup +15.3 ps at SS in ``func`` and
+1.85 ns in ``shift``, hold +9.6 ps at FF; 106,553 placed cells, 17,475 um2
of cell area, 776,165 um of wire. Equivalence of the routed netlist with the
RTL passes. The project's checks all passed: SLVT 7.3%, gated flops 97.5%,
port skew 15.1 ps at SS, views within 0.5 ps, power 41.00 mW with 39.0% and
11.5%, latency 17 and 3 cycles, scan through 16 chains, four-state on RTL
and netlist, revision tie cells and spares in place.

The first ``make signoff`` was ended by the memory limit with the record
run, the rehearsal's sign-off and a power run beside it. The sign-off
command was started again alone at three jobs. When this record was written
it had passed lock, size, structure, design, grid, placement, crossings,
LVS, equiv, macros, bench, rtl, coverage, electrical, parasitics, slack,
corners, power, IR and routing, while DRC, mutants, gate-level runs,
clocks, sdc, constrained, exceptions, goals and record had not ended.
Release 1.2 is therefore not yet signed off.
