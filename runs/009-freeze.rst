.. ============================================================================
..  009-freeze.rst  Frozen outline and its whole sign-off
.. ============================================================================

=========================================
Run 009: frozen base outline and sign-off
=========================================

1. Outline
==========

The RTL was frozen at commit c3a3be7, and the base outline was fixed from
the routed area of run 011, as section 9.1 of the specification derives.
Cells, taps and memories covered 42,619 um2, so the reduced core must hold
at least 73,481 um2 to be at 58%. The base die became 232.956 by 348.570
um with an east strip of 18.630 um, against 239.112 by 359.100 um before.

The four stacked level memories need 339.2 um, so the grid no longer fits
with the 8.64 um band that the trial outline left below it. It now stands
in the middle of the core, with bands of 3.5 and 3.7 um, and the directory
is level with its top. A first reduced placement showed 22 south pins in
the strip, where they could not keep their places at the outline change,
so the south pins are now confined west of the strip. The west pin order
was then recorded in ``flow/cob_slice.pin_order``.

The layouts before and after are compared below (flow stages, SS, slack
in ps).

======================== =============== ================
Figure                   Run 011 (trial) Frozen outline
======================== =============== ================
Die (um)                 239.1 x 359.1   233.0 x 348.6
Routed setup slack       +55.2           +50.7
Routed hold slack (FF)   +6.5            +8.6
Reduced utilization      54.8%           57.7%
Router violations        0               0
======================== =============== ================

.. image:: 009-freeze-placed.png

2. Sign-off
===========

The whole sign-off ran with ``--record`` on the frozen layout (flow commit
e76d93c), with 8 cores in 30 minutes. Every check passed but the record,
which wrote ``runs/signoff.csv`` and failed only on the stale pending row
that had waited for it. The row was then removed. The verdict line and the
main figures are copied below.

::

    SIGNOFF FAIL cob_slice (not signed off): 28 passed; failed: record;
    not applicable: frozen, antenna, rebuilt, levels, faults

    setup_slack_ns=0.055372 hold_slack_ns=0.008563 ir_drop_pct=2.198
    power_mw=218.077 utilisation_pct=53.01 cell_area_um2=12879.1
    drc_violations=0 router_violations=0 logic_cells=72053
    mutants_percent=90.0 control_mutants_percent=80.0
    lines_percent=100.0 branches_percent=99.63

The checks are listed below.

============== ============================================================
Check          Result
============== ============================================================
slack          36 of 36, setup +55.4 ps (func, SS), hold +8.6 ps (FF)
clocks         16 of 16, skew 31.8 ps, clock slew 24.5 ps
ir             2.20% of the supply (15.4 mV), limit 3%
power          218 mW over the workload, 178 mW of it in the memories
drc, lvs       3 of 3 and 7 of 7, no marker outside the stock rules
routing        6 of 6, no router violation
gatesim        20 of 20
bench          14 of 14, 1.994 cycles per order, first report 15 cycles
mutants        27 of 30 and 16 of 20 caught
coverage       100% of lines, 99.6% of branches
record         15 figures written, pending row stale
============== ============================================================

The drop rose from 1.18% to 2.20% because the shorter die holds nine rows
of bumps instead of ten, 35 um apart. DRC ran on 168 of the die's 840
windows, as the command samples them. Memory timing, power and drop rest
on typical-only memory views and are estimates.

The project's scripts then passed 7 of 7: floorplan (16 checks), SLVT share
1.0%, routed-layout gates, scan shift (16 chains) and its cut-chain run,
four-state runs, and equivalence of the routed netlist.
