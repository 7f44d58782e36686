.. ============================================================================
..  017-release-1.1.rst  Release 1.1 from a clean checkout
.. ============================================================================

============================================
Run 017: release 1.1 from a clean checkout
============================================

1. Run
======

Release 1.1 holds the memories' check derate (design review finding K1)
and the reduced outline's new tree and hold repair (record 016). Its
sign-off figures were first recorded by ``make signoff
SIGNOFF_FLAGS=--record`` in the working build (runs 059 and 060), and
``runs/signoff.csv`` was committed at 0bf4cf3. The release was then
built from fresh clones of 0bf4cf3 with empty build folders and the
installed tools, on 15 cores with 8 threads for the flow and 8 jobs for
the sign-off. The steps ran one after another in one clone, ``make
signoff`` reusing the layouts that ``make test`` had built from the same
files. A second fresh clone of 0bf4cf3 ran ``.ci/run`` with an empty
HOME and a bare environment, as CI does, while the sign-off ran: 24
checks passed and none failed, in 31 minutes. The steps are listed below.

======================================================== ======== ====================================================
Step                                                     Time     Result
======================================================== ======== ====================================================
``make test``                                            30 min   24 passed, 0 failed
``make signoff``                                         138 min  runs 061 and 062, PASS both, own scripts 17 of 17
``signoff run signoff/cob_slice.toml --release``         58 min   run 063, PASS, 29 passed
``signoff run signoff/cob_slice_reduced.toml --release`` 68 min   run 064, PASS, 30 passed
``make worst-paths``                                     5 s      both outlines' worst endpoints
``make picture-final``, both outlines                    1 min    the two pictures below
``make proofs``                                          3 min    5 proofs and the fault run as expected
======================================================== ======== ====================================================

The verdict lines of ``make signoff``, with the line of the project's own
scripts, and then those of the two release runs are copied below, with
the figures lines of ``make signoff`` and the record check of each
release run.

::

    SIGNOFF PASS cob_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cob_slice_reduced: 30 passed; not applicable: antenna, rebuilt, levels, faults
    checks: 17 passed, 0 failed
    SIGNOFF PASS cob_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cob_slice_reduced: 30 passed; not applicable: antenna, rebuilt, levels, faults

::

    figures: bench_cycles_per_order=1.994 bench_first_report_cycles=15
        synth_cells=72286 die_area_um2=81201 core_area_um2=79950
        cell_area_um2=12560 wire_length_um=1.0162e+06 power_mw=219.91
        period_ns=0.851 setup_slack_ns=0.038664 hold_slack_ns=0.013607
        timed_endpoints=64478 exceptions=12 excepted_endpoints=196
        max_delays_ns=0.851
    figures: bench_cycles_per_order=1.994 bench_first_report_cycles=15
        synth_cells=72286 die_area_um2=74708 core_area_um2=73496
        cell_area_um2=12526 wire_length_um=1.0136e+06 power_mw=218.97
        period_ns=0.851 setup_slack_ns=0.041474 hold_slack_ns=0.015212
        timed_endpoints=64478 exceptions=12 excepted_endpoints=196
        max_delays_ns=0.851
    PASS  record       17 of 17 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s

.. image:: 017-release-1.1-base.png

.. image:: 017-release-1.1-reduced.png

2. Figures before and after
===========================

The figures of release 1.0 come from runs 037 and 038 and record 015,
and those of release 1.1 from runs 061 and 062. Slack is sign-off's, at
SS for setup and FF for hold. Tree figures are ``make clock-report``'s on
the routed databases, at SS with FF after the slash, and hold cells are
``make hold-report``'s.

======================================== ============= ============= ============= =============
Figure                                   Base 1.0      Base 1.1      Reduced 1.0   Reduced 1.1
======================================== ============= ============= ============= =============
Tree buffers of ``clk``                  812           1,298         629           1,010
Buffers from the port to a sink          7 to 10       10 to 15      9 to 13       8 to 11
Insertion at registers, least (ps)       344.8 / 199.7 395.2 / 237.5 424.2 / 256.5 361.6 / 219.7
Insertion at registers, greatest (ps)    364.3 / 224.8 425.6 / 258.6 443.5 / 276.1 401.8 / 246.4
Insertion at registers, mean (ps)        354.2 / 212.6 406.9 / 245.5 433.4 / 267.2 382.3 / 234.1
Skew over registers (ps)                 19.6 / 25.1   30.4 / 21.1   19.3 / 19.6   40.2 / 26.7
Memories ahead of capture registers,     46.1 to 70.6  38.4 to 74.2  43.4 to 65.2  35.8 to 75.6
SS (ps)
Memories ahead of capture registers,     24.5 to 46.6  24.5 to 42.3  25.1 to 50.1  25.0 to 50.6
FF (ps)
Port register skew, sign-off (ps)        12.8          8.8           11.1          16.8
Clock slew at register pins, TT (ps)     -             22.7          -             42.0
Hold cells at scan inputs in shift       2,867         2,625         5,278         3,731
Hold cells at port inputs                349           367           824           252
Hold cells at memory inputs              221           291           238           293
Hold cells, register to register         855           1,270         1,029         849
Hold cells, other and mixed              53            108           80            131
Hold cells, total                        4,345         4,661         7,449         5,256
Hold slack, FF (ps)                      +15.4         +13.6         +12.7         +15.2
Setup slack, SS (ps)                     +33.4         +38.7         +40.6         +41.5
Cell area (um2)                          12,404        12,560        12,594        12,526
Standard cells                           83,093        83,604        86,731        84,726
SLVT share                               3.4%          1.3%          5.4%          3.1%
Power over the workload (mW)             217.7         219.9         218.2         219.0
Clock power (mW)                         8.72          11.05         9.13          10.03
Static drop                              2.19%         2.20%         2.19%         2.19%
======================================== ============= ============= ============= =============

