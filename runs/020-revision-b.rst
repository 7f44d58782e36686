.. ============================================================================
..  020-revision-b.rst  Revision B: clock structure, spares, reduced outline
.. ============================================================================

=====================================================================
Run 020: revision B, planned clock structure, spares and outlines
=====================================================================

1. Runs
=======

Revision B implements the mainline RTL, cancel-only mode included, from
synthesis in both outlines, with the planned clock structure of ``clk``
(specification, section 10.1), 46 spare islands (section 9.5), an east
strip kept free in the base, and the reduced outline cut from the base's
routed database (section 9.6). Every run below was made on this machine,
15 cores and 47 GB, with the flow at 8 threads unless the table says
otherwise. Runs 078 to 087 and 090 are trials of the working tree on top
of commit 9389ab8, each in a build folder of its own, and runs 088, 089
and 091 are of commit d84e1bc. Runs 092 and 093 are
sign-off runs of run 088's layouts, and runs 098, 100 and 101 sign-off runs
of runs 097 and 099 (section 4). Runs 094 to 096 and 099 are trials in a
second checkout, and run 097 is of commit d277627. A trial changed the items in its row and kept those of the
rows above it unless the row says it was dropped.

The trials are given below. Figures are those of ``make clock-report`` and
``make hold-report`` on the routed database, SS with FF after the slash.
Setup is the router's figure after its last repair on the extracted
routes. A dash marks a figure that was not measured in that trial.

===== ========================================= ======= ====== ======= ============ ===== ======= ================
Run   Change                                    Setup   Hold   Mean    Skew         Buf.  Levels  Memory lead
                                                (ps)    cells  SS (ps) SS/FF (ps)         off     SS, least FF
===== ========================================= ======= ====== ======= ============ ===== ======= ================
078   First structure: gated copies of the      +13.3   13,332 350.1   37.9 / 26.1  1,311 2       28.0-64.9, 15.7
      H-tree, hold repaired at the tree stage
      on placement's estimate
079   Hold repaired on the extracted routes     +37.7   11,324 340.1   35.5 / 23.0  1,181 1,197   40.0-64.3, 18.6
      alone; lead buffers BUFx12f; leaves of
      up to 30 registers in 40 um
080   Leaves of up to 20 in 30 um (4 threads)   +23.8   -      350.1   43.1 / -     1,463 603     41.3-72.1, 20.0
081   Leaves of up to 40 in 50 um; M7 priced    +40.1   -      341.9   40.5 / -     1,151 863     25.8-62.2, 10.4
      at the structure's width on global
      routes (price dropped after this run)
082   Run 083 with hold also repaired at the    +27.9   -      -       -            -     -       -
      tree stage on global routes (6 threads)
083   Threshold evening of branches and leads   +44.8   8,478  323.0   21.5 / 25.9  1,106 577     39.7-65.2, 18.2
      on the extracted routes; setup repair of
      the tree stage on global routes; leads
      aimed 12 ps higher at the tree stage
084   Gated copies on the structure's rule;     +4.9    -      -       -            -     -       -
      hold repair pads only the ends that miss
085   Routed repair keeps 37 ps of setup        +45.4   3,483  325.6   25.3 / -     1,112 1,581   44.9-67.4, 20.8
086   Lead buffers fed a level ahead of the     +40.8   3,581  322.4   29.8 / -     1,144 2,040   46.5-67.7, 19.5
      taps (dropped after run 087)
087   Run 086 with leaves of up to 64 in 60 um  +39.7   -      324.8   28.1 / -     1,111 2,104   47.4-63.2, 19.5
      (6 threads)
088   Run 085 with the memories' clock wires    +38.3   3,451  328.3   24.8 / 25.1  1,123 395     50.6-74.4, 24.3
      on the structure's rule, base
089   Reduced outline of run 088                +37.7   3,451  328.4   24.8 / 24.3  1,123 395     51.1-74.4, 24.9
090   Short memories alone fed a level ahead    +38.8   3,960  327.3   29.3 / 29.6  1,138 395     45.5-94.2, 29.6
      (dropped)
091   Run 088 at 4 threads                      +38.3   -      -       -            -     -       -
094   Run 088 without the tree stage's evening  +38.7   -      301.6   79.7 / -     976   3       32.2-51.1, 15.1
      chains (dropped, 3 threads)
095   Run 088 with the memories' clock wires    +45.0   4,592  326.0   31.8 / 27.7  1,129 1,645   47.0-72.7, 20.1
      at the default width, and the routed
      repair keeping 43 ps of setup
