.. ============================================================================
..  021-pool-and-cancel.rst  Pool throughput, late cancel, both outlines again
.. ============================================================================

=====================================================================
Run 021: the pool's throughput and the late cancel, laid out again
=====================================================================

1. Faults
=========

Two faults were found at the ports. Both were reproduced on the RTL of
commit afc65d1 with the cases that now stand in the testbench, at 16 and 8
levels.

The first held the engine below one order every two cycles. Each pool
macro has one port, and a link patch of an entry whose row had drained read
the row back before rewriting it. With every free entry in one macro, an
append whose old last entry lay in that macro took a write of its entry, a
read and a write of the old last entry, three accesses in the order's two
cycles. Rests into that macro ran at 2.86 to 2.88 cycles per order. Partial
fills of one large ask amid middle cancels and appends ran at 2.12, because
the buffer of the busiest macro reached the point at which no order may
start.

The second removed the wrong order. A cancel was accepted when a level
stood at its price, its handle was live and the entry held its tag. A client
may give a filled order's tag to a new order, and a late cancel of the
filled order then removed the new order from another level, lowered the
first level's aggregate by the new order's quantity and freed an entry that
the other level still named.

2. Mends
========

The pool keeps copies of the last rows that order words wrote to the
macros, and a patch of such an entry reads the copy and takes no macro
cycle. A copy is taken a cycle after its row drains and dropped when its
entry enters a write buffer again or is freed, so it always equals its
macro row. The write buffers hold five rows. A pool entry stores its client
tag XOR a key of its level (its price and signature, folded and spread by
two rotations), a cancel is compared with its own level's key, and a level
of one order accepts only that order's handle. Specification sections 4.3
and 7.3 give the rules, and design review section 8 the review of the
change, whose findings changed the copies from eight to twelve and stopped
copies of freed entries.

The table gives the rate windows of the ``pool_rate`` run, in cycles per
order, with the simulator at 16 levels (8 levels read within 0.006).

========================================== ============= =============
Window                                     afc65d1       Mended
========================================== ============= =============
1 to 4, six levels, one macro free         2.86 to 2.88  1.989 to 1.995
5, partial fills amid cancels and appends  2.120         1.998
6 to 9, ten levels, one macro free         -             1.989 to 1.995
Late cancels of the directed run           ACK_CANCEL    REJECT 10
========================================== ============= =============

