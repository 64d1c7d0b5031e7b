r25: rehearsal of a metal-only ECO on release 1.1
=================================================

Run r25 is ``make rehearsal`` in a fresh clone of commit bce5852: the
release build (its filled DEF identical to that of runs r23 and r24), the
ECO ``eco/rev01`` on it by ``make eco-metal``, and the sign-off command on
the ECO's own configuration at four jobs. The ECO raises the metal revision
to 0x01 and the reset value of ``RIDGE`` to 0x0180. It is not released.

The ECO stage
-------------

.. code-block:: text

   eco: 13 pins moved, 4 spares used, 12 nets changed (7 had wires)
   eco: 0 more nets routed again, 0 cells changed, report in build/eco/rev01/reports/eco.txt

Bit 0 of ``REVISION`` moved its reading pin from the tie-low to the
tie-high cell of its pair. Each of the two flops that hold bit 7 of
``RIDGE`` (staging and shadow) now loads the core reset OR its old data,
through a spare NOR2 and inverter of clusters c046 and c048. The router
stopped on no pin without access (no DRT-1231), so that part of the stage
did not run. The layout timer's worst slack was the same before and after
the ECO in every scene (func SS setup +17.20 ps, func FF hold +9.54 ps).

Sign-off of the ECO
-------------------

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 681 s
   ERROR equiv        5 of 6 items passed, 916 s
     registers: 142 of 23486 registers' next states are undecided:
     spare_c001_flop0, spare_c002_flop0, ... and 137 more
   ERROR record       0 of 1 items passed
     runs/signoff.csv has no row for baranof_ltm_rev01
   SIGNOFF FAIL baranof_ltm_rev01 (not signed off): 28 passed; failed: equiv, record;
     not applicable: antenna, rebuilt, levels, faults

The frozen check, which compares the layout with the release's filled DEF,
passed on the base layers, ports, pins, pin order, outline and the wires of
M8, M9, V7 and V8, so no base layer moved.

==================================  ==============  ==============
figure                              release (r24)   ECO (r25)
==================================  ==============  ==============
cells added, removed                                0, 0
cells moved, resized                                0, 0
nets rerouted                                       12
setup slack, SS, ``func``           +20.0 ps        +20.0 ps
hold slack, FF                      +9.5 ps         +9.5 ps
DRC, judged markers                 0               0
LVS                                 pass            pass
IR drop, VSS                        0.63%           0.63%
==================================  ==============  ==============

Equivalence of the ECO's netlist with the synthesis of its patched RTL
proved every output, clock, reset and macro input and every register of the
RTL; it failed on the same 142 spare flops as the release run r24, for the
same reason (``signoff/pending``). The record check failed because the
ECO's configuration has no recorded figures yet: a run with ``--record`` on
it was not made. Every other check of the release configuration ran on the
ECO and passed, the patched bench's 12 runs, gate-level runs and mutants
among them.
