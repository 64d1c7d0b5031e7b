r07: first route without markers
================================

The first full RTL, with chain 0's scan input timed against reg_clk, went
through every stage to the GDS. The ECO stage ends with no router marker: a
rerouted pair of nets kept three M2 end-of-line markers at (162.02, 101.56),
and moving ``rebuffer19401`` and ``u_raw.data[595]`` by two sites each
cleared them::

  eco: rebuffer19401 moved by two sites
  eco: u_raw.data\[595\]$_DFFE_PP_ moved by two sites
  [INFO DRT-0199]   Number of violations = 0.

======================================  ===========  ==========  ==========
figure                                  placement    clock tree  ECO
======================================  ===========  ==========  ==========
WNS, func at SS (ps)                    -49.4        -71.4       -71.3
TNS, func at SS (ps)                    -11,617      -30,736     -34,253
worst hold, all scenes (ps)                          0.0         0.0
standard cells                          116,413      126,582     134,021
SLVT share                              19.7%        19.0%       19.0%
======================================  ===========  ==========  ==========

The clock tree reaches the registers at 356 to 367 ps, so the 5% derates
cost about 35 ps wherever launch and capture part near the root; that is
most of the 22 ps lost from placement to the tree. The hold buffers (11,185
in all) exceed the plan's budget of five for each macro input (about
10,500), and most sit between registers behind different clock gates, whose
branches the tree balances only coarsely.

Global routing left 4,728 gcell edges over the adjusted capacity, all with
free tracks, and 863 mm of signal wire.

Not run on this database: sign-off's timing, electrical, drop, DRC and LVS
checks.