Probe runs outside the bench measured the limits that section 7.3 states:
appends to twelve levels in turn with every free entry in one macro ran at
2.09, and middle cancels on a level whose entries all lie in one macro at
4.35 (3.2 in the review's case). Eight copies would miss windows 6 to 9
(2.21 to 2.28), and four-row buffers window 5 (2.058).

3. Runs
=======

Every run was made on this machine, 15 cores and 47 GB, with the flow at 8
threads. Figures of the router are its own after the last repair on the
extracted routes.

===== ======= ================================================================
Run   Commit  Result
===== ======= ================================================================
103   f3d2cc9 Stopped after placement. The copies' capture took the drain
              grant, which follows the fill chain's next read:
              ``copy_data`` -120.7 ps, ``copy_handle`` -70.1, ``copy_valid``
              -63.5, and ``rpt_word`` -53.0 through the key taken off a
              fill's tag. The capture moved a cycle later and the key to the
              report queue (commit bd83369)
104   7a05a14 Base routed: setup +37.1 ps, hold +16.0, 0 violations
105   1853135 Both outlines routed, twelve copies: setup +38.5 ps, hold
              +16.0 (base) and +13.0 (reduced), 0 violations
106   7e177c4 Sign-off of run 105's base: SIGNOFF OPEN, goals on power open
107   7e177c4 Sign-off of run 105's reduced outline: SIGNOFF OPEN, goals on
              power open
108   c985a9d Both outlines with a clock gate on each copy. Dropped (below)
109   23d211c ``make repeatability``: the base of run 105 built again at 4
              threads; its routed DEF is byte for byte the one at 8 threads
              (sha256 feda3c4a...), and the six figures of the check agree
110   4974257 Rehearsal of the continuous integration: ``.ci/run`` on a
              fresh clone with an empty HOME and a bare PATH, 26 of 26 checks
              passed in 21 min 46 s, and the base's final DEF is byte for
              byte run 105's
===== ======= ================================================================

Runs 106 and 107 were one ``make signoff SIGNOFF_FLAGS=--record`` of commit
7e177c4, 94 minutes, the configurations one after the other at 8 jobs. The
layouts are the same files at commit 67b3e53 and later, whose RTL equals
7e177c4's. Their lines were::

    OPEN  goals        5 of 7 items passed, 0 s
            fail power_mw: 227.47 (at most 219.4) [open: ...]
            fail clock_power_mw: 14.412 (at most 10.85) [open: ...]
    figures: bench_cycles_per_order=1.998 bench_first_report_cycles=15 synth_cells=79461 ...
        cell_area_um2=14316 ... power_mw=227.47 ... setup_slack_ns=0.045871 hold_slack_ns=0.012772
    SIGNOFF OPEN cob_slice (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN cob_slice_reduced (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
    checks: 19 passed, 0 failed

The reduced run printed the goals at 218.5 and 9.86. Every other check
passed in both, mutants with survivors 7 and 104 alone.

The figures before and after the mend are given below, run 100 or 101
against run 106 or 107 (base and reduced are equal in both pairs, since
the reduced outline is the base's routed layout cut).

=============================================== ========= =========
Figure                                           Run 100   Run 106
=============================================== ========= =========
Setup slack, SS (ps)                             +48.4     +45.9
Hold slack, FF (ps)                              +12.2     +12.8
Cells synthesized (sign-off's count)             -         79,461
Standard cell area (um2)                         12,881    14,316
Utilization of the reduced core                  57.6%     59.5%
Power over the workload (mW, estimate)           222.3     227.5
Clock power (mW)                                 11.60     14.41
Static IR drop                                   -         2.43%
SLVT share                                       19.5%     14.8%
Hold cells                                       4,359     4,382
Buffers of ``clk``                               1,115     1,428
Mean insertion at registers, SS / FF (ps)        347.1 /   349.6 /
                                                 241.3     243.2
Skew over registers, SS (ps)                     11.1      18.6
Registers more than one level off the usual      886       19
Least memory lead, SS / FF (ps)                  55.7 /    48.0 /
                                                 25.7      20.8
=============================================== ========= =========

Run 108 gated each of the twelve copies and the held capture, which had
added 962 registers clocked in every cycle. Synthesis gave 76,516 cells and
39,698 um2 against 79,484 and 39,934. The placer spread each copy's 74
registers over the regions of taps 1_0, 1_1, 2_0 and 2_1, so the clock
structure stood each of the 13 new gates at the H-tree's level-0 node, with
a gated copy of the H-tree below it::

    gate u_level_engine.u_pool.g_copy\[9\].u_gate.u_icg   1_0,1_1,2_0,2_1    74 at node 0_0

The tree took 1,836 buffers, the mean insertion 417.8 ps at SS, 1,671
registers stood more than one level off the usual, hold took 12,366 cells,
the routed setup fell to +5.6 ps and the reduced utilization rose to
60.1%. The gates were reverted (commit 3fad304). Keeping a gate's
registers in one region, so that it stands at a tap, was not tried.

4. Checks restored
==================

``scripts/check_clock.py`` and ``scripts/check_hold.py`` gave a listed
check a pass whatever it missed. Each target now has its own key, and the
rows of ``signoff/pending`` name one target each. ``check_floorplan.py``
waives a missed utilization the same way. Each was seen to fail on an input
with a missed target whose key is not listed and with only another key
listed. The row ``goals`` was not keyed as the sign-off reads a miss, so
runs 100 and 101 printed SIGNOFF FAIL. Its rows are now keyed by
configuration, check and item, and runs 106 and 107 printed SIGNOFF OPEN
with each miss named as listed. The synthesis script no longer sets the
memories' check derate back to 1.0.

5. Not done or not checked
==========================

- Neither outline is at SIGNOFF PASS: the power goals are missed (227.5 mW
  and 14.41 mW against release 1.2's 219.4 or 218.5 and 10.85 or 9.86).
- The utilization of the reduced outline is 59.5% against 58%, listed.
  Eight copies or four-row buffers were synthesized and simulated, and each
  misses a rate window.
- Four clock-report targets stay missed, as in run 099, with new figures.
- A late cancel whose new order rests at another level of two or more
  orders with a tag equal to the cancel's tag XOR the two keys is still
  acknowledged; the specification puts it outside the contract.
- The two stall cases of specification section 7.3 remain.
- No hand-off views were judged beyond ``make views`` in the sign-off run,
  the model arcs were not measured again, and no release run was made.