The reduced outline now has a shallower and earlier tree than the base,
2,193 fewer hold cells than in release 1.0 and 68 um2 less cell area, and
its setup and hold slack are both better. Its hold cells stay 12.8% over
the base's, against the 10% of the targets (``signoff/pending``). Its
register skew grew to 40.2 ps, because registers joined the leaves of
their base chain neighbours, and its register clock slew to 42.0 ps at
TT, against sign-off's 60 ps.

The base did not gain. The memories' check derate moved its placement a
little, and the tree builder, with the same script, then built a tree of
1,298 buffers and 10 to 15 levels in place of 812 buffers and 7 to 10
levels (record 016, section 5). Its insertion delay grew by 53 ps, its
clock power by 2.3 mW and its cell area by 156 um2, while its setup slack
rose by 5.3 ps and its hold slack fell by 1.8 ps, within the 2 ps that the
release allows. The base's flow was left as it was, since its leaves of
the builder's own size gave 4,661 hold cells and leaves of 20 registers
gave 7,409 (run 047).

The memories' setup and hold checks are now 55 ps. The worst
memory-input hold with every hold cell taken out is +12.5 ps at FF in
the reduced outline and +2.6 ps in the base (``make hold-report``), and
both outlines repair them to the 16 ps margin.

3. Release bars
===============

Each configuration was then run with ``--release`` on the same layouts,
each with an ``--out`` folder of its own. At a release no item of the
sign-off may be open, the mutant figures count the design's own bench
alone, which is the only bench of this project, and the main figures are
compared with ``runs/signoff.csv`` as recorded by runs 059 and 060 at
0bf4cf3. The one row of ``signoff/pending`` is under a key of the
project's own scripts (``hold-report-reduced``), which the sign-off
leaves to the project. Both configurations passed, with the record
check's 17 figures within its bounds. The verdict lines of the two release
runs are among those above.

``make proofs`` then ran in the same clone: mutant 7 was proved
equivalent in 63 s and its bit-3 variant differed at ``out_key[101]``,
mutant 104's two conditional proofs held in 12 s each and its free
variant differed, and the crossed-book fault run ended on the
crossed-book error.

4. Failed or not checked
========================

What failed:

- The reduced outline's hold cell target. It holds 5,256 hold cells
  against at most 5,127 (10% over the base's 4,661). ``make hold-report``
  passes as a script, since it reports, and the miss stands in
  ``signoff/pending`` under ``hold-report-reduced`` with its cause
  (record 016).

Nothing else failed. What the sign-off did not judge, by its own notes
and not-applicable lines in runs 061 to 064, is the following.

- ``frozen`` does not apply to the base, whose configuration freezes
  nothing; ``antenna``, ``rebuilt``, ``levels`` and ``faults`` apply to
  neither outline (the kit has no antenna rules, and the configurations
  list no rebuilt view, no hardened block and no fault).
- The memories are black boxes at their LEF pins. Their timing views are
  typical only, so every path that touches them, the power and the static
  drop are estimates. The power's activity comes from a run without cell
  delays, so glitch power is left out.
- One set of extraction rules serves the slow and the fast corner.
- ASAP7 has no LVS deck in the sign-off: the metal and vias were traced
  to the cells' pins and no device was extracted.
- Nets with a non-default rule were held to the LEF's spacing, not to
  that rule's (design review finding K7).
- The RTL comparison holds scan_en and scan_mode at 0 and does not compare
  the scan outputs; the scan chains are checked by the project's
  ``scan-shift`` scripts. The shift mode was not searched for crossings.
- In ``make signoff`` the DRC deck ran on a sample of the die's windows
  (168 of 840 in the base and 154 of 770 in the reduced outline), and
  the release runs drew as many, at the default seed.
- Mutants 7 and 104 survive: mutant 7 is proved equal by ``make proofs``,
  and mutant 104 stands on the reasoning that no book is ever crossed,
  which every bench run checks but nothing proves.
- No test patterns were generated.
- The timing models' arcs of section 7.5 of the integration notes were
  measured on release 1.0's layouts and were not measured again on these.
