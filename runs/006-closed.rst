.. ============================================================================
..  006-closed.rst  Repair effort and setup repair at placement
.. ============================================================================

=====================================================
Run 006: repair at high effort and after placement
=====================================================

1. Result
=====================================================

Run 005 left setup 34 to 62 ps short after the tree and after routing, on
memory reads into the row update and on the canonicalizer's divider. Two
changes of the flow were tried on the same netlist (RTL commit 6ea4783):
timing repair at high effort in every stage, and a setup repair at the end
of placement. The figures of each layout are listed below, in picoseconds
at the slow corner; hold is at the fast corner.

========================== ========== ========== ========== ========= ===========
Flow                       Placed     Tree       Routed     Hold      Cells (um2)
========================== ========== ========== ========== ========= ===========
Normal effort (run 005)    -208.1     -62.4      -43.9      +7.2      12,489
High effort                -208.1     +1.3       +13.8      +8.2      12,212
High effort, placed repair -43.6      -3.6       +18.4      +7.8      12,223
========================== ========== ========== ========== ========= ===========

High effort rebuilds the cones behind the memory reads and the divider,
which the normal effort only buffered and sized, and it does so with less
area. The setup repair at placement brings the placed figure within 5% of
the period (TNS -4.5 ns), so that the paths which the placed layout still
misses are the ones to shorten in the RTL. Both changes are kept; the flow
from netlist to GDS takes about 6 minutes on 8 threads.

Sign-off's timing checks on the high-effort layout passed: setup +21.0 ps,
hold +5.1 ps, every mode and corner, with clocks and electrical checks
clean. The final layout routes with no router or antenna violation on
0.96 m of wire, SLVT at 21.3% of the cells, 53.7% of the reduced core
used, 7,967 hold buffers, and its netlist is proved equivalent to the RTL.

.. image:: 006-closed-placed.png

2. Paths at placement
=====================

After the setup repair at placement, the worst paths are listed below.
Each runs through 17 to 24 gates, and each is met again after the tree.

============================================ =================================== ====== =====
Start                                        End                                 Slack  Gates
============================================ =================================== ====== =====
Pool memory read data                        ``work_ask``, ``work_bid``          -43.6  17-18
``u_input_stage.read_slot``                  ``u_canonicalizer.cs_reciprocal``   -31.1  24
``u_price_divider.cd1_product_low``          ``u_price_divider.cd2_remainder``   -30.8  17
Level 0 read data                            ``u_pool.read_buffer_hit``          -30.3  21
Level memory read data                       ``at``, ``level_at_price``          -23.0  13-16
``u_canonicalizer.cs_reciprocal``            ``u_price_divider.cd1_product_*``   -16.6  19-20
============================================ =================================== ====== =====

3. Not checked
==============

Memory figures rest on the typical-only view and are estimates. IR drop,
DRC, LVS and power were not run.
