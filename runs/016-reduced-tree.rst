.. ============================================================================
..  016-reduced-tree.rst  Why the reduced outline's tree is deeper
.. ============================================================================

========================================================
Run 016: the reduced outline's clock tree and hold cells
========================================================

1. Figures of release 1.0
=========================

Release 1.0 (runs 037 to 040) built the reduced outline with a deeper and
later clock tree than the base, and with 70% more hold cells, although its
core is narrower. The layouts of commit 3957441, which builds the same
layouts as ad58f2a, were rebuilt for this record, and ``make
clock-report``, ``make hold-report`` and ``make tree-paths`` were run on
both routed databases. They gave exactly the figures of record 015.

The table below compares the two trees.

======================================== ============ ============
Figure                                   Base         Reduced
======================================== ============ ============
Tree buffers of ``clk``                  812          629
Buffers from the port to a sink          7 to 10      9 to 13
Sinks at the greatest depth              2,675        372
Leaf buffers                             670          503
Mean insertion at registers, SS / FF     354 / 213    433 / 267
Memories, mean insertion at SS           298          379
Hold cells                               4,345        7,449
Hold cells at scan inputs in shift       2,867        5,278
Hold cells at port inputs                349          824
Scan hops with both registers on a leaf  13,534       11,450
Scan hops across two leaves              943          3,027
======================================== ============ ============

2. Where the reduced tree's cells come from
===========================================

``flow/reduce.tcl`` removes all 824 tree buffers of the base (the
``clkbuf_*`` cells of both clocks) before it builds the new tree, so every
cell of the reduced tree is new. The tree builder reuses the base's cell
names, since it derives them from the clock nets. No cell of the base's
tree is left on any path.

The extra levels are delay that the new tree puts above the clock gates
and memories. The cells and mean fanout of each level are given below.
Levels 1 to 6 of the base form a branching trunk. In the reduced tree,
levels 3 to 8 hold 2 to 15 cells with a mean fanout of 1 to 3, which is
a string of delay buffers ahead of the branches.

===== =============== =============== =============== ===============
Level Base cells      Base fanout     Reduced cells   Reduced fanout
===== =============== =============== =============== ===============
1     1               1.0             1               1.0
2     1               2.0             1               2.0
3     2               4.5             2               1.0
4     9               2.3             2               2.0
5     21              1.7             4               1.5
6     36              4.8             6               1.5
7     171             25.0            9               1.7
8     106             20.1            15              2.9
9     320             18.6            44              4.4
10    145             18.4            190             26.5
11    -               -               112             21.8
12    -               -               231             30.1
13    -               -               12              31.0
===== =============== =============== =============== ===============

The 4,090 registers of the level engine's two gated banks (``work_*``
and ``lq_*``) are the largest group behind one gate, which stands at
(117, 184) um in both outlines. The base reaches it through 3 buffers
(root at (107, 93), then (99, 154) and (100, 210)), the reduced tree
through 6, which go from the root at (109, 92) north to (111, 225) and
(128, 242) and back south to (130, 184) and (118, 188). Behind the gate
both trees have 4 levels. The memories' paths in the reduced tree likewise
carry ``BUFx2`` and ``BUFx4`` cells at levels 5 to 7. The memories' 60 ps
lead is built as skew by the new tree alone, and stands at 43 to 65 ps in
both outlines (record 015), so it adds the same depth to both. The
deepest path of the reduced tree (13 levels) ends at a control register
at (60, 7) um, 48 um from the clock pin. Its trunk runs from the root
north to (96, 195), back south through (57, 67) and (57, 31) to (90, 2),
and west to the leaf, which pads that register to the common insertion
delay.

The tree builder's result also moves with the thread count. The same
script on the same database gave latencies of 391 to 458 ps with 7
threads and 321 to 389 ps with 6 threads, so a trial at the tree stage is
only compared with another at the same count, and one sample decides
nothing by itself.

3. Hold cells carried from the base
===================================

``flow/reduce.tcl`` starts from the base's database after its clock tree,
which holds the 2,932 hold cells that the base's tree stage inserted for
the base's tree. 2,886 of them are still in the reduced outline's routed
netlist, and repair added 4,363 more on top of them. These counts go by
the ``hold*`` instance names (7,249 in all). The hold report's 7,449 also
counts the 200 delay cells of other names, such as input buffers that
hold repair resized.
They were sized for the base's skews, which the new tree does not keep,
and repair inserts cells but never takes one out. With every hold cell
taken out in memory, ``make hold-report`` counted 3,872 scan inputs below
the 16 ps margin at FF in the reduced outline, yet 4,815 chains of hold
cells stand in front of scan inputs there.

