.. ============================================================================
..  008-signoff.rst  First whole sign-off of the base outline
.. ============================================================================

====================================
Run 008: first whole sign-off, base
====================================

1. Result
=========

The sign-off command ran every check on the base outline's layout of run
007 (RTL of commit c3a3be7 with the control port of ae80c29, flow of
commit 540d672), with 8 cores in 40 minutes. It passed 27 checks and
failed two, gate-level simulation and the figure record. The verdict line
and the main figures are copied below.

::

    SIGNOFF FAIL cob_slice (not signed off): 27 passed; failed: gatesim,
    record; not applicable: frozen, antenna, rebuilt, levels, faults

    setup_slack_ns=0.061813 hold_slack_ns=0.006313 ir_drop_pct=1.183
    power_mw=217.98 utilisation_pct=50.39 cell_area_um2=13109
    drc_violations=0 router_violations=0 logic_cells=72053
    mutants_percent=90.0 control_mutants_percent=80.0
    lines_percent=100.0 branches_percent=99.63

The checks and their figures are listed below.

============== ============================================================
Check          Result
============== ============================================================
slack          36 of 36, setup +61.8 ps (func, SS), hold +6.3 ps (FF)
clocks         16 of 16
electrical     13 of 13
ir             1.18% of the supply (8.3 mV), limit 3%
power          218 mW over the workload, 178 mW of it in the memories
drc, lvs       3 of 3 and 7 of 7, no marker outside the stock rules
routing        6 of 6, no router violation, 1.02 m of wire
crossings      7 of 7, 49 crossings
equiv, rtl     6 of 6 each, scan held at zero
bench          14 of 14, 1.994 cycles per order, first report 15 cycles
mutants        27 of 30 and 16 of 20 caught
coverage       100% of lines, 99.6% of branches
gatesim        0 of 20
record         no row in ``runs/signoff.csv``
============== ============================================================

.. image:: 008-signoff-placed.png

2. Gate-level simulation
========================

Every run failed at the first clock edge, from all ones and from random
starts, on the synthesized and on the final netlist. The logs read as
below.

::

    ERROR at 0.426 ns, cycle 1: report word ffff...ffff (kind 15 reason 15
    sequence 255 signature 255) with no word expected
    ERROR at 0.426 ns, cycle 1: top-of-book word 248891f73fb1b14f
    (signature 79 side 1 sequence 146) with no word expected

The reset synchronizers pass assertion through two stages, so during the
first two edges of the power-up reset the output registers and the port
gates hold their start values. The bench judged the links from the first
edge. It now judges them from the second edge with ``rst_n`` low, and the
specification states that the links hold any value until then. The RTL is
unchanged. The gate-level check was run again alone on the same netlists
with that bench (commit 2e0d1af) and passed.

::

    PASS  gatesim      20 of 20 items passed, 278 s

3. Record
=========

``runs/signoff.csv`` is written by a whole run with ``--record``. It was
not written by this run, which was the first, so the check failed.

4. Open
=======

A whole run with ``--record`` is the next step. The memory figures rest on the typical-only view and are
estimates, as are the power and the drop that include them.