096   Run 095 without the setup repair's last   +45.0   -      326.0   31.8 / -     -     -       47.0-72.7, 20.1
      steps (6 threads, no change)
097   Run 095 keeping 37 ps of setup again      +41.4   4,585  326.0   31.8 / 27.7  1,129 1,645   47.0-72.7, 20.2
099   Run 097 with every structure wire at the  +41.1   4,359  347.1   11.1 / 23.1  1,115 886     55.7-74.3, 25.7
      default width (6 threads)
===== ========================================= ======= ====== ======= ============ ===== ======= ================

2. Causes and fixes
===================

The first structure (run 078) missed setup by 23 ps against release
1.2 and held almost three times its hold cells. Hold was repaired at the
tree stage on placement's estimate, which prices every clock wire at M5's
default width. The structure's M7 runs are five times as wide, and the
estimate put the branches 107 ps apart where the extracted routes had
them within 38 ps. The repair then lifted paths that had no miss. Hold is
now repaired once, on the extracted routes (run 079), and the tree stage's
setup repair works on global routes (run 083).

The branches are evened at the tree stage on global routes, which read
some taps up to 20 ps off the extracted routes. Pricing M7 at the
structure's width moved the tap arrivals toward the routes by 8 to 10 ps
but not evenly, and run 081 came out no better, so that price was
dropped. The routing stage now evens the branches again on the extracted
routes by moving buffers of late branches from LVT to SLVT, a level at a
time, with no change of wire (``flow/clock_vt.tcl``). On run 079's
routed database the swaps alone took the skew from 35.5 to 17.8 ps at SS,
and run 083 closed at 21.5 ps.

Speeding up the late branches takes lead from the memories that they
capture, and the routes gave the leads up to 24 ps less than the tree
stage's global routes did (run 085). The tree stage therefore aims 12 ps
above the planned lead, and the routing stage speeds up each memory still
short of 60 ps at SS. With the memories' clock wires also at twice the
spacing (run 088), the least lead rose from 44.9 to 50.6 ps at SS and from
20.8 to 24.3 ps at FF, the state macro's, against the planned 30. The
routes still gave the leads from 17 ps less to 17 ps more than global
routes. Feeding the lead buffers a level ahead of the taps made the leads
less even (runs 086 and 090), so it was dropped.

Hold repair on the routes pads, by default, the ends that meet the margin
narrowly as well as those that miss it. Run 083 so took 8,478 hold cells,
most of them on direct scan hops that met the 16 ps margin. Padding only
the ends that miss took 3,316 cells (run 084), but placed some on the
enables of the clock gates that stand high in the tree, whose clock comes
early, and cost 40 ps of setup. The repair now also keeps 37 ps of setup,
release 1.2's figure (run 085).

The builder's leaves are bounded by its aim of 32.6 ps of slew at the
registers, so leaves of up to 40 or 64 registers hold about 20 and the
buffer count moved only from 1,144 to 1,111 (runs 086 and 087). Of run
088's 1,123 buffers, 855 are the builder's subtrees, 138 the evening
chains, 66 the gated copies of the H-tree and their branch buffers, 32 the
memory leads and their chains, 16 the root and H-tree and 16 the free
branch buffers.

Sign-off then showed that its extraction and the router's price the
structure's wide M7 runs differently (section 4). All structure wires are
now at the default width with twice the spacing (run 099). The tree
stage's global routes then come within 26 ps of the routes, and the
threshold evening ends at 11.1 ps of skew at SS. The mean insertion rises
to 347.1 ps, 7 ps over the target, and the leads at FF reach 25.7 to 42.2
ps, nine of them under 30.

The routed base of run 099 and its clock structure are shown below. In
the structure's picture the trunk and H-tree are red, the gated copies
blue, the branch roots green, the memories' clock wires orange, the spare
islands purple and the east strip shaded (``make clock-picture``).

.. image:: 020-revision-b-base.png
.. image:: 020-revision-b-clock.png

3. Checks of the project's scripts
==================================

The hold report's new count check was seen to fail on a bad input: on run
079's report it gave ``FAIL hold-report: 1 of 1 targets missed`` for
11,324 cells, and on a copy of a report without its Total row it stopped
with ``FAIL /tmp/bad.rpt: 0 Total rows, expected one``.

