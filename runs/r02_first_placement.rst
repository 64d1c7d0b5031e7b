r02: first placement with timing repair
=======================================

The r01 netlist was placed on the planned floorplan with the scan flops
swapped in and the 16 chains stitched, then repaired for slew, load and
setup at SS with 5% OCV and 20.4 ps of setup uncertainty (ideal clocks).

==========================  ==========  =========
figure                      target      r02
==========================  ==========  =========
WNS, func at SS (ps)        -34         -43.6
TNS, func at SS (ps)                    -7,700
placed cells                75-80,000   117,020
SLVT share of cells         under 28%   21.9%
utilization after repair                67.1%
==========================  ==========  =========

The placed slack misses the stage target by 10 ps. The failing endpoints
group into a few RTL stages, all of which hold more logic than one 680 ps
stage takes:

=====================================================================  ==========  =========
path (start to end register)                                           worst (ps)  endpoints
=====================================================================  ==========  =========
``u_seam.u_hist``: ``update_pair`` to ``macro_wdata``                  -43.6       121
``pix_in_tvalid`` to ``pix_in_tready`` (``u_front``, combinational)    -40.6       1
``u_seam.u_solver``: ``stage0_b`` to ``stage1_wb_hi``                  -37.4       7
``u_seam.u_solver.u_fit``: ``multiplier`` to ``acc_num``, ``acc_den``  -37.2       60
``u_back`` slice lanes: ``weight_luma_3`` to ``u_lerp_luma.sum_high``  -34.8       8
``u_seam.u_solver``: ``stage2_b`` to ``stage3_ab_hi``                  -31.4       17
``u_back`` slice lanes: ``u_lerp_low.sum_high`` to ``result``          -28.6       3
``u_front`` color lanes: ``u_lerp.result`` to ``product_high``         -19.5       6
``u_grid``: ``low_shift`` to ``g_bank[*].u_bank.cell_sum``             -16.4       13
=====================================================================  ==========  =========

The histogram update does a read-modify-write with the overflow halving and
the forward in one stage, and should be split. The solver's accumulations
and its fit multiplier add a product into a wide sum in the same stage. The
slice lanes compute interpolation weights and sums of products in one stage.
``pix_in_tready`` depends on ``pix_in_tvalid`` and ``pix_in_tuser`` through
logic, which the 270 ps budgets on both ports leave 120 ps for; it should
come from a register, as the credit scheme intends. 505 endpoints fail in all.
