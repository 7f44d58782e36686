.. ============================================================================
..  019-release-1.2.rst  Release 1.2 from a clean checkout
.. ============================================================================

============================================
Run 019: release 1.2 from a clean checkout
============================================

1. Run
======

Release 1.2 is release 1.1 with the cancel-only mode joined as an ECO on
both routed databases (record 018). Its sign-off figures were first
recorded by ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of
commit d596d3a (runs 069 and 070), and ``runs/signoff.csv`` was committed
from that clone as commit 0000116. The release was then built from a
fresh clone of 0000116 with an empty build folder and the installed
tools, on 15 cores, with 8 threads for the flow. ``make signoff`` ran the
four configurations two at a time at 6 jobs each, the ECOs first. The two
release runs were started side by side at 6 jobs each, and the reduced
outline's ran out of memory (section 2) and was run again alone. The
steps ran one after another in the one clone, ``make signoff`` reusing
the layouts that ``make test`` had built from the same files. They are
listed below, where a release run is ``signoff run signoff/NAME.toml
--release`` with an ``--out`` folder of its own.

=================================================== ======== ======================================================
Step                                                Time     Result
=================================================== ======== ======================================================
``make test``                                       16 min   27 passed, 0 failed
``make signoff``                                    82 min   runs 071 to 074, PASS all four, own scripts 34 of 34
Release run of ``cob_slice_eco``                    40 min   run 075, PASS, 30 passed
Release run of ``cob_slice_reduced_eco``, beside    5 min    run 076, killed for want of memory, no verdict
Release run of ``cob_slice_reduced_eco``, alone     35 min   run 077, PASS, 30 passed
``make picture-final`` on both ECO folders          1 min    the two pictures below
=================================================== ======== ======================================================

The verdict lines of ``make signoff``, with the line of the project's own
scripts, and then those of the two release runs are copied below.

::

    SIGNOFF PASS cob_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cob_slice_reduced_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cob_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cob_slice_reduced: 30 passed; not applicable: antenna, rebuilt, levels, faults
    checks: 34 passed, 0 failed
    SIGNOFF PASS cob_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS cob_slice_reduced_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures lines of the two ECO runs of ``make signoff``, and the lock
and record lines of each release run, are copied below.

::

    figures: bench_cycles_per_order=1.998 bench_first_report_cycles=15
        synth_cells=71011 die_area_um2=81201 core_area_um2=79950
        cell_area_um2=12590 wire_length_um=1.0219e+06 power_mw=219.43
        period_ns=0.851 setup_slack_ns=0.036818 hold_slack_ns=0.013608
        timed_endpoints=64613 exceptions=12 excepted_endpoints=198
        max_delays_ns=0.851
    figures: bench_cycles_per_order=1.998 bench_first_report_cycles=15
        synth_cells=71011 die_area_um2=74708 core_area_um2=73496
        cell_area_um2=12556 wire_length_um=1.018e+06 power_mw=218.54
        period_ns=0.851 setup_slack_ns=0.040646 hold_slack_ns=0.014395
        timed_endpoints=64613 exceptions=12 excepted_endpoints=198
        max_delays_ns=0.851
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s

The whole sequence took 2 hours 54 minutes of wall time, from 22:47 to
01:41 UTC: 16 minutes of ``make test``, 82 of ``make signoff`` and 75 of
the two release runs one after another, run 076 having run beside run
075.

``synth_cells`` is the count of the patched RTL's own synthesis (71,011
cells), which ``equiv`` proves the ECO layout equal to. The layout itself
is release 1.1's routed layout, built from its synthesized netlist of
72,286 cells, with the 232 cells of the added logic and the stage's
delay and repair cells joined to it.

.. image:: 019-release-1.2-base.png

.. image:: 019-release-1.2-reduced.png

2. Faults met on the way
========================

Two faults were found while the release was prepared, and both were
mended before the record was taken. A third stopped one release run.

The first ``make signoff`` on a fresh clone of commit 3da685a stopped in
``make eco-views``. Its inner make is given the ECO's folder as
``PNR_DIR``, and with that the ECO's own rules took the ECO's routed
database as their start. The stamp of the ECO stage then no longer
matched, and the stage ran again on its own output, which stops at its
first query of a start net::

    eco: start layout: 255681 cells, 14526 scan flops
    Error: eco.tcl, 179 invalid command name "NULL": a call before this one found nothing

The inner make now takes the ECO's database and GDS as made (``-o`` on
both, commit d596d3a). On the same clone, ``make eco-views`` then wrote
and checked the base package with 38 checks passed, and the ECO's folder
was left as the stage had written it.

Runs 069 and 070 were made in a clone in the build cache, where the
sign-off command finds no locked copies to compare with, so their
``lock`` check stood as not applicable. They passed every other check, and their figures are the record. Their
1.1 pair was stopped a minute after it had started, once the record of
the ECO configurations was written. The release clone was made in the
folder of the working checkout, where ``lock`` compares ``rtl/`` and
``tb/`` with their locked copies, and it passed there in every run.

