r04: first detailed route
=========================

The r03 database was routed on M2 to M7. Global routing left no overflow
beyond the layer adjustments (4,660 gcell edges over the adjusted capacity,
all with free tracks), and the detailed router stopped after five rounds::

  [WARNING DRT-9910] 23140 violations are left after 5 rounds; this layout does not close.

===============================  ======
marker                           count
===============================  ======
V8 cut spacing                   17,904
V8 cut short                     4,320
M8 short                         580
M8 min step                      336
===============================  ======

Every marker lay on the supply grid. The M8 straps stood in a grid of their
own, because in the rails' grid the grid builder stops with PDN-0179: a
horizontal M8 strap covers rails of the other net along their whole length,
so those rails cannot stack up to M9. In a grid of their own the straps and
the rails' stacks overlap. A second pass that lays the M8 straps after the
stacks removes all of them, and a strap narrow enough to cover one rail still
stops the builder.

Fix: the grid is built from M9 straps alone, reached from the rails by via
stacks and crossing every macro with both nets (run r06). The checker then
finds no marker on the grid before placement::

  [INFO DRT-9903] check_drc: 0 violations.

Not yet checked: the static drop of the M9-only grid, which the sign-off run
will measure.
