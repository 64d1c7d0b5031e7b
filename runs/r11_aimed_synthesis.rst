r11: synthesis aimed at 91% of the period, and the first full sign-off
======================================================================

After the timing changes to the seam, front, slice and grid units, the RTL
was synthesized with the aim at 91% of the 680 ps period, to leave the 55 to
60 ps that run r07 lost between synthesis and the routed layout. The flow ran
to GDS on 8 threads in 15 min 48 s.

=====================================  ==========  ==========
figure                                 r08         r11
=====================================  ==========  ==========
synthesized cells                      93,153      95,960
synthesis estimate at 680 ps (ps)      -8          +28
flow WNS after the ECO (ps)            -0.01       0.00
flow hold after the ECO (ps)           0.0         0.0
=====================================  ==========  ==========

The first full sign-off run on this layout (4 cores) passed lock, design,
size, grid, equivalence, LVS and placement in its first 18 minutes and
failed two checks on the configuration, not on the design::

  FAIL  structure    6 of 7 items passed
        fail unread_input: 12 unread inputs not listed ... reg_wdata[20] ...
  FAIL  crossings    11 of 12 items passed
        fail unlisted/shift: 2 crossings with no [[crossing]] entry:
        reg_rst_n (asynchronous) to u_regs.u_bridge.u_reset.u_sync.meta ...

No register is wider than 20 bits, so the upper write data bits are listed
as unread with that reason, and the reset crossings now hold in both modes,
since no mode bypasses the synchronizers. The run was stopped there, because
the review fixes had changed the RTL, and run r12 took the final RTL through
the whole sign-off.
