r35: SDC views by mode, and the power windows with the raw bus every cycle
=========================================================================

Run r35 rebuilds release 1.2 from the committed flow in a working checkout,
writes the hand-off views with one SDC view per mode, runs the views check
with its new comparison of each SDC view against its mode's constraints,
and measures the power windows again with the workload case whose
one-in-four window runs the raw bus every cycle. No RTL, constraint or
layout script changed: the views stage changed only in what it writes
after the layout.

Build
-----

``make finish views picture`` at eight threads from an empty build folder
(13 minutes) wrote a filled DEF equal byte for byte to that of runs r31
and r33 (sha256
``7b7d651ef39ff8d5fd64739efc926aff331f6b3f0a483e0e7f5024d0313cf0bc``).
Every figure below comes from that layout.

SDC views
---------

Before this run the views stage read both modes' constraints, named the
four scenes and wrote one file, ``baranof_ltm.sdc``, with ``write_sdc``
and no mode. Written again from the r35 database by the old stage, that
file is equal byte for byte to the new ``baranof_ltm_func.sdc``: it holds
the ``func`` mode only (``create_clock -name clk -period 680.0000``) and
nothing of ``shift``. The views stage now writes ``baranof_ltm_func.sdc``
and ``baranof_ltm_shift.sdc`` with ``write_sdc -mode``.

The views check gains ``views-sdc-func`` and ``views-sdc-shift``
(``signoff/checks/views_sdc.tcl`` and ``views_sdc.py``). For each mode the
layout timer reads the final database with that mode's constraints alone,
propagates the clocks as the views stage does, and writes them out; the
view is compared with that entry by entry, each object list expanded, in
five groups. Apart from the timer's writer, the view's clock periods are
compared with the ``create_clock`` lines of the mode's own file, and every
group of commands that the mode's files hold must be present. Results on
the r35 views:

.. code-block:: text

   PASS views_sdc func: clocks 8, port delays 1796, case analysis 1, exceptions 7, other 908 entries agree; clocks clk 680 ps, reg_clk 5000 ps
   PASS views_sdc shift: clocks 24, port delays 1796, case analysis 0, exceptions 3, other 908 entries agree; clocks clk 5000 ps, reg_clk 5000 ps

The port delays of both views name the same reference pin, a port
register's clock pin at the tree's mean arrival, as the constraints read
alone do. The check was seen to fail on bad views:

.. code-block:: text

   # the old stage's single file, as the checkout laid out before this run
   FAIL views_sdc shift: no constraints view of mode shift: build/old_views/baranof_ltm_shift.sdc

   # the same single file taken as the shift view
     clocks: 18 missing from the view, e.g. create_clock -name clk -period 5000 ports:clk; ...
     clocks: 2 not in the mode's constraints, e.g. create_clock -name clk -period 680 ports:clk; ...
     port delays: 32 missing from the view, e.g. set_input_delay 2000 -clock {clocks:clk} -max ... ports:scan_en; ...
     port delays: 32 not in the mode's constraints, e.g. set_input_delay 272 -clock {clocks:clk} -max ... ports:scan_en; ...
     case analysis: 1 not in the mode's constraints, e.g. set_case_analysis 0 ports:scan_en
     exceptions: 1 missing from the view, e.g. set_max_delay -from {ports:rst_n} 5000
     exceptions: 5 not in the mode's constraints, e.g. set_false_path -hold -from {clocks:clk} -to {clocks:reg_clk}; ...
     clock clk: period 680 ps in the view, 5000 ps in constraints/shift.sdc
   FAIL views_sdc shift: 8 differences (...)

   # the func view with its set_case_analysis line taken out
     case analysis: 1 missing from the view, e.g. set_case_analysis 0 ports:scan_en
     case analysis: 1 commands in constraints/func.sdc but none in the view
   FAIL views_sdc func: 2 differences (...)

The Liberty views stay as they were, written from the ``func`` constraints
at SS and FF.

Power windows
-------------

The locked workload case now runs the raw bus every cycle in its
one-in-four window (the raw operation at the start of that window, mode 1
in place of 2); ``make cases`` regenerates it exactly, and the thirteen
bench runs pass on the RTL. A sign-off run of the bench alone gave the
same window times as before (full 9,068 to 10,700 ns, one in four 30,236
to 31,868 ns, idle 49,277 to 50,909 ns).

