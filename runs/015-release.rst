.. ============================================================================
..  015-release.rst  Release 1.0 from a clean checkout
.. ============================================================================

==========================================
Run 015: release 1.0 from a clean checkout
==========================================

1. Run
======

Release 1.0 was built from a fresh clone of commit ad58f2a with an empty
build folder and the installed tools only, on 15 cores with 8 threads
for the flow and 8 jobs for the sign-off. The steps and their times are
listed below.

======================================================== ======== ====================
Step                                                     Time     Result
======================================================== ======== ====================
``make test``                                            18 min   24 passed, 0 failed
``make signoff SIGNOFF_FLAGS=--record``                  69 min   runs 037 and 038
``signoff run signoff/cob_slice.toml --release``         29 min   run 039, PASS
``signoff run signoff/cob_slice_reduced.toml --release`` 36 min   run 040, PASS
``make proofs``                                          83 s     5 proofs as expected
``make worst-paths``                                     4 s      section 3
======================================================== ======== ====================

The verdict lines of ``make signoff`` are copied below.

::

    SIGNOFF PASS cob_slice: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    SIGNOFF PASS cob_slice_reduced: 29 passed; not applicable: antenna,
    rebuilt, levels, faults, record
    checks: 17 passed, 0 failed

    cob_slice          setup_slack_ns=0.033365 hold_slack_ns=0.015426
                       port_skew_ns=0.012849 utilisation_pct=52.42
                       power_mw=217.71 cell_area_um2=12404
    cob_slice_reduced  setup_slack_ns=0.040648 hold_slack_ns=0.012743
                       port_skew_ns=0.011102 utilisation_pct=57.17
                       power_mw=218.24 cell_area_um2=12594

.. image:: 015-release-base.png

.. image:: 015-release-reduced.png

2. Figures
==========

The main figures of each outline are compared below with the last
whole sign-off before the change of record 014 (runs 025 and 026). Slack
is at SS for setup and FF for hold, and the standard cells and SLVT
share are the project's own script's.

=========================== ========== ========== =========== =========== ============
Figure                      Base 025   Base 037   Reduced 026 Reduced 038 Limit
=========================== ========== ========== =========== =========== ============
Setup slack                 +70.1 ps   +33.4 ps   +60.7 ps    +40.6 ps    0
Hold slack                  +13.2 ps   +15.4 ps   +13.6 ps    +12.7 ps    0
Port register skew          12.7 ps    12.8 ps    13.5 ps     11.1 ps     42.6 ps
Clock latency (SS)          324.9 ps   355.9 ps   266.8 ps    438.9 ps    none
Clock skew                  40.7 ps    26.6 ps    29.3 ps     23.4 ps     none
Standard cells              89,022     83,093     93,205      86,731      160,000
Cell area                   12,998 um2 12,404 um2 13,312 um2  12,594 um2  none
Utilization                 53.16%     52.42%     58.15%      57.17%      58%
SLVT share                  2.4%       3.4%       2.4%        5.4%        28%
Static drop                 2.20%      2.19%      2.22%       2.19%       3%
Power over the workload     218.0 mW   217.7 mW   218.4 mW    218.2 mW    none
Clock power                 8.70 mW    8.72 mW    8.95 mW     9.13 mW     none
Hold cells (hold report)    10,226     4,345      13,488      7,449       none
=========================== ========== ========== =========== =========== ============

Both outlines keep 1.994 cycles per order and a first report at 15
cycles, 29 of 30 and 19 of 20 mutants caught, and 100% of lines and
99.6% of branches covered. The router left no violation, the DRC deck
no marker outside the stock cells' own, and LVS passed. The outline
check kept 537 pins and the 23 memories in place and moved the 34 east
pins with the edge. The reduced outline's utilization fell under the 58%
that the outline was derived for, because it lost 6,474 cells, most of
them hold cells. Its placed utilization is 57.0% in the project's script.

The clock tree's figures from ``make clock-report`` are compared below,
on the routed databases of runs 025 and 026 and of this run, at SS with
FF after the slash.

==================================== ============= ============= ============= =============
Figure (ps)                          Base 025      Base 037      Reduced 026   Reduced 038
==================================== ============= ============= ============= =============
Insertion delay at registers, mean   321.7 / 191.5 354.2 / 212.6 266.3 / 168.7 433.4 / 267.2
Insertion delay at memories, mean    322.9 / 191.2 298.3 / 180.2 269.0 / 172.9 378.5 / 230.5
Capture after memories, SS           -14.2 to 34.6 46.1 to 70.6  -17.3 to 17.3 43.4 to 65.2
Skew over registers                  42.0 / 33.5   19.6 / 25.1   29.5 / 21.8   19.3 / 19.6
Port registers from the mean         13.2 / 6.7    10.1 / 11.5   14.9 / 11.2   9.2 / 10.7
Largest slew at sink pins            34.3 / 24.9   38.9 / 27.1   34.2 / 23.6   39.8 / 29.2
Tree buffers, depth                  928, 7 to 8   812, 7 to 10  807, 6 to 7   629, 9 to 13
==================================== ============= ============= ============= =============

