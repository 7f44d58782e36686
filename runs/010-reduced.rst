.. ============================================================================
..  010-reduced.rst  Reduced outline and its whole sign-off
.. ============================================================================

==================================
Run 010: reduced outline, sign-off
==================================

1. Flow
=======

``flow/reduce.tcl`` takes the frozen base's database after its clock tree
and moves the east edge in by the 18.630 um strip. Rows, taps and the grid
are made again, the 34 scan pins move with the edge, and the cells are
placed again incrementally, tree buffers included. Repair may only size
and buffer. The base's routing stage then routes it (flow commit 35bf1b4).

Two earlier attempts were discarded. Started from the base's placement,
the layout had a tree of its own, and the sign-off's frozen-logic check
could not match 12,231 registers, whose clock input now came from a tree
the start lacked. With the tool free to rebuild logic, 13,771 registers
differed. Starting after the base's tree with rebuilding turned off, the
check passed on logic, ports, pin order and pins.

The flow's own figures are compared below (SS, ps).

======================== ================== ================
Figure                   Base, run 013      Reduced, run 015
======================== ================== ================
Routed setup slack       +50.7              +60.6
Routed hold slack (FF)   +8.6               +8.6
Utilization (own check)  57.7% of the       57.7%
                         reduced core
SLVT share               1.0%               8.2%
======================== ================== ================

``scripts/check_outline.py`` found every west and south pin in place, the
34 east pins moved by exactly the strip, and all 23 memories in their
places and orientations. It failed, as it must, on a copy with one west
pin moved by 28 nm and one memory mirrored.

.. image:: 010-reduced-placed.png

2. Sign-off
===========

The whole sign-off of ``cob_slice_reduced`` ran with ``--record``, with 8
cores in 27 minutes. It passed 28 checks and failed one, clocks. The
verdict line and the failing items are copied below.

::

    SIGNOFF FAIL cob_slice_reduced (not signed off): 28 passed; failed:
    clocks; not applicable: antenna, rebuilt, levels, faults, record

    fail port_skew/func/SS/clk: 0.052836 ns (at most 0.04255),
    u_input_stage.g_slot[1].word[71]$_DFF_P_/CLK at 0.3637, mean 0.3109;
    276 of 635 port registers over

    setup_slack_ns=0.063009 hold_slack_ns=0.008534 ir_drop_pct=2.188
    power_mw=218.47 utilisation_pct=57.86 cell_area_um2=13097
    drc_violations=0 router_violations=0

The port registers sat within 31.8 ps of each other in the base. The base's
tree was kept, while incremental placement moved the port registers and
the leaf buffers that drive them, and nothing balanced the leaves again.
The port skew at SS rose to 52.8 ps against the bound of 5% of the period.
The miss stands in ``signoff/pending``. A fix must rebalance the port
registers' leaves after placement, within the frozen-logic rule, for
example by resizing or moving the leaf buffers and holding the port
registers near their base places. It was not tried in this run.

The drop is 2.19% with the six VDD and six VSS bump columns that stay over
the reduced outline. Memory timing, power and drop rest on typical-only
memory views and are estimates.
