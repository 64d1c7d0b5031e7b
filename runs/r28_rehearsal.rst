r28: rehearsal of a metal-only ECO on release 1.1, signed off
=============================================================

Run r28 is ``make rehearsal`` in a fresh clone of commit 10eef06: the
release build (its filled DEF identical to that of runs r26 and r27), the
ECO ``eco/rev01`` on it by ``make eco-metal``, and the sign-off command on
the ECO's own configuration at four jobs (about an hour, beside the release
run r27). The ECO raises the metal revision to 0x01 and the reset value of
``RIDGE`` to 0x0180. It is not released.

The ECO stage
-------------

.. code-block:: text

   eco: 13 pins moved, 4 spares used, 12 nets changed (7 had wires)
   eco: 0 more nets routed again, 0 cells changed, report in build/eco/rev01/reports/eco.txt

The edits are those of run r25: bit 0 of ``REVISION`` reads its tie-high
cell, and each of the two flops that hold bit 7 of ``RIDGE`` loads the core
reset OR its old data through a spare NOR2 and inverter of clusters c046
and c048. The router stopped on no pin without access (no DRT-1231), so
that part of the stage did not run again.

Sign-off of the ECO
-------------------

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 169 s
   PASS  equiv        6 of 6 items passed, 326 s
   PASS  drc          3 of 3 items passed, 3409 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS baranof_ltm_rev01: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check, which compares the layout with the release's filled DEF,
passed on the base layers, ports, pins, pin order, outline and the wires of
M8, M9, V7 and V8, so no base layer moved. The equivalence check proved the
ECO's routed netlist equal to the synthesis of its patched RTL, with every
register of it, the spare flops among them, decided. The record check
compared the 24 figures recorded in ``runs/signoff.csv`` by ``--record``
runs on the ECO built in run r26.

==================================  ==============  ==============
figure                              release (r27)   ECO (r28)
==================================  ==============  ==============
cells added, removed                                0, 0
cells moved, resized                                0, 0
nets rerouted                                       12
setup slack, SS, ``func``           +24.3 ps        +23.1 ps
hold slack, FF                      +7.9 ps         +7.9 ps
DRC, judged markers                 0               0
LVS                                 pass            pass
IR drop, VSS                        0.63%           0.63%
==================================  ==============  ==============

The ECO's worst setup path at SS is the release's, ``pix_out_tready`` into
``u_back.u_out.out_payload[62]``, 1.2 ps shorter of slack in the sign-off
timing; that difference was not traced. The layout timer of the ECO stage
gave the same worst slack before and after the edits in every scene (func
SS setup +18.51 ps, func FF hold +8.87 ps).
