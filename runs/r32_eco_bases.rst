r32: metal-only ECOs on two bases, and the rehearsal on 1.2
===========================================================

Release 1.2 changes every layer, so a metal fix must say which release it
starts from. Each ECO folder now names its base (``eco/NAME/base``), and
``make base BASE=1.1`` builds release 1.1 from its own commit, c0da77e, in
a git worktree with a build folder of its own. Release 1.2 is the current
checkout's own build.

The 1.1 base
------------

``make base BASE=1.1`` at four threads took about 17 minutes and wrote a
filled DEF with sha256 ``b28b68f5...a7216``. The rebuild of the 1.1 design
for run r29 (commit 2a11c3a, whose design files equal c0da77e's) wrote the
same file byte for byte. Run r27's own DEF was not kept, so the comparison
with r27 is through r29, whose figures equal r27's.

The rehearsal on the 1.2 base
-----------------------------

``eco/rev01`` now moves ``REVISION`` from 0x1200 to 0x1201 and resets
``RIDGE`` to 0x0180, with the same four spare gates and connection edits as
before (0x1200 and 0x1201 differ in bit 0 alone). On the release build of
run r31 the ECO stage reported:

.. code-block:: text

   pins moved: 13
   spares used: 4
   new nets: 4
   nets changed, wires destroyed and routed again: 12
   route rounds: 1, router violations left: 0
   cells: 227690, none added, moved, resized or removed
     func_slow setup        10.53    10.54
     func_slow hold         27.33    27.33

Its sign-off run (``signoff run eco/rev01/signoff.toml --record``) was
stopped early, to leave memory for the release's sign-off, and was not run
again in this session. An earlier run of the same rehearsal on a 1.2 base
built with the scripts before the closure changes passed 16 checks, frozen,
equiv, LVS and slack among them, before it was stopped.

Wires of nets that the ECO did not edit
---------------------------------------

In run r28 the ECO lost 1.2 ps of setup at SS on a path it did not touch
(``pix_out_tready`` into ``u_back.u_out.out_payload[62]``) while the ECO
stage's own timer saw no change. The databases of r28 were not kept, so
the comparison was made on the 1.2 base and its ECO.

The DEF of the base and that of the ECO differ in the wiring of 13 nets:
the 12 that the stage reports (eight changed, four new) and one more,
``_044409_``, whose pins did not change. The router moved one of its jogs
on M5 and M4 by 0.19 um while it routed the edited nets beside it. So the
stage does change wires of a net that it did not edit, through the router's
rip-up of neighbours. This is not fixed in this release: holding every other
net would mean routing the edited nets in a session where the rest are
special wires and splicing their wiring back, which was not tried.

The larger effect is coupling. In the flow's extraction of the two builds,
701 nets changed their capacitance, by up to 0.38 fF on nets the ECO did not
edit, because the rerouted wires pass next to them. The path of r28 reads
the same in the two builds to 0.01 ps at SS (the same timer and SPEF
reader on each build's netlist and parasitics), so on this base the ECO
did not reach it. A change of coupling, or a moved jog like that of
``_044409_``, can move an untouched path's sign-off slack by a picosecond or
so. Which of the two moved the path in r28 could not be told without its
databases. The ECO stage's report gives only the worst path of each scene,
so a change off the worst path does not show in it.