Setup slack fell by 37 ps in the base and 20 ps in the reduced outline,
for the reasons given in record 014. The SLVT share rose because setup
repair had less slack to work with, and it stays far under its limit.
Power fell by only 0.3 mW and 0.2 mW, since the hold cells that went were
small and switch only with their registers.

3. Worst paths
==============

``make worst-paths`` read the ten worst setup endpoints at SS and the
five worst hold endpoints at FF of each mode from runs 037 and 038. Those
of the functional mode are summarized below. In the shift mode, setup
binds only on the control port's crossings, 632 ps and more inside their
bound, and its hold endpoints are those of the functional mode.

========= ============================================ ============== ============== ===========
Outline   Endpoints                                    Slack (ps)     Skew (ps)      Data path
========= ============================================ ============== ============== ===========
Base      Setup, ``level_at_price`` to                 +33.4 to +56.4 -2.1 to +11.6  721 to 744
          ``own_level_held``, ``write_pending_handle``                               ps
          to the queue entries, patch handles to the
          pool write buffers
Base      Hold, five scan hops from QN to SI           +15.4 to +15.6 0.0 to +0.2    29 to 35 ps
Reduced   Setup, pool hits, patch handles and the      +40.6 to +41.7 -3.5 to +4.4   729 to 744
          free list to ``own_level_held``, the pool                                  ps
          write buffers and free addresses
Reduced   Setup, ``read_slot_hit`` to the pool         +40.7 to +42.1 memory         641 to 642
          memories' addresses                                                        ps
Reduced   Hold, two scan hops from QN to SI            +12.7, +13.1   +8.4, +4.7     50 to 54 ps
Reduced   Hold, ``lq_bid`` to ``work_bid``             +14.3 to +14.7 +13.0 to +14.8 61 to 63 ps
========= ============================================ ============== ============== ===========

The setup paths of both outlines lie in the level engine's row update
and pool bookkeeping, with small skew, so their time is logic. What
would be tried next, by class, is the following.

- Row update (``own_level_held``). The level compare and merge run
  about 17 cells deep, through two full adders. The router's register
  copies on the level flags and pool hits, which drive 8 to 16 loads,
  would come before any change of the frozen RTL.
- Pool write buffer and free list. The patch handle fans out to every
  buffer slot. Copies of the handle register per write buffer, and
  placement of each buffer's slots beside its memory.
- Reads into the pool memories (reduced outline). These paths lost the
  memories' 60 ps lead. A smaller lead on the pool group alone, which
  its 24 to 47 ps at FF allow.
- Scan hops. They meet the 16 ps repair margin at the router's estimate
  and read 0.4 to 3.3 ps less in sign-off. The margin could be applied
  on the extracted routes with a little more in hand, at the cost of a
  few hundred cells.
- Hold in the level engine (reduced outline). ``lq_bid`` and
  ``work_bid`` sit on leaves 13 to 15 ps apart in the rebuilt tree.
  Clusters that keep the level engine's working registers with the
  registers that feed them would take that skew away.

4. Release bars
===============

Each configuration was then run with ``--release`` on the same layouts.
At a release no item may be open, the mutant figures count the design's
own bench alone, which is the only bench of this project, and the main
figures are compared with ``runs/signoff.csv`` as recorded by runs 037
and 038. Both passed, with the record check's 17 figures within 2%.

::

    SIGNOFF PASS cob_slice: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults
    SIGNOFF PASS cob_slice_reduced: 30 passed; not applicable: antenna,
    rebuilt, levels, faults
    PASS  record       17 of 17 items passed

``make proofs`` then passed in the same clone. Mutant 7 was proved
equivalent in 25 s and its bit-3 variant differed, mutant 104's two
conditional proofs held in 9 and 8 s and its free variant differed, and
the crossed-book fault run ended on the crossed-book error.

5. Not checked
==============

The memory timing, power and static drop rest on the memories' typical
views and are estimates. The memories' setup and hold checks are timed at
the library's 50 ps without the 10% derate that their delays get (design
review, finding K1). The double spacing of the clock trunk's rule was not
checked, since the sign-off holds such nets to the default spacing. No test patterns were generated, and the chains
were only shifted in simulation. The crossed-book check ran in every
bench run on the RTL and on both netlists and found no crossed book. It
was seen failing only on a faulty copy of the RTL (verification notes,
section 4.4).
