r06: route and ECO on the M9-only grid
======================================

The r05 database was routed with the supply grid of M9 straps alone, and the
ECO stage repaired it on extracted wires and routed it again.

======================================  ==========  =======
figure                                  global      ECO
                                        route       routed
======================================  ==========  =======
WNS, func at SS (ps)                    -87.7       -92.8
TNS, func at SS (ps)                    -54,726     -47,195
worst hold (ps)                         -75.5       0.0
router markers                                      0
wire length (mm)                        861
======================================  ==========  =======

The first ECO timed nothing from the extraction: the layout tool gives the
timer an extraction only through a SPEF file or with ``-for_timing``, so the
stage reported slack without wires (-47 ps) and repaired by the global-route
estimate. The ECO now extracts with ``-for_timing``. The routed WNS is set by
the same RTL stages as after placement; the worst is still the histogram
update (``u_seam.u_hist.macro_wdata``).
