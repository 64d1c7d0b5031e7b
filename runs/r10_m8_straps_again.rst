r10: M8 straps tried again
==========================

The plan puts horizontal supply straps on M8 and vertical ones on M9, and the
grid stage builds M9 straps alone since run r04. We tried M8 once more on the
tapped floorplan of run r09, in a scratch copy of the grid stage, with the
settings that closed such grids elsewhere: 1.6 um straps on M8 and M9 at the
12 um pitch of the M9 straps, the rails joined to M8 through the via stack,
M8 to M9 at a cut pitch of 0.114 um, layer resistances of 8.4e-3 and 8.9e-3
for M8 and M9, and the macros reached from above their bodies.

With M8 in the rails' grid, the grid generator stopped as in r04, unable to
repair 13 channels on M2 (PDN-0179). Each 1.6 um M8 strap lies along about
six rails, half of them of the other net, and those rails cannot stack up
past it anywhere along their length. The channels run between and beside the
macro rows, where the rails are longest, for example from (2.16, 87.74) to
(339.71, 127.45) um.

With the M8 straps in the macro grid only, over the SRAM bodies, the grid was
built, both nets passed the connectivity check and the stage's DRC check was
clean. But 54 of those straps lost their vias down to the macros' M4
stripes (PDN-0195, 752 vias each), and this is not the plan's grid over the
logic either. It was not routed, so whether the V8 and M8 markers of r04
come back is not known.

=================================  ==============  ==============  ==============
grid                               M9 only         M8 with rails   M8 over macros
=================================  ==============  ==============  ==============
grid generator                     built           stopped         built, vias
                                                                   removed
connectivity, VDD and VSS          connected       not reached     connected
DRC at the grid stage              0               not reached     0
routed                             r08, r09: 0     no              no
                                   markers
=================================  ==============  ==============  ==============

The flow keeps the M9-only grid. A horizontal M8 layer over the standard
cells needs straps that leave the other net's rails a way up, such as
straps broken at each M9 crossing, which the grid generator does not build.

Static drop
-----------

``signoff run --only grid,ir -j 4`` on the routed DEF of r08 (M9 straps
only) took 44 minutes, most of it in the testbench's workload on the
gate-level netlist, which gives the power check its activity. The grid check
passed, 7 of 7 items. The drop check failed on both rails:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 2646 s
           error drop/VDD: power.sources: ['M9', 182.516, 102.16] lies on no wire of VDD
           fail drop/VSS: 23.432 % (at most 3), 164 mV at u_seam.u_tables.g_macro[1].u_sram.u_macro (329.14, 44.064)

=======  ==============  ==========  =============================================
rail     static drop     limit       where
=======  ==============  ==========  =============================================
VDD      not measured    3%          a feed point lies off every VDD wire
VSS      23.4% (164 mV)  3%          east table SRAM, 26 mV (3.8%) on average
=======  ==============  ==========  =============================================

The VDD feed points come from the grid stage, which moved each point of the
40 um bump array to the nearest VDD strap by x alone. At x = 182.5 um the
strap is cut short beside a macro and does not reach y = 102.2 or 142.2 um.
The grid stage now takes the nearest strap that spans the point, and on the
r08 floorplan those two points move to x = 179.16 um; the sign-off
configuration still holds the old points, so VDD was not measured.

On VSS the worst drop sits on the east table SRAM, beyond the last column of
feed points (x = 305 um), where the macro is reached only by the stacks from
the M9 straps over its body. Even the average drop, 26 mV of the 0.7 V
supply (3.8%), is over the limit, so the M9-only grid with 32 feed points a
rail is short on its own, and the macros' connection is worse still. More
stacks over the macros, straps along their edges and a denser feed are the
next steps; the grid has not been changed for them yet.