4. Scan neighbours across leaves
================================

The base stitches its chains again after its tree, so that neighbours
share a leaf: 13,534 of its 14,477 scan hops (93.5%) join two registers
on one leaf. The frozen netlist keeps those chains in the reduced
outline, but the new tree clusters the registers afresh, so only 11,450
hops (79.1%) share a leaf. The 3,027 others join leaves a median of 8.4
um and at most 80 um apart, against 943 hops, a median of 6.7 um and at
most 69 um in the base. Across two leaves the clock paths of a hop part
higher in the tree, and 10% of the part that is not shared (the early and
late derates) falls on the hold check. With the hold cells taken out,
the base's scan inputs mostly stood between zero and the 16 ps margin
(2,184 below 16 ps and 88 below zero at FF), against 3,872 below 16 ps
in the reduced outline.

5. A tree that moves with its inputs
====================================

The tree builder's result moves with small changes of its inputs. The
same script on the same database gave latencies of 391 to 458 ps with 7
threads and 321 to 389 ps with 6 threads, so trials are compared at the
flow's 8 threads only. The memories' check derate of this release (design
review finding K1) moved the base's placement a little, and its tree went
from 812 buffers, 7 to 10 levels and 354 ps of mean insertion at SS to
1,298 buffers, 10 to 15 levels and 407 ps, with the same script. The
shallow tree of release 1.0's base was therefore one outcome among
several, and the reduced outline's deeper tree needs no cause of its own
beyond that. Its depth comes from strings of single-fanout buffers that
pad the branches nearer the root to the common insertion delay, in both
outlines. A longer limit on the distance between tree buffers changed
nothing up to 300 um, and 60 um doubled the depth.

6. Trials
=========

The first trials ran the reduced outline's tree stage from the release-1.0
base database in a separate checkout, at 6 or 7 threads. Hold cells are
counted at the end of the tree stage unless the routed count is given.

======= ============================================== ======== ======== ============ ======== =======
Trial   Change                                         Tree     Depth    Builder's    Hold     Same
                                                       buffers           latency (ps) cells    leaf
======= ============================================== ======== ======== ============ ======== =======
1.0     As released                                    629      9-13     375-442      5,689    79.1%
A       Constraints without the base's tree throughout 1,438    9-14     362-427      6,481
B       A, with the base's tree and hold cells removed 1,158    9-14     391-458      4,907
        before placement
C       Copies of clock gates allowed to the tree      629      9-13     375-442      5,689
E       Leaf clusters of at most 20 sinks              1,224    7-10     320-388      5,959    68.3%
G       Tree built without timing                      1,450    10-14    367-435      6,082
K       The base's tree kept and evened out            824      base's   skew 115     6,602    93.4%
K3      K, with the tree cells held in place           824      base's   skew 169     5,256
L       The base's leaves kept, new tree above them    611 new  6-11     298-375      22,170   67.3%
RB      B, then each base leaf's registers joined      1,158    9-14     391-458      4,427    86.8%
        on one new leaf within 25 um, tree evened
RB      routed                                                                        6,152    86.8%
RB2     RB within 10 um, 6 threads                     804      -        321-389      5,276
RB2     routed                                                                        9,416    84.9%
RH      1.0's constraints, hold cells removed after    1,174    -        342-409      5,604
        placement, leaves joined, tree evened
RH      routed                                                                        12,878
======= ============================================== ======== ======== ============ ======== =======

Clock gate copies made no difference (C), since the tree never copied a
gate. Keeping the base's tree (K, K3) kept the neighbours on their
leaves, but the registers that incremental placement moved left 115 to
169 ps of skew that evening out did not remove. Keeping only the leaves
(L) left the gated branches unbalanced, with setup at -137 ps. Evening
out the tree after the leaves were joined (RB, RB2, RH) made the routed
hold counts swing widely.

The trials were then repeated at 8 threads on the base of this release,
each through routing, so that only the reduced outline's script differs.
The table gives the routed figures of the flow's own timing.

======= =============================================== ======== ======== ======== ======== =======
Run     Reduced outline's script                        Tree     Depth    Hold     Setup    Same
                                                        buffers           cells    (ps)     leaf
======= =============================================== ======== ======== ======== ======== =======
042     As in release 1.0                               1,169    8-13     13,562   +30.0    70.7%
043     H: the base's hold cells removed before repair  1,169    8-13     8,053    +34.9    70.7%
044     HR: H, and each base leaf's registers joined    1,169    8-13     7,483    +41.0    87.7%
        on the new leaf that holds most of them