``make check-power_ratios`` on the r35 netlist and its parasitics, every
pin annotated from the gate-level runs:

.. code-block:: text

   FAIL power_ratios full 41.00 mW; quarter 21.49 mW (52.4% of full, limit 40%); idle 4.71 mW (11.5% of full, limit 15%); pins with activity 100.0%, 100.0%, 100.0%: quarter

==============  ==========  =============  =====  ===========  ======
window, mW      sequential  combinational  clock  cells total  macros
==============  ==========  =============  =====  ===========  ======
full            19.10       10.40          11.50  41.00        31.40
one in four     8.21        6.54           6.74   21.49        10.10
idle            1.14        0.18           3.39   4.71         2.32
==============  ==========  =============  =====  ===========  ======

Full load and idle equal those of run r31. The one-in-four window rose
from 15.97 mW (run r31, raw bus one beat in four) to 21.49 mW, so three
quarters of the pass-through's full-rate power is 5.52 mW, and the
pass-through draws about 7.4 mW at full rate, 18% of full load.

``make power-units`` (``signoff/checks/power_units.tcl`` and
``power_units.py``, new in this run) splits the standard cells' power of
each window by the unit that a cell's name starts with; cells that the
layout added are grouped by the stem of their names, and the 18 macros are
left out:

.. code-block:: text

   group                                full  quarter     idle  q/full
   added: clkbuf_leaf                  8.312    4.668    2.244   56.2%
   u_front                             7.017    2.044    0.322   29.1%
   u_back                              5.019    1.827    0.384   36.4%
   u_raw                               2.985    2.980    0.015   99.8%
   u_grid                              2.319    0.805    0.280   34.7%
   u_seam                              2.019    0.609    0.105   30.2%
   added: rebuffer                     1.968    1.421    0.023   72.2%
   added: clkbuf                       1.483    1.280    0.940   86.3%
   added: clockgate                    1.352    0.610    0.118   45.1%
   added: output                       0.757    0.715    0.005   94.4%
   added: input                        0.698    0.658    0.002   94.2%
   added: hold                         0.385    0.218    0.002   56.7%
   added: spare_c                      0.057    0.057    0.057  100.0%
   added: remap                        0.046    0.032    0.003   69.1%
   u_regs                              0.031    0.031    0.031  100.0%
   u_frame                             0.024    0.024    0.024  100.0%
   added: _113987_                     0.012    0.003    0.000   24.9%
   standard cells                     41.030   21.483    4.709
   cell rows: full 114954, quarter 114954, idle 114954; 18 macros left out

The pass-through's 822 flops draw 2.98 mW in both windows; the port
buffers (input, output), most of them on the raw bus's 548 of the 900 signal ports, and the
repeaters that carry the bus across the die draw most of the rest.
Layout-added cells are not traced to the unit that they serve, so the
7.4 mW comes from the difference of the two runs, not from this table.

What the limit would need: with the raw pass-through at 7.36 mW, idle at
4.71 mW and the rest of full load at 28.93 mW, a window in which the rest
drew exactly a quarter of its full-load power would draw 4.71 + 7.36 +
28.93 / 4 = 19.30 mW, 47.1% of 41.00 mW. With no idle power at all and
the rest at exactly a quarter, it would draw 7.36 + 33.64 / 4 = 15.77 mW,
38.5%. Closer gating of the pixel path alone therefore cannot meet 40%;
that would take nearly all of the idle power away as well, or a
pass-through that draws far less at full rate. No such change was made or
tried in this run. The miss stands in the README's target table, in the integration notes and as
the row ``target.quarter_power_ratio`` of ``signoff/pending``.

Not run here
------------

The sign-off command did not run on this build except for its bench and
power checks (``--only power,bench --record``), which wrote the new power
and bench figures into ``runs/signoff.csv``: ``power_mw`` went from
62.53 to 64.05 mW, the whole workload's mean with the macros, which moves
by more than the record check's 2%. The rehearsal ECO was built again on
this build (``make eco-metal ECO=eco/rev01``, its cases from the present
model) and its bench and power checks were recorded the same way
(``baranof_ltm_rev01`` ``power_mw`` 62.53 to 64.05 mW); its whole
sign-off was not run again. The whole sign-off of the release is run
r36.
