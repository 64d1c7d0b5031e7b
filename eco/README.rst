Metal-only ECOs
===============

Each ECO is a folder here that changes the filled database of one base
release with metal alone. ``make eco-metal ECO=eco/NAME`` builds it into
``build/eco/NAME`` from the filled database of its base, and
``eco/NAME/signoff.toml`` signs it off with the release's locked limits.
The base's RTL and scripts stay as they are, so make still rebuilds the
base database.

An ECO folder holds:

=================  ==========================================================
``base``           the base release, one line (``1.2``)
``edits.tcl``      connection edits, sourced by ``flow/eco_metal.tcl``
``*.patch``        unified diffs of ``rtl/``, ``model/``, ``tb/`` and ``doc/``
                   of the base
``signoff.toml``   the ECO's sign-off configuration
=================  ==========================================================

Base releases
-------------

Every release has base layers of its own, so an ECO is made for one base
release, and its patches and edits fit that base alone. The current checkout
is its own base (release 1.2) and is built by ``make finish`` into
``build/flow``. An older base is built from its own commit by
``make base BASE=REL``: for release 1.1 (commit c0da77e) make checks out a
git worktree in ``build/base/1.1/src`` and runs that commit's own
``make finish`` there, with the worktree's own build folder
(``build/base/1.1/src/build/flow``). ``make base BASE=1.2`` is the same as
``make finish``. Each base prints the sha256 of its filled DEF at the end.
Release 1.0 has no spare cells and no revision register, so it is no base.
Only the database and the sources come from the base. The ECO stage, the
synthesis of the patched RTL, the constraints and the sign-off
configuration are those of the current checkout.

make copies the base's ``rtl/``, ``model/``, ``tb/``, ``doc/`` and
``design.json`` to ``build/eco/NAME/src``, applies the patches to the
copy without fuzz, points the copy's bench at the copy's cases, regenerates
them with the patched model and synthesizes the patched RTL into
``build/eco/NAME/1_synth/synth.v``, the ECO's ``files.synth``.
``make eco-bench ECO=eco/NAME`` runs the patched bench in Verilator.

The layout stage
----------------

The edits find every object by query: instances and registers by name,
nets by the pin they sit on, spares by cell and distance. These commands
are defined for them:

======================================  ============================================
``eco_inst NAME``                       instance by full name, brackets unescaped
``eco_register NAME``                   register by its RTL name
``eco_net_of INST PIN``                 net on a pin
``eco_output_net INST PIN NAME``        net on an output pin, made if there is none
``eco_new_net NAME``                    new net
``eco_connect INST PIN NET``            pin onto a net, off its old one
``eco_move_loads FROM TO``              every reading pin of a net onto another
``eco_spares NEAR {CELL ...}``          free spares of the nearest cluster with all
``eco_repeater_nets ROOT``              nets of a buffer tree, with polarity
``eco_nearest NETS INST``               net with a pin nearest to an instance
======================================  ============================================

A spare is free while its inputs are on its cluster's tie net and its output
drives nothing. An input of a used spare that an edit does not take stays on
the tie net.

The stage clears dont_touch on exactly the cells and nets that it edits and
sets it again after the edits. The changed nets lose their wires, and the
router routes them in an incremental session. Where it stops on a pin without
an access point (DRT-1231), or leaves markers, the nets at those pins lose
their wires too and the route runs again, up to four times. No cell is
added, moved, resized or removed: the stage compares every cell before and
after and stops on a difference. ``build/eco/NAME/reports/eco.txt`` lists the
pins moved, the spares used, the nets rerouted and the worst slack of each
scene before and after.

Its sign-off
------------

``signoff.toml`` includes the release's locked limits and
``signoff/baranof_ltm.common.toml``, which holds the modes, macros,
crossings, inserted scan, power and allowances that the release
configuration includes too, so the two cannot drift apart. It names the
patched ``design.json`` and the ECO's own files. Its ``[frozen]`` table
starts from ``build/eco/NAME/release.def``, the filled DEF of the base that
the ECO started from, and keeps the base layers, ports, pins, pin order and
outline, and the wires on M8, M9, V7 and V8, which hold only the power
grid. The wires on M1 to M7 are not frozen, because the router may also
move wires of neighbouring nets.

rev01
-----

The rehearsal ECO on release 1.2, which is not released. It raises
``REVISION`` from 0x1200 to 0x1201 by moving the readers of revision bit 0,
the only bit that differs, from the tie-low net of its pair to the tie-high
one. It also sets the reset value of ``RIDGE`` to 0x0180: bit 7 of
``RIDGE`` is bit 23 of the packed configuration in the staging and the
shadow register, and the D input of each of the two flops becomes the core
reset OR its old D, from a spare NOR2 and inverter of the nearest cluster.
The model's patch adds reads of ``RIDGE`` and ``REVISION`` at reset to the
revision case. ``make rehearsal`` builds its base, this ECO and its whole
sign-off. Runs r25 and r28 rehearsed the same edits on release 1.1, from
0x1100 to 0x1101.
