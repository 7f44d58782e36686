.. ============================================================================
..  007-rtl-c3a3be7.rst  Layout of the RTL with its long paths cut
.. ============================================================================

============================================
Run 007: RTL with its long paths cut
============================================

1. Result
=========

The RTL of commit c3a3be7 registers the host's access fields in the control
domain and cuts the long paths of the front end and the engine that runs
003 to 006 reported. It synthesizes to 72,309 cells, 14,493 of them
registers, 38,786 um2 with the memories. The flow of commit 540d672 gives
the figures below, in picoseconds at the slow corner, hold at the fast
corner.

=================== ========= ====== ======== ============ =============
Stage               WNS       TNS    Hold     Cells (um2)  Notes
=================== ========= ====== ======== ============ =============
Placement           +51.6     0      -        12,018       ideal clocks
Clock tree, repair  +7.2      0      +10.0    12,858       estimated RC
Routed, extracted   +55.2     0      +6.5     13,109       0 violations
=================== ========= ====== ======== ============ =============

Routing ends with no router or antenna violation on 1.02 m of wire. The
layout uses 54.8% of the reduced core, with 10,623 hold buffers and SLVT at
1.4% of the cells, since repair found the slack with LVT alone. The
floorplan check passes all 13 items, the early sign-off run with the
sign-off configuration passes, and the routed netlist is proved equivalent
to the RTL.

.. image:: 007-rtl-c3a3be7-placed.png

2. Sign-off
===========

Sign-off ran its timing, layout and constraint checks on the layout of
flow commit ae168c7. Slack passed in every mode and corner (setup +61.0 ps,
hold +2.4 ps), and so did clocks, placement, macros, grid, routing, sdc,
constrained and exceptions. Electrical failed on one net:

- ``slew``: 4 pins over, 509 ps against 320 ps, all on ``scan_mode``, whose
  net reaches both reset synchronizers across the die with no buffer.
  Placement's estimate had kept it within its limit, and nothing repaired
  slew on the routes. The flow now repairs slew and load on the global
  routes before timing, and the net gets a buffer. On the layout of flow
  commit 540d672, electrical passes all 13 items, slack all 36 (setup
  +61.8 ps, hold +6.3 ps) and clocks all 16.

The exceptions' reasons now stand in ``-comment`` too, since the full run
had counted four of them as having none.

3. Power and IR drop
====================

Sign-off's power and IR checks were run on the same layout, with the
bench's sustained workload on the routed netlist (100% of pins annotated)
and the supplies fed at the bump points of the floorplan's file. The
figures are listed below.

======================== ================ ===================================
Figure                   Value            Where
======================== ================ ===================================
Power, typical corner    218.0 mW         178.1 mW of it in the memories
IR drop, VDD             1.18% (8.3 mV)   pool memory 0, at (111.9, 30.9) um
IR drop, VSS             1.15% (8.1 mV)   a clock leaf buffer, (123.9, 92.9) um
======================== ================ ===================================

Both rails lie well under the 3% limit at the level grid's density, and
the worst node is in the engine's spine, not over the level grid. The
memories' power is what their Liberty and the configuration's figures
give, so power and drop are estimates.

4. DRC and LVS
==============

Sign-off's DRC ran the kit's deck on 173 of the die's 864 windows, drawn
at random, and passed. Its 158,541 markers all fall in 15 rules that stock
blocks of the kit break too, which sign-off does not judge. The most
frequent are via enclosures on V4 to V7; those on V7 can only belong to
the power grid, since no signal reaches M8. The memories
have no layout and stand as their LEF pins.

Sign-off's LVS passed all 7 items. The kit has no LVS deck, so the GDS's
metal and vias were traced to the cells' pins and no device was extracted.

5. Not checked
==============

DRC was not run on the other 691 windows. Memory timing rests on the
typical-only view and is an estimate.
