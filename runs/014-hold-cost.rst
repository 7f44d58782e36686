.. ============================================================================
..  014-hold-cost.rst  Hold cells by class, memory clock lead, delay cells
.. ============================================================================

==================================================
Run 014: cost of hold repair and the memory lead
==================================================

1. Cause
========

The layouts of runs 025 and 026 held 10,226 hold cells in the base and
13,488 in the reduced outline, all of them ``BUFx2`` and ``BUFx4``, for
849 and 1,086 um2 of cell area. ``make hold-report`` on those routed
databases gave the classes below. A chain is a run of hold cells, classed
by the timing endpoints that it reaches.

=================================== ============ ============
Class (base)                        Cells        Area (um2)
=================================== ============ ============
Scan input in shift                 2,855        218.2
Port input                          924          82.8
Memory input                        3,295        274.9
Register to register                820          69.1
Memory input and register           2,297        201.5
Other                               35           2.8
Total                               10,226       849.2
=================================== ============ ============

With every hold cell taken out in memory, the endpoints that missed the
16 ps margin were counted in each mode and corner. Memory inputs missed
only at FF (448 below zero and 1,522 below 16 ps), port inputs at both
corners (about 400), and scan inputs mostly stood between zero and 16 ps
at FF (75 below zero, 2,053 below 16 ps). The two modes gave the same
counts, because the functional constraints also time the scan inputs.

Two causes stand out. Every memory input has a 50 ps hold check, and the
tree clocked the memories with their registers, so the capture registers
stood 15 ps before to 35 ps after the memories' clock pins (``make
clock-report`` on run 025). A direct scan hop from QN to SI, on the other
hand, has about 14 ps of hold slack at FF with no skew, just under the
margin, so it needs a cell whenever the next flop is clocked a little
later. The hold repair had only buffers to use, because the kit's delay
cells (``HB1xp67`` to ``HB4xp67``) fall under the pattern that bars the
weak cells from every step.

2. Trials at the tree stage
===========================

Each fix was judged first on the base's placed database, through the
tree stage alone, and the hold cells that it left are given below. The
latencies are the least and greatest arrival at FF with placement
parasitics. All trials ran in a separate checkout from commit 3e30dec.

============================================ ====== ======== ============
Tree stage of the base                       Hold   WNS (ps) FF latency
                                             cells           (ps)
============================================ ====== ======== ============
As in run 025                                8,217  +9.7     177 to 225
Memory pins 60 ps ahead                      3,526  +51.8    183 to 259
Delay cells for hold                         5,180  +27.8    177 to 225
Both                                         3,046  +51.8    183 to 259
Both, tree cells named (adopted)             2,932  +29.5    172 to 246
Both, clusters of 32 sinks within 40 um      2,990  +48.2    228 to 312
Both, buffers BUFx4 to BUFx24 only           3,315  +40.3    219 to 304
Memory pins moved to an upper tree net       10,518 -        -
Memory pins on own buffers off an upper net  7,511  +23.0    -
============================================ ====== ======== ============

The lead is set as a latency of -60 ps on the memories' clock pins, which
the tree builder builds as skew (specification, section 10.1). It keeps
the memories where they were and delays the registers, so the greatest
latency grew by about 35 ps at FF. Moving the memories' pins onto an
upper net of a finished tree slowed the registers on that net instead,
and own buffers added as much delay as they saved, so both were dropped.
Sink clusters and a shorter list of buffers lengthened the tree.

3. Routed trials
================

The trials below were taken through routing in both outlines (flow's own
timing at routing, SS setup and FF hold).

============================================== ====== ====== ====== ======
Routed trial                                   Base   Base   Red.   Red.
                                               WNS    hold   WNS    hold
============================================== ====== ====== ====== ======
Run 025/026 flow (023/024)                     +66.1  +14.1  +53.3  +14.5
Delay cells alone (031/032)                    +63.4  +8.4   +42.7  +13.0
Lead and delay cells (027/028)                 +28.9  +5.2   +28.0  +13.6
Lead, delay cells, repair on routes (033/034)  +28.9  +16.0  +28.0  +16.0
Scan order by leaf distance (035/036)          +35.2  +17.9  +32.5  +16.0
============================================== ====== ====== ====== ======

The cells that hold repair added in these trials, counted by their names,
were 10,226 and 13,488 (runs 023/024), 6,953 and 10,679 (031/032), 4,112
and 7,140 (027/028), 4,255 and 7,249 (033/034), and 8,438 and 7,186
(035/036). The hold report below also counts the delay cells that the
repair on the routes added under other names.

With the lead, hold slack fell from 16 ps at global routing to 5.2 ps
after detailed routing in the base. The worst path ran from ``scan_in[0]``
to the chain's first flop, and sign-off's slack check on that layout read
+3.9 ps of hold at FF and +33.4 ps of setup (runs 029/030, the check
alone). The router's timing repair on the extracted routes, added after
detailed routing, took hold back to 16.0 ps with 143 more cells, in 23 s.

Setup lost about 35 ps in the base. The latency on the memories' pins
stops the tree builder from spending skew of its own on setup, as its
log says, and the longer tree costs more derate. The worst paths are now
register to register in the level engine, and the slack stays above the
25 ps uncertainty.

The scan chains were also tried in a new order, each leaf's flops from the
farthest from its buffer to the nearest, so that each hop would run from
a later edge to an earlier one. It left 2,730 hold cells after the tree
stage, but the routed clock nets did not keep the order of arrival, and
the routed base held 8,438 cells, 5,490 of them at scan inputs. It was
dropped.

The reduced outline's rebuilt tree is deeper than the base's (9 to 13
buffers, against 7 to 10) and its insertion delay longer. A trial with the
builder's own choice of cells gave 267 to 332 ps at placement, against
375 to 442 ps with the named LVT cells, because it took SLVT buffers. The
plan keeps LVT cells in both trees.

4. Result
=========

The adopted flow is commit ad58f2a. Its routed trial (033/034) left the
hold cells by class given below, from ``make hold-report``.

=================================== ========= ========= ========= =========
Class                               Base      Base      Reduced   Reduced
                                    025       033       026       034
=================================== ========= ========= ========= =========
Scan input in shift                 2,855     2,867     4,999     5,278
Port input                          924       349       617       824
Memory input                        3,295     221       4,165     238
Register to register                820       855       965       1,029
Memory input and register           2,297     1         2,574     0
Other                               35        52        168       80
Total                               10,226    4,345     13,488    7,449
Cell area of hold cells (um2)       849.2     269.2     1,086.2   459.5
=================================== ========= ========= ========= =========

The memory inputs now need cells only for 26 endpoints of the base (25 of
the reduced outline) below the margin at FF with every cell taken out,
against 1,522 (1,898). The scan inputs are the largest class left, and in
the reduced outline they grew, because its rebuilt tree puts more chain
neighbours on different leaves while the frozen netlist keeps the base's
chain order. Their cells pad hops that meet hold but not the 16 ps
margin, which stays as it is.

The whole sign-off of this flow, with the power, area and clock figures
before and after, is in record 015.
