.. ============================================================================
..  004-routed.rst  Clock tree, routing and the first sign-off timing
.. ============================================================================

=========================================
Run 004: routed layout, sign-off timing
=========================================

1. Result
=========

The flow was run from synthesis to GDS on the committed RTL (commit
6ea4783) with the flow of commit 1d36f5d, and sign-off's timing checks
(``slack``, ``electrical``, ``clocks``) were run on the final layout. The
figures of each stage and of sign-off are listed below. Slack is in
picoseconds at the slow corner, hold at the fast corner.

=================== ========= ============ ======== ============ =============
Stage               WNS       TNS          Hold     Cells (um2)  Notes
=================== ========= ============ ======== ============ =============
Placement           -208.1    -275,388     -        11,406       ideal clocks
Clock tree, repair  -62.8     -46,915      +2.4     12,383       estimated RC
Routed, extracted   -33.7     -4,921       +4.7     12,784       0 violations
Sign-off            -32.5     -3,745       +4.3     -            548 ends miss
=================== ========= ============ ======== ============ =============

The tree has a latency of 261 to 280 ps and 18 ps of skew on ``clk``, and
sign-off's clock checks pass all 16 items, port register skew included.
Routing ends with no router violation and no antenna violation, on M2 to
M7 with 1.00 m of wire, and the layout uses 54.4% of the reduced core.
SLVT is 19.3% of the cells. Sign-off's electrical check passes all 13
items, and slack passes 35 of 36: only setup in the functional mode at the
slow corner fails. The routed netlist is proved equivalent to the RTL.

2. First sign-off and fixes
===========================

The first routed layout (flow commit aba87d8) failed two checks that the
flow had not seen.

- ``output_setup/shift``: -3.55 ns from ``rst_n`` to ``ord_ready``. In the
  shift mode the reset bypass leads the reset straight to the gates of the
  link outputs, and the reset's 851 ps bound then also counted the 4 ns
  output delay. The tester holds both resets inactive while it shifts, so
  the shift constraints now say so.
- ``port_buffers``: ``rst_n`` met logic with no buffer. The resets have no
  input delay, and the buffer that placement gave ``rst_n`` was removed by
  the repair after the tree. Both resets now get a buffer of their own,
  held from repair. A first try that buffered the held scan controls too
  hid their nets from the repair and left six pins at 641 ps of slew.

Its functional setup read -44 ps at sign-off against -52.7 ps in the
flow. Both layouts kept clean hold, clocks, constraints and exceptions.

3. Paths left
=============

The paths that sign-off still fails all start at memory reads or run
through the canonicalizer's product. The flow's worst paths of each kind
are listed below.

================================================ =================================== ====== ===== ==========
Start                                            End                                 Slack  Gates Clock skew
================================================ =================================== ====== ===== ==========
Pool memory read data                            ``work_bid``, ``work_ask``          -34    18    -40
Level 0 read data                                ``u_pool.read_buffer_hit``          -21    20    -19
Pool memory read data                            ``work_state``                      -19    10    -34
``u_canonicalizer.cs_reciprocal``                ``u_price_divider.cd1_product_*``   -15    23    -7
``u_canonicalizer.u_price_divider.cd1_product``  ``cd2_remainder``                   -14    19    -9
================================================ =================================== ====== ===== ==========

The memories' clock pins are clocked about 30 ps after the registers that
take their data, because the tree spends its 30 ps of skew on the paths
into the memories' address and enable pins, which also miss at placement.
The canonicalizer's paths have 650 to 730 ps of logic and no wire to
speak of.

4. Notes
========

About 11,900 hold buffers were added, mostly on scan inputs, where chain
neighbours by location sit under different clock leaves. A margin of 0
instead of 10 ps still needed 11,100. Ordering each chain by its clock
leaf after the tree would save most of them, and is not done yet.

The layouts vary by about 20 ps of worst slack between runs with small
changes, such as one buffer more at a port. Memory figures rest on the
typical-only view and are estimates. IR drop, DRC and LVS were not run.