The repeatability check compares the trunk and H-tree cells, places and
wires of two routed layouts and their clock figures. Run 091 at 4 threads
gave a routed DEF identical, byte for byte, to run 088's at 8 threads. For
the final flow, run 099 at 6 threads and run 102, the rehearsal of the
continuous integration at 8 threads on a fresh clone of commit 88336f4
with an empty build folder and an empty HOME, gave identical routed DEFs,
and ``scripts/check_repeat.py`` passed 6 of 6 on them. On a copy with one
H-tree buffer moved it gave ``FAIL 16 trunk and H-tree cells, same masters
and places``. ``make repeatability`` itself, which rebuilds at 4 threads,
was not run on the final flow. Run 102 passed all 26 checks of ``make
test``.

4. Sign-off runs
================

Run 092, ``make signoff`` on run 088's layouts, ended in SIGNOFF FAIL on
both configurations. The structure's buffers and the spare tie cells gave
their output nets their own names, and sign-off's netlist reader and timer
took each such net and cell for one object. Its lines were::

    fail SS: 259 of 88343 loaded nets have no or partial parasitics (unrouted or open?): clk_free_0_0, ...
    error final/build: yosys exited with 1: ... ERROR: Cannot add cell `\clk_free_0_0' because a signal with the same name was already created

The nets now end in ``_out``, and tie nets are named ``spare_NN_low_N``
(commit c727347). Run 093 on the renamed layouts passed parasitics and the
netlist checks and failed hold at FF::

    fail hold/func/FF: -0.009794 ns (at least 0), u_level_engine.work_ask[382]$_DFFE_PP_/QN to u_level_engine.g_level[10].u_ram.g_two_levels.u_ram/wd_in[126]; 225 of 32150 endpoints miss, by 1.058 ns in all

All 225 endpoints were inputs of the level macros, which the flow had at
+16 ps. On that path sign-off read the memory's clock wire, then drawn with
the structure's wide rule, at 21.8 ps with 51 ps of slew at FF, and the
router 11.5 ps with 31 ps. Sign-off's SPEF of that wire holds 853 ohms and
the router's 420. The kit's extraction rules carry one width for each layer,
the default one, and the sign-off extraction gave the wide wire about
twice the router's resistance. Which of the two is nearer the silicon was
not established, and sign-off's figure rules.
Run 093 was stopped once this was known, and the later own checks of that
``make signoff`` read a build that had changed under them, so its other
results are not used.

Run 098, on run 097's layouts with the memories' clock wires at the
default width, failed hold at one endpoint in the base, -2.1 ps at FF from
a register on a gated copy of the H-tree to one on a free branch, which the
flow again had at +16 ps, and the power goal (222.9 mW against 219.4, clock
power 12.2 mW). Its reduced run was killed for want of memory while a
trial flow ran beside it. Run 099 then took the default width for every
wire of the structure.

Runs 100 and 101 judged run 099's layouts, rebuilt from commit 2449d2e in
the same build folder, the base first and then the reduced outline alone,
after the reduced run had been killed for want of memory beside the base's
a second time. Every check passed but the goals on power. Their verdict
and figure lines were::

    SIGNOFF FAIL cob_slice (not signed off): 27 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL cob_slice_reduced (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record
    fail power_mw: 222.26 (at most 218.5)
    fail clock_power_mw: 11.598 (at most 9.86)
    figures: ... cell_area_um2=12881 power_mw=222.26 setup_slack_ns=0.048405 hold_slack_ns=0.012166

The base run read ``signoff/pending`` before its power row was written,
and the clock power goal was added after it started, so its line names
only ``power_mw``. The row was keyed ``goals``, which is not how the
sign-off keys a miss of its goals check, so it listed nothing, and no run
printed another verdict than the SIGNOFF FAIL above. The
project's own scripts in the same ``make signoff`` passed 19 of 19. The
SLVT share is 19.5% against 1.3% in release 1.2, taken by the repairs on
the routes and the threshold evening, and the power was not traded back.
``runs/signoff.csv`` holds the figures of runs 100 and 101, and the rows of
the retired ECO configurations were taken out.

5. Not done or not checked
==========================

- No configuration is at SIGNOFF PASS: the power goals are missed, and
  the clock report misses four targets (mean insertion, levels, buffer
  count, the lead at FF), all listed in ``signoff/pending``.
- The release run of item 10 (``--release`` on both configurations) was
  not made, and the hand-off packages were rebuilt and checked by
  ``make views`` only, without new integration notes or model arcs.
- ``make repeatability`` was not run on the final flow; the 6- and
  8-thread builds of runs 099 and 102 stand in.
- ``make clock-report-signoff``, the clock figures on sign-off's
  parasitics, was written but not run on the final layouts.

