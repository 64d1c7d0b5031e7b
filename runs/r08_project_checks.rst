r08: project checks on the routed design
========================================

``make checks`` runs our own checks of the targets that the sign-off command
does not measure. Each prints ``PASS name figure`` or ``FAIL name figure``
and exits non-zero on a failure, and a check that cannot read its inputs
fails. We ran them on the final netlist of r08 (written by the views stage
from the filled database) and on its extracted SPEF.

=============  ======================================================  ========
check          figure on r08                                           verdict
=============  ======================================================  ========
slvt_share     17.8% of cells (20,869 of 117,166), limit 28%           PASS
gated_flops    96.4% of flops (20,458 of 21,211), limit 90%            PASS
port_skew      clk at SS: 11.5 ps from the mean, limit 34 ps           PASS
latency        pixel 17 cycles, fixed; pass-through 3 cycles           PASS
power_ratios   not measured, see below                                 FAIL
=============  ======================================================  ========

Tap cells and macros are left out of the cell count. The 753 flops that are
not gated hang on clock-tree buffers straight from ``clk`` or ``reg_clk``.

The port registers are the 848 flops whose D comes from an input port, or
whose QN drives an output port, through buffers and inverters only. Scan
ports and the clock pins are left out. Arrivals are the latest at SS and the
earliest at FF, with propagated clocks on the routed parasitics:

======  =========  =========  ===============  ============  ============  =========
corner  clock      registers  insertion (ps)   range (ps)    skew (ps)     limit (ps)
======  =========  =========  ===============  ============  ============  =========
SS      clk        777        298.9            293.3-310.4   17.0 (11.5)   34
SS      reg_clk    71         336.5            335.9-337.1   1.2 (0.6)     250
FF      clk        777        155.0            150.7-159.6   8.9 (4.6)     34
FF      reg_clk    71         172.1            169.6-172.6   3.0 (2.4)     250
======  =========  =========  ===============  ============  ============  =========

The figure in parentheses is the largest distance from the mean, which is
what the limit of 5% of the period applies to. A session with only the FF
corner gives the same FF figures as the session with both.

The latency figures come from the bench report of the last sign-off bench
run, on the RTL of that run (later than the RTL of r08's synthesis)::

  FIGURE raw_latency_cycles 3
  FIGURE pixel_latency_cycles 17

Power ratios
------------

The power check simulates the workload run on the final netlist with
Verilator, takes the window times from that run's own figures, writes a
SAIF for each of the three windows, and reads them at TT with the routed
parasitics. The gate-level build never finished. On the r08 netlist with the
testbench, Verilator 5.046 stops after about ten minutes of elaboration with
an internal error in a task of the testbench::

  %Error: Internal Error: tb/ltm_tb.sv:883:15: ../V3Localize.cpp:210: AstVarRef not under function

It stops the same way with the Verilator flags that the sign-off command uses
for the bench. With ``-fno-localize`` it ends in a segmentation fault instead,
at about the same point. The same testbench builds on the RTL in two
minutes. The idle, one-in-four and full-load power are therefore not
measured, and the check fails.

The rest of the chain was run with the RTL build standing in for the
netlist's. Each window's run takes about 3 s and writes a 16 MB SAIF, and the
power session reads all three on the routed netlist, about three minutes a
window. Only the 900 port pins carry RTL names that the netlist shares, so
that run fails on its activity coverage (0.2% of pins, where 95% is needed),
as it should.

Failures seen
-------------

Each check was run once on a bad input and failed:

=============  ========================================================  ==========================================================
check          bad input                                                 result
=============  ========================================================  ==========================================================
slvt_share     netlist with every LVT cell renamed to SLVT               ``FAIL slvt_share 100.0% (117166 of 117166 cells ...)``
gated_flops    netlist with the clock gates renamed to an unknown cell   ``FAIL gated_flops 0.0% (0 of 21211 flops ...)``
port_skew      netlist with the ``u_raw.credit`` flops clocked from clk  ``FAIL port_skew ss clk ... skew 297.3 ps, 285.1 ps from the mean``
latency        bench report with a pixel latency of 21 and raw of 4      ``FAIL latency ... pixel latency above 20 ... raw latency not exactly 3``
latency        no bench report                                           ``FAIL latency cannot read the bench figures``
power_ratios   folder without power reports                              ``FAIL power_ratios cannot read the power of a window``
power_ratios   the same report for all three windows                     ``FAIL power_ratios ... idle ... (100.0% of full, limit 15%)``
=============  ========================================================  ==========================================================

Run times on two threads, on a loaded machine: slvt_share 12 s,
gated_flops 1 min 10 s, port_skew 3 min 30 s, latency under a second.
power_ratios spends about ten minutes in the failing gate-level build, and
the whole of ``make checks`` took 15 minutes.
