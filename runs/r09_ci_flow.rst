r09: the landing flow and its checks
====================================

``make ci-flow`` takes the block through synthesis, layout, detailed routing
and the ECO stage, and then runs the flow's own landing checks, the early
sign-off on the placed DEF, the floorplan check and the equivalence job. This
run used the RTL of run r08 (the integrated RTL) with the synthesis script
that aims at 91% of the period, in a build folder of its own on 6 threads.

=====================================  ==========  =========
figure                                 r08         r09
=====================================  ==========  =========
synthesized cells                      93,153      94,216
registers                              21,211      22,856
cells after the ECO                    125,503     128,145
hold buffers, routing and ECO          6,870       7,190
WNS after the ECO, extracted (ps)      -0.01       +6.6
worst hold after the ECO (ps)          0.0         +7.9
router markers after the ECO           0           0
=====================================  ==========  =========

The stage times were: synthesis 20 s, floorplan to scan stitch 14 s,
placement 2 min 28 s, clock tree 6 min 37 s, global route 2 min 51 s,
detailed route 2 min 41 s and ECO 1 min 47 s, so 17 minutes in all. The
machine was shared with two equivalence jobs and a sign-off run at the
time, which slowed the clock tree most.

Landing checks
--------------

``flow/ci_checks.tcl`` reads the ECO database and prints one line for each
check. A failure whose key (``flow:NAME``) stands in the pending list prints
PENDING and lets the target pass. On r09:

.. code-block:: text

   PASS    flow:constraints   every object in both modes found
   PENDING flow:unconstrained 1 endpoints {u_core_reset.u_sync.meta$_DFF_P_/D}, 12 unread inputs
   PASS    flow:macros        18 macros legal, placement clean
   PASS    flow:supply        every supply pin connected, VDD and VSS grids whole
   PASS    flow:unrouted      every signal net routed
   PASS    flow:drc           0 markers in build/flow_ci/reports/6_eco_drc.rpt
   PASS    flow:setup         worst slack 6.62 ps, tns max 0.0
   PASS    flow:hold          worst slack 7.93 ps, tns min 0.0
   PASS ci_checks: build/flow_ci/6_eco.odb

The timer lists 13 unconstrained endpoints. Twelve are the unread inputs
``reg_wdata[20]`` to ``reg_wdata[31]``, where no path ends, so the check counts
them apart. The thirteenth is the first stage of the core reset synchronizer,
which a maximum delay from ``rst_n`` bounds; sign-off's own constrained check
passes it on the same placement. It stands in the pending list until the
constraints say how the timer should take it.

The early sign-off on the placed DEF ended SIGNOFF PARTIAL with lock,
placement (taps), exceptions, constrained and sdc passed, in 11 minutes on
the loaded machine. The floorplan check passed all seven items (core
337.6 x 169.0 um, 66.5% utilization with repair, 16 chains of 1,428 to 1,429
flops).

Equivalence
-----------

The job of r08 named no reset, and the checker ended without an answer after
17 minutes. We named both reset pins (``rst_n`` and ``reg_rst_n`` low for 8
cycles, so that the synchronizer and the reset register behind it have
passed), and kept the rest of the job as the equivalence notes of the tools
give it: both clocks, ``control_rule`` off, ``scan_en`` held at 0,
``scan_out`` taken off the reference and off a copy of the netlist, the
synthesis stages as hints, a budget of 3,600 s, and the job run in its own
folder with the inputs one folder below. The netlist is now the one that the
ECO stage writes, so the check covers the clock tree, the hold buffers and
the stitched chains.

==========================  ================  ==========================
figure                      r08 job           reset named (r08 netlist)
==========================  ================  ==========================
registers set by the reset                    2,978 bits
time                        17 min            51 min (budget used up)
registers without partner   553               553
points found to differ      22,493            22,445
verdict                     no answer         no answer
==========================  ================  ==========================

Naming the reset did not settle it. The registers without a partner are
still the 255 clock gates, the scan lockup latch and about 300 others, and
the checker now asks whether the registers that no reset sets may take any
value after it, which is a weaker claim than the job makes. The job on the
r09 netlist, run by ``make ci-flow`` with the same settings, ended the same
way after 50 minutes (exit 2, budget used up, 597 registers without partner), so ``make ci-flow`` failed on
equivalence alone, after 50 minutes in all beside the 17 of the flow. Equivalence therefore
stays open. The next attempts are the clock gates taken as enables, and a
job for each unit (``u_front``, ``u_back``, ``u_grid``, ``u_seam``,
``u_regs``, ``u_raw``), since the whole block, at 128,000 cells, is past
what one job finishes in the budget.

Checks failing on bad inputs
----------------------------

Each check failed once on a bad input:

====================  ==========================================================  =====================================================
check                 bad input                                                   result
====================  ==========================================================  =====================================================
constraints           functional SDC with a false path to a missing pin           FAIL, 1 unmatched (pin not found)
unconstrained         r09 without its pending row                                 FAIL, 1 endpoint and 12 unread inputs
macros                r08 ECO database with one SRAM moved onto its neighbour     FAIL, macro not fixed, overlap, placement check
supply                the same database with one NAND2's VDD pin disconnected     FAIL, 1 open supply pin
unrouted              the same database with one signal net's wires removed       FAIL, 1 net
drc                   a router report with one short                              FAIL, 1 marker
setup, hold           functional SDC with a 300 ps period and 400 ps hold margin  FAIL, -380 ps setup, -386 ps hold
early sign-off        the DEF of the pin stage, before the taps                   SIGNOFF FAIL (exit 1), every row beyond 30 um of a tap
floorplan check       the database with the moved SRAM                            FAIL macros and keep-outs (867 cells in halos)
equivalence           r08 netlist with the buffer that drives ``pix_out_tvalid``  NOT-EQUIVALENT (exit 1) at ``pix_out_tvalid``
                      made an inverter                                            after 466 s
====================  ==========================================================  =====================================================

A missing DRC report fails the check (``no report``), as do an unread slack or
unconstrained report and an error in the session. On the ECO database of r08
the same checks fail setup at -0.05 ps, where the ECO stage had reported
-0.01 ps, so r08 would not have landed without a pending row.
