.. ============================================================================
..  011-reduced-tree.rst  Reduced outline with its own clock tree
.. ============================================================================

=================================================
Run 011: reduced outline with a tree of its own
=================================================

1. Cause and fix
================

Run 010 left the port registers of the reduced outline 52.8 ps apart at
SS, against the bound of 5% of the period (42.6 ps). The outline change
had kept the base's clock tree, while incremental placement moved the
registers and the leaf buffers that drive them. A first try balanced the
standing tree with the router's own tree repair after placement. Its
estimate fell only from 122.1 to 77.7 ps of skew over the whole tree, so
it was dropped.

``flow/reduce.tcl`` now takes every tree buffer of the base out after
placement, puts its loads back on its input net, and builds the tree
again with the base's skew bound and the frozen-logic setting, which
forbids copies of the clock gates. The constraints are read once before
the tree and once after it, so that the port budgets count from the new
mean arrival (flow commit d32557e). The tree builder reported a skew of
22.7 ps at placement, with latencies of 261.5 to 284.2 ps.

Sign-off's frozen check compares with the base's database after its tree.
It passed on logic, ports, pin order and pins, because tree buffers may
differ under the logic rule.

.. image:: 011-reduced-tree-placed.png

2. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` rebuilt both outlines from the
committed files, built and checked the hand-off views, and ran the
sign-off command on each and then the project's own scripts. It took 8
cores about 55 minutes. The verdict lines and the reduced outline's port
skew items are copied below.

::

    SIGNOFF PASS cob_slice: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    SIGNOFF PASS cob_slice_reduced: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record

    pass port_skew/func/SS/clk: 0.02034 ns (at most 0.04255),
    u_level_engine.lq_ask[985]$_DFF_P_/CLK at 0.301, mean 0.2807;
    0 of 635 port registers over
    pass port_skew/func/FF/clk: 0.015572 ns (at most 0.04255),
    u_level_engine.lq_ask[969]$_DFF_P_/CLK at 0.1985, mean 0.1829;
    0 of 635 port registers over

    checks: 13 passed, 0 failed

The reduced outline's figures before and after are compared below
(sign-off, SS unless named).

=========================== ============== ==============
Figure                      Run 010        Run 011
=========================== ============== ==============
Port register skew          52.8 ps        20.3 ps
Clock latency (mean)        -              280.7 ps
Setup slack                 +63.0 ps       +50.7 ps
Hold slack (FF)             +8.5 ps        +6.3 ps
Cell area                   13,097 um2     12,863 um2
Utilization                 57.86%         57.54%
SLVT share (own script)     8.2%           2.7%
Static drop                 2.19%          2.19%
Power over the workload     218.5 mW       218.3 mW
=========================== ============== ==============

The base gave the same figures as run 009: setup +55.4 ps, hold +8.6 ps
at FF, port register skew 12.0 ps, drop 2.20%, 218.1 mW.

3. What was not clean
=====================

While the reduced outline's sign-off ran, new directed cases for the
surviving mutants were being written into ``tests/cases/directed.*``.
The files changed about 30 seconds before its mutant check ended, so the
last mutant runs of that check may have read the new cases. Its control
mutant figure of 90%, against 80% for the base, is therefore not taken
as a result of this run. Its bench, gate-level and coverage checks had
ended before the change. The hold margin at FF fell to 6.3 ps. Memory
timing, power and drop rest on typical-only memory views and are
estimates.
