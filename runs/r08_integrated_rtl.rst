r08: integrated RTL to GDS
==========================

The integrated RTL, in which every ready and acknowledge comes from a flop
and the long stages of r02 were split, went through every stage to the GDS
and the hand-off views.

=====================================  ==========  =========
figure                                 r01/r07     r08
=====================================  ==========  =========
synthesized cells                      97,060      93,153
registers                              21,159      21,211
registers behind clock gates                       96%
standard-cell area, synthesized (um2)  14,091      13,656
core (um)                              337.4 x     335.3 x
                                       168.8       167.7
=====================================  ==========  =========

Timing of the functional mode at SS, with 5% derates and 20.4 ps of setup
uncertainty, as the flow measures it:

===========================  ==========  ===========  ============
stage                        WNS (ps)    TNS (ps)     worst hold
===========================  ==========  ===========  ============
placement, ideal clocks      +5.3        0
clock tree                   -43.6       -4,598       0.0
global route                 -2.7        -10.5        0.0
ECO, extracted               -0.01       -0.01        0.0
===========================  ==========  ===========  ============

Placement meets the stage target of -34 ps with 39 ps to spare. The clock
tree costs about 49 ps: the registers see 322 to 335 ps of latency, on which
the 5% derates open up where launch and capture part, and gated branches add
their own skew. The stages nearest to the clock after the tree are:

=================================================================  ==========
path                                                               WNS (ps)
=================================================================  ==========
``u_back`` slice lanes: ``rgb_5`` to ``product_high``              -43.6
``u_back.u_cache``: ``capture_upper`` to ``u_blend.sum_low``       -34.0
``pix_out_tready`` to the output FIFO's clock gate and counters    -31.7
``u_seam.u_solver``: ``stage0_b`` to ``stage1_wb_lo``              -31.2
``u_front.u_cache``: ``blend_diff`` to ``u_blend.product_low``     -29.8
``u_front`` color lanes: ``corrected`` to ``u_luma.red_term``      -27.4
``u_grid``: ``feed_index`` to ``blur_count``                       -25.7
=================================================================  ==========

Repair on the global routes and in the ECO closed them. The hold buffers
(13,865 in all: 6,995 behind the tree, 4,029 at global route, 2,841 in the
ECO) exceed the plan's budget of about 10,500.

Stage times on 8 threads: synthesis 27 s, floorplan 10 s, placement 2 min
24 s, clock tree 2 min 51 s, routing 3 min 50 s, ECO 43 s, fill and GDS
2 min 10 s, views 37 s, picture 15 s.

Sign-off (``--only slack,clocks,electrical``) on the routed DEF, with its own
extraction: slack passes in both modes at SS, TT and FF (worst setup
+5.8 ps in func at SS, worst hold +7.6 ps at FF) and electrical passes. The
early check on the placed DEF passes lock, taps, exceptions, constraints and
SDC. The clock check had not finished when this record was written; DRC, LVS,
drop, power and equivalence were not run by sign-off. The equivalence job of
the flow ended without an answer (exit 2): 553 registers found no partner,
and the tool asks for the reset to be named.