045     HR, then the tree evened out                    1,169    8-13     8,493    +50.1    79.5%
046     HR, with leaves of at most 20 registers         1,025    8-11     5,299    +34.1    87.7%
049     046, with the leaves left empty taken out       951      8-11     9,194    +25.8    90.6%
050     046, leaving no leaf empty                      1,025    8-11     5,283    +55.8    89.9%
051     H, with leaves of at most 20 registers          1,025    8-11     10,466   +42.9    70.5%
056     050, with joined leaves capped at 32 pins       1,025    8-11     5,256    +34.2    88.1%
======= =============================================== ======== ======== ======== ======== =======

Removing the base's hold cells took 5,509 cells off the same tree (043
against 042). Joining the base's leaves raised the hops that share a leaf
from 70.7% to 87.7% and took 570 more (044), and evening the tree out
afterwards lost part of that again (045). Leaves of at most 20 registers,
the size of the base's leaves in release 1.0, gave a shallower tree with
fewer buffers and 2,184 fewer hold cells (046). The same leaf size in the
base (run 047) left 7,409 hold cells against 4,661 with the builder's own
leaves, so the base keeps its tree as it was.

Run 046 left 58 leaf buffers that drove nothing, because all their
registers had joined other leaves, and ``make clock-report`` failed on
their unloaded nets. Taking them out afterwards (049) cost about 3,900 hold
cells: after detailed routing, the repair on the extracted routes found
119 endpoints under the margin and inserted 4,144 delay cells, 3,708 of
them in front of scan inputs. A direct scan hop has about 14 to 25 ps of
hold slack at FF with its two registers on one leaf, so thousands of
them stand within a few picoseconds of the 16 ps margin, and a small
change of the wires moves their count by thousands. Run 050 moves no
register off a leaf that it would leave empty, keeps 89.9% of the hops on
one leaf, and left 5,283 hold cells with 153 and 17 inserted by the
routed repair. Without joining the leaves (051) the same tree left
10,466.

7. Fix
======

``flow/reduce.tcl`` now removes the base's hold cells after placement,
builds the tree with leaves of at most 20 registers, and moves each base
leaf's registers onto the new leaf that holds most of them, where that
leaf's buffer is within 25 um and drives fewer than 32 pins, and where
the register is not the last of its own leaf.

The first form of the fix (run 050) let a leaf grow to 64 pins. A review
of it (design review finding R11-1) found a ``BUFx5`` leaf of 42
registers at 83.3 ps of clock slew at SS and 57.6 ps at TT, against the
60 ps that sign-off allows, and the skew over the registers at 49.0 ps.
With the cap at 32 pins (run 056, the same layout as run 057 of the
committed flow) the figures below were read by ``make clock-report`` and
``make tree-paths``.

======================================== ============= =============
Figure of the routed reduced outline     Run 050       Run 056
======================================== ============= =============
Clock slew at register pins, SS / FF     83.3 / 46.2   63.2 / 38.0
Skew over registers, SS / FF             49.0 / 31.6   40.2 / 26.7
Mean insertion at registers, SS / FF     383.5 / 235.0 382.3 / 234.1
Hold cells                               5,283         5,256
Scan hops on one leaf                    89.9%         88.1%
======================================== ============= =============

The base's flow is unchanged: its chains are stitched after its own
tree, and it carries no hold cells from an earlier tree.

8. Port budgets on the routed wires
===================================

The whole-outline timing of the fixed reduced outline (run 053, sign-off's
slack check alone) gave +67.3 ps of setup at SS but +9.2 ps of hold at FF,
under release 1.0's +12.7 ps, where the flow's own timing read +16.0 ps.
The worst hold path ran from ``scan_in[0]`` to the first register of
chain 0, ``u_directory.pending_keys[0][45]``, whose clock arrives 29 ps
after the register that the input delay counts from. The constraints
count the port budgets from the register nearest the clock's mean
arrival, which the routing stage found on placement parasitics, while
sign-off finds it on the routed wires. ``flow/route.tcl`` now reads the
constraints again after the routed repair and repairs once more. In runs
054 and 055 that second read followed the repair's own working
parasitics, and it now follows a full extraction for timing (finding
R11-3), after which neither outline of run 057 needed a cell. Sign-off's
slack check on the reduced outline of run 057 then read +41.5 ps of setup
and +15.2 ps of hold (run 058). On the reduced outline the flow then read +13.6 ps of
worst hold and added one delay cell (run 054), and sign-off read +14.8 ps
of hold and +67.3 ps of setup (run 055). The base's budgets already held
at 16 ps, and its layout did not change.

The first global route of the reduced outline listed 1,683 congested
gcells in its report, against one in the base. Its incremental passes
ended without overflow, and detailed routing ended with no violation in
both outlines.
