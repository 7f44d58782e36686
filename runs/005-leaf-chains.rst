.. ============================================================================
..  005-leaf-chains.rst  Scan chains ordered by clock net
.. ============================================================================

=====================================
Run 005: scan chains by clock net
=====================================

1. Result
=========

Run 004 added about 11,900 hold buffers, and 3,441 scan inputs hung behind
them. A scan path from one flop to its chain neighbour is short, and the
scan input's hold check is -4 ps, so it misses only where the two flops
sit under different clock gates or leaves. One such path, seen at the fast
corner, launched at 166 ps behind the row-update gate and was captured at
199 ps behind the row-read gate.

Each chain now takes its flops net by net, in the serpentine order of each
net's mean place: by clock gate at placement, and by leaf buffer after the
tree, where the chains are stitched again. The same RTL and flow settings
(commit 6ea4783) give the figures below.

=========================== ============ ============ ================
Figure                      Run 004      Run 005      Change
=========================== ============ ============ ================
Hold buffers                11,877       8,134        -3,743
Scan inputs behind them     3,441        487          -2,954
Routed cell area (um2)      12,784       12,489       -295
Routed WNS (ps)             -33.7        -43.9        -10.2
Routed TNS (ps)             -4,921       -13,513      -8,592
Routed hold (ps)            +4.7         +7.2         +2.5
=========================== ============ ============ ================

The chains keep their lengths (875 or 876 flops in chains 0 to 14, 39 in
chain 15) and the floorplan check passes. The setup figures move by about
as much as layouts of the same netlist do between runs with small
changes, so the change is kept for its area and hold buffers.

2. Not checked
==============

The remaining hold buffers serve functional paths between gated and free
branches of the tree. Sign-off was not run on this layout.
