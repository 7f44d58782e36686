.. ============================================================================
..  013-hold-margin.rst  Hold repaired to 16 ps, whole sign-off
.. ============================================================================

==========================================
Run 013: hold margin of 16 ps, sign-off
==========================================

1. Cause and fix
================

Run 012 signed off the reduced outline with 6.3 ps of hold slack at FF,
and the base with 8.6 ps. The chip times the block flat, with its own
input slews and clock arrival, and can read hold inside a block a few
picoseconds worse than the block's own timing, so such a margin could
turn into a miss at the top. The flow repaired hold to 10 ps, and the
reduced outline lost 2.3 ps of that between its routed estimate and
sign-off.

The hold margin of the tree stage and of the outline change is now 16 ps
(flow commit ff70116). A trial in a separate checkout with the same
change gave the reduced outline +13.6 ps of hold and +60.7 ps of setup in
sign-off's slack check, and the layouts of this run are identical to the
trial's, byte for byte. Hold repair added about 2,600 cells in the base
and 5,300 in the reduced outline.

.. image:: 013-hold-reduced-placed.png

2. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` rebuilt both outlines and their
views from commit ff70116 and ran both sign-offs and the project's
scripts, with 8 cores in about 60 minutes.

::

    SIGNOFF PASS cob_slice: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    SIGNOFF PASS cob_slice_reduced: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record
    checks: 13 passed, 0 failed

    cob_slice          setup_slack_ns=0.070145 hold_slack_ns=0.013164
                       port_skew_ns=0.01269 utilisation_pct=53.16
    cob_slice_reduced  setup_slack_ns=0.060684 hold_slack_ns=0.013639
                       port_skew_ns=0.01352 utilisation_pct=58.15

The figures before and after are compared below (sign-off, SS unless
named).

=========================== ========== ========== =========== ===========
Figure                      Base 012   Base 013   Reduced 012 Reduced 013
=========================== ========== ========== =========== ===========
Setup slack                 +55.4 ps   +70.1 ps   +50.7 ps    +60.7 ps
Hold slack (FF)             +8.6 ps    +13.2 ps   +6.3 ps     +13.6 ps
Port register skew          12.0 ps    12.7 ps    20.3 ps     13.5 ps
Standard cells (own script) 86,459     89,022     87,895      93,205
Cell area                   12,879 um2 12,998 um2 12,863 um2  13,312 um2
Utilization                 53.01%     53.16%     57.54%      58.15%
SLVT share (own script)     1.0%       2.4%       2.7%        2.4%
Static drop                 2.20%      2.20%      2.19%       2.22%
Power over the workload     218.1 mW   218.0 mW   218.3 mW    218.4 mW
=========================== ========== ========== =========== ===========

3. What was not clean
=====================

The reduced outline's routed utilization is 58.15%, against the 58% that
the specification sets and the outline was derived for. The project's
utilization script reads 57.9% on its placed layout, before the router's
last repairs. Setup slack rose in both outlines, because repair chose
other cells, not because of the hold buffers. Memory timing, power and
drop rest on typical-only memory views and are estimates.
