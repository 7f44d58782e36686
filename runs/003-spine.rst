.. ============================================================================
..  003-spine.rst  First placements and the engine's spine
.. ============================================================================

==================================
Run 003: placement, engine's spine
==================================

1. Result
=========

The flow was run from synthesis to legal placement on the committed RTL
(commit 6ea4783), first with the floorplan's first arrangement and then with
the pool, signature state and directory moved between the bid and ask
pairs. Slack is at the slow corner with scan flops, clock gates, 5% OCV,
10% on the memories and 25 ps of uncertainty, with ideal clocks and wires
estimated from the placement. Both layouts are compared below.

====================================== ========== ========== ============
Floorplan                              WNS (ps)   TNS (ps)   Cells (um2)
====================================== ========== ========== ============
Pool two by two west of the grid       -225.5     -243,408   11,413
Pool, state and directory in the spine -154.4     -226,540   11,446
====================================== ========== ========== ============

A trial timing repair, which the placement stage does not run, took the
first layout to -119 ps and the second to -74 ps, with TNS -133 ns and
-55 ns. The placed layout uses 48.6% of the base core and 52.7% of the
reduced core, cells, taps and memories counted, and the floorplan check
passes all 13 of its checks.

.. image:: 003-spine-placed.png

2. Cause
========

With the pool west of the grid, the worst paths ran from the pool's read
data and from level 0 of the ask row into the row update of both sides and
into the pool's own control, over 200 to 350 um: a memory read of 240 ps,
15 to 19 gates, and 150 to 300 ps of buffers and wire. The row update takes
the pool's data and both level-0 rows in one cycle, so the pool and the
engine's control belong midway between the sides. A single pool column
in that place was tried on the previous netlist and was 148 ps worse than
the pool west of the grid, because the pool's buffers and links serve all
four macros and spread over the column's 171 um.

3. Paths left
=============

The worst paths of the second layout are listed below. None of them is
mostly wire, so they are for the RTL to shorten.

=============================================== ===================================== ====== ===== =======
Start                                           End                                   Slack  Gates Buffers
=============================================== ===================================== ====== ===== =======
``u_level_engine.u_pool.read_slot_hit``         ``work_ask``, ``work_bid``            -154   22    6
``u_level_engine.lq_forward``                   ``at``, ``from``, ``crossing``        -143   17    8-15
Pool memory read data                           ``u_level_engine.rpt_word``           -128   18    5
``u_canonicalizer.cs_reciprocal``               ``u_price_divider.cd1_product_*``     -126   19    0
``u_level_engine.u_pool.refill_handle``         ``u_pool.g_buffer[*].data``           -112   14    2
Signature state read data                       ``exists``, ``level_at_price``        -110   9     3
``u_level_engine.u_pool.g_buffer[2].valid``     Pool memory address                   -104   20    0
=============================================== ===================================== ====== ===== =======

The register ``lq_forward`` drives the forwarding select of both rows and
the pool's read control, and its buffer tree alone takes 230 to 340 ps. The
canonicalizer's product stage has 781 ps of logic and no wire to speak of.

4. Not checked
==============

Hold, the clock tree, routing and the shift mode were not run. Memory
figures rest on the typical-only view and are estimates.