Run 076, the reduced outline's release run, was started beside run 075,
as the four runs of ``make signoff`` had gone two at a time. About five
minutes in, while both runs had their timing audits open, with 11 copies
of the timer at about 2.3 GB each, the kernel stopped the sign-off
command of run 076 for want of memory (it held 11.6 GB itself), and the
run ended without a verdict after passing ``lock``, ``size``,
``placement``, ``structure``, ``grid``, ``design`` and ``crossings``.
Run 075 went on and passed. The reduced outline's release run was then
made again alone as run 077. The release bars take more memory than the
whole run of ``make signoff``, whose pairs had fitted, so the two release
runs are to be made one after another on this machine.

3. Figures before and after
===========================

The figures of release 1.1 come from runs 061 and 062 (record 017) and
those of release 1.2 from runs 071 and 072. Slack is sign-off's, at SS
for setup and FF for hold. Tree figures are ``make clock-report`` and
``make eco-clock-report``'s on the routed databases, at SS with FF after
the slash, and hold cells are ``make hold-report`` and ``make
eco-hold-report``'s.

======================================== ============= ============= ============= =============
Figure                                   Base 1.1      Base 1.2      Reduced 1.1   Reduced 1.2
======================================== ============= ============= ============= =============
Standard cells                           83,604        83,854        84,726        84,974
Cell area (um2)                          12,560        12,590        12,526        12,556
SLVT share                               1.3%          1.3%          3.1%          3.1%
Setup slack, SS (ps)                     +38.7         +36.8         +41.5         +40.6
Hold slack, FF (ps)                      +13.6         +13.6         +15.2         +14.4
Setup slack, shift mode, SS (ps)         -             +658.2        -             +653.9
Insertion at registers, mean (ps)        406.9 / 245.5 407.0 / 245.5 382.3 / 234.1 382.4 / 234.2
Skew over registers (ps)                 30.4 / 21.1   30.4 / 21.1   40.2 / 26.7   40.2 / 26.8
Port register skew, sign-off (ps)        8.8           8.6           16.8          16.9
Clock slew at register pins, TT (ps)     22.7          24.8          42.0          42.0
Hold cells, total                        4,661         4,677         5,256         5,268
Core scan chains, flops                  962 to 963    964 to 965    962 to 963    964 to 965
Power over the workload (mW)             219.9         219.4         219.0         218.5
Clock power (mW)                         11.05         10.85         10.03         9.86
Static drop                              2.20%         2.20%         2.19%         2.18%
Cycles per order, sustained workload     1.994         1.998         1.994         1.998
======================================== ============= ============= ============= =============

The ECO's own targets, as sign-off judged them in runs 071 and 072, are
given below. Sign-off's counts leave out fill and decap cells. The 250
cells added in the base are the 232 of the added logic, the 10 delay
cells and the 8 repair cells of the stage's report, and the reduced
outline's 248 are 232, 11 and 5. The 252 and 274 fill cells that gave
way under the added logic are not counted as removed, nor the 193 and
215 that fill the gaps again as added.

=============================== ============ ============ ============
Goal                            Bound        Base         Reduced
=============================== ============ ============ ============
``cells_moved``                 at most 0    0            0
``cells_removed``               at most 300  0            0
``cells_resized`` (figure only) -            0            0
``cells_added``                 at most 467  250          248
``nets_rerouted``               at most 744  487          472
Setup slack at SS               base 33.7 ps +36.8 ps     +40.6 ps
                                reduced 36.5
Hold slack at FF                base 8.6 ps  +13.6 ps     +14.4 ps
                                reduced 10.2
=============================== ============ ============ ============

4. What failed or went unchecked
================================

- The reduced outline's hold cells are 12.6% over the base's, against
  the 10% of its target (``signoff/pending``), as in release 1.1.
- Run 076 was stopped by the kernel for want of memory and has no
  verdict. Run 077 is the reduced outline's release run.
- Runs 069 and 070 could not judge ``lock``. Runs 071 to 077 did.
- The largest clock slew at a register pin of the base at SS is now at
  an added flop, 34.4 ps against 31.4 ps before the ECO, within
  sign-off's limit. The mean ``ctl_clk`` insertion delay of the base
  moved from 95.2 to 95.6 ps at SS, although the ECO touched no cell or
  net of that tree. The cause was not looked into.
- Every memory path, the power and the static drop rest on the
  memories' typical-only views, and are estimates.
- No test patterns were generated. Mutant 104 still survives, on the
  reasoning in the verification notes.
- The patched RTL was implemented only as this ECO. It was not
  synthesized, placed and routed from the start.
- The timing models' arcs of the integration notes (section 7.5) were
  measured by ``make eco-model-arcs`` and ``make eco-model-arcs-reduced``
  in the release clone after run 077. That target is not a sign-off
  check.
