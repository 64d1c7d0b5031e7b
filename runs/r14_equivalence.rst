r14: equivalence of the routed netlist
======================================

The equivalence job of r09 ended without an answer after 50 minutes on the
ECO netlist, with 597 registers reported without a partner (255 of them
clock gates, plus the scan lockup latch) and the search for a relation
between the registers out of budget. This run took the ECO netlist of r10,
the RTL of the same synthesis and that synthesis' stage netlists as hints,
and changed the job until it proved. The jobs ran on 2 threads unless the
table says otherwise, each in its own folder with the inputs one folder
below.

Cause
-----

The reference has x wherever the RTL can read past the end of an array.
Synthesis warns of three such reads, and the findings of the reference list
them:

================================  ===================  ==============
module                            array                entries
================================  ===================  ==============
``ltm_gain_cache``                column queue         3
``ltm_out_fifo``                  store                17
``ltm_solver``                    capture words        6
================================  ===================  ==============

The old job asked the netlist to agree with the reference for every value
that such an x can take. The netlist gives one value there, so that claim
fails wherever such a read is reached, and the checker searched until its
budget ran out. The new job takes an x of the RTL as don't-care, which is
how synthesis reads it and what the reference writer asks for when its
findings name x. The messages are in the tools' log excerpts, under "Reads
past the end of an array".

The registers without a partner were not the cause. The job compares with
free registers, so they need no partner by name, and the clock gates proved
as library cells. Taking the gates as enables, which the synthesis hints ask
for, did not settle the job alone within 4 minutes, and beside the
don't-care it changed the time by 5 s. The job keeps the gates as cells,
which is the stronger claim because their latches are then part of the
proof.

Jobs
----

========================  =========  ===========  ==========  ===================================
job                       netlist    clock gates  RTL x       result
========================  =========  ===========  ==========  ===================================
r09 job                   r09 ECO    cells        free        no answer after 50 min on 4 threads
gates as enables          r10 ECO    enables      free        no answer after 4 min, stopped
both                      r10 ECO    enables      don't-care  equivalent in 92 s
new job                   r10 ECO    cells        don't-care  equivalent in 97 s
new job                   r09 ECO    cells        don't-care  equivalent in 90 s on 4 threads
========================  =========  ===========  ==========  ===================================

The new job compares 384 outputs and 2,118 SRAM pins, with 23,448 registers
in the reference and 23,788 in the netlist (the clock gates and the lockup
latch among them), and the checker's certificate was accepted by its own
proof checker. It peaked at 3.0 GB. Through ``make``, with the reference, the
netlist copy and the job written first, it took 1 min 42 s on 2 threads and
1 min 14 s on 4 (71 s in the checker), and ended with:

.. code-block:: text

   PASS equiv: build/r10/6_eco.v equals the RTL

The same job proves the r09 ECO netlist, on which ``make ci-flow`` had
failed, against the RTL of that build. It runs on 4 threads by default and
has a budget of 15 minutes, about ten times what it needed on the shared
machine. A job per unit was not needed and was not tried.

Failing on a bad netlist
------------------------

Each bad netlist is the r10 ECO netlist with one gate changed, checked by
the same make rule on 2 threads:

================================================  ==========================  ===========
gate changed                                      result                      time
================================================  ==========================  ===========
AND3 before the write-enable register of the      not equivalent (exit 1) at  634 s
first grid bank's SRAM, made an OR3               that SRAM's ``we_in``
XOR in a carry-save term of the front luma        no answer (exit 2), budget  900 s
lane 1, made an XNOR                              used up
================================================  ==========================  ===========

Both end in ``FAIL equiv`` and a non-zero exit. The checker finds the first
fault in an 8-cycle trace. For the second it finds neither a proof nor a
trace in the budget, which shows why only a proof may pass.

What is not checked
-------------------

The claim holds with ``scan_en`` at 0 and from a reset of 8 cycles on both
reset pins. Shift mode, the scan chain order and the lockup latch are left to
the scan shift simulation. With both clocks listed, the checker does not
look for glitches on clocks and resets or judge the crossings between
``clk`` and ``reg_clk``, which are left to sign-off. The three reads past an
end may give any value in the netlist. The pending list still holds the
equivalence row of r09, which this run answers.
