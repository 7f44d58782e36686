.. ============================================================================
..  018-eco-cancel-only.rst  Cancel-only ECO on both routed 1.1 layouts
.. ============================================================================

==========================================================
Run 018: the cancel-only ECO on the routed 1.1 layouts
==========================================================

1. Change
=========

Release 1.2 adds the cancel-only mode of specification section 4.5 as an
ECO. The RTL, model and testbench changes are ``eco/cancel_only.patch``,
which ``make eco-src`` applies to a copy under the build folder. The
RTL change is one register and one 32-bit counter in the control block,
three read-multiplexer entries, the new ``ID``, and one term in the
canonicalizer's reject priority. Synthesis of the patched copy gives 33
new registers (``u_control.mode_cancel_only`` and
``u_control.reject_count[11][0..31]``) and no register removed.

The layout ECO does not copy cones from that netlist. The logic that the
change adds is written once more as ``eco/cancel_only_logic.sv``, whose
inputs are the inverted outputs of existing registers, the ``rst_n`` and
``scan_mode`` ports, and the nets that fed the data pins of the changed
registers (the 32 read data bits and reason bits 0, 1 and 3 of the
canonical order), and whose outputs drive those data pins. It is
synthesized alone with the slice's libraries, polarity and register
settings (232 cells, 33 of them registers), and ``flow/eco.tcl`` joins it
to the routed database by query. Sign-off's ``equiv`` then holds the
layout to the patched RTL's own synthesized netlist, and ``rtl`` to the
patched RTL.

Reason 11 was traced through every range compare of the reason code in
the patched RTL. The directory looks up only words of reason 0, so a
reason-11 word allocates no way. In the level engine a word with a
nonzero reason is an upstream reject: its report carries reason 11,
sequence and tag; ``>= REASON_SET_FULL`` (5) places the side and price,
which the canonicalizer keeps for a word that passed checks 1 to 4;
``>= REASON_UNKNOWN`` (9) copies the handle, which the canonicalizer sets
only for cancels, so it is zero; the signature is given only to words
that are not upstream rejects, so it is zero; and the quantity of an
upstream reject is zero. These are the fields of specification section
3.3, and the bench's directed cases check each of them against the model.

2. The ECO stage
================

``make eco`` and ``make eco OUTLINE=reduced`` run the stage on the routed
database of each outline. All start cells are locked for the placer and
untouchable for repair. Each added cell takes free sites at the mean
place of the pins that it joins, where the fill and decap cells under it
give way. Each added flop joins the nearest ungated leaf of ``clk`` that
stays under 32 pins, with no more than four added flops a leaf. The
flops go into the core chains next to a flop of their own leaf, and the
chains are evened by moving flops at the band boundaries one chain over.
Only scan inputs and the scan outputs' buffers are joined again, and each
moved join keeps the path that left its new predecessor, hold buffers
included. Electrical repair keeps to the nets that the ECO made. Global
and detailed routing are incremental, on the nets that the ECO joined,
then setup and hold repair run on the extracted routes with the flow's
16 ps hold margin and the repaired nets are routed once more.

The figures of the final stage, from its report ``eco.rpt`` and the
routed DEF, are given below. Slack is the flow's timer on the extracted
routes (sign-off's figures follow in section 5).

============================================ ============ ============
Figure                                       Base         Reduced
============================================ ============ ============
Added logic cells, of them scan flops        232, 33      232, 33
Delay cells ahead of rejoined scan inputs    10           11
Repair cells                                 8            5
Fill and decap cells removed, added          252, 193     274, 215
Nets joined or changed                       372          380
Scan pins joined again                       86           85
Core chains before                           962 to 963   962 to 963
Core chains after                            964 to 965   964 to 965
Leaves that took added flops                 9            11
Router violations                            0            0
Setup, flow's timer at SS, before and after  24.8, 24.8   34.2, 34.2
Hold, flow's timer at FF, before and after   16.0, 16.0   16.0, 16.0
Stage run time, 8 and 5 threads              about 45 s   about 45 s
============================================ ============ ============

The whole flow of release 1.1 takes about 11 minutes for the two
outlines' layouts on this machine (404 s for the base to GDS and 235 s
for the reduced outline in the last CI run), and synthesis another 30 s.

The routed ECO layouts of both outlines are pictured below.

.. image:: 018-eco-cancel-only-base.png

.. image:: 018-eco-cancel-only-reduced.png

The worst paths through the added logic, from ``make eco-paths`` on the
final ECO databases (flow's timer, setup at SS and hold at FF), are listed
below.

===================================== =============== ===============
Paths                                 Base (ps)       Reduced (ps)
===================================== =============== ===============
Mode bit to the reason registers      +348.7 / +148.8 +296.8 / +182.1
Into the reason registers             +348.7 / +46.1  +296.8 / +45.1
Into ``REJECTS_11``                   +155.3 / +35.9  +140.2 / +36.6
Into the read data register           +24.1 / +46.3   +44.7 / +53.0
From the added registers              +185.9 / +20.4  +140.2 / +18.3
===================================== =============== ===============

The mode bit runs from the control block by the south edge to the
canonicalizer by the west edge in one buffered wire and has over 290 ps
to spare, so it was neither registered again nor given a second copy.
The base's worst path through the added logic is the read data path from
``access_index[0]`` to ``core_rdata[0]``, whose new decode adds two gates.

3. Clock tree and the project's checks
======================================

``make eco-clock-report`` reads the clock tree of the start and the ECO
database in one run, leaving out the 33 added registers. The mean
insertion delay at the existing registers moved from 406.9 to 407.0 ps at
SS and stayed at 245.5 ps at FF in the base, and moved from 382.3 / 234.1
to 382.3 / 234.2 ps in the reduced outline, within the 2 ps bound. No tree
cell was moved or resized. The existing registers of each leaf that took
added flops became later by 1.1 to 4.5 ps at SS and 0.7 to 2.5 ps at FF,
as the table below gives (mean insertion of the leaf's existing registers,
in ps).

======== =================== ========= ===== =============== ===============
Outline  Leaf                Registers Added Before, SS / FF After, SS / FF
======== =================== ========= ===== =============== ===============
Base     clknet_leaf_270_clk        19     4 407.8 / 246.3   410.5 / 247.8
Base     clknet_leaf_271_clk        19     1 408.4 / 246.8   409.6 / 247.5
Base     clknet_leaf_272_clk        20     4 408.0 / 246.4   410.1 / 247.6
Base     clknet_leaf_274_clk        19     4 407.1 / 245.7   410.0 / 247.3
Base     clknet_leaf_275_clk        19     4 407.8 / 246.2   411.8 / 248.3
Base     clknet_leaf_279_clk        18     4 408.4 / 246.1   411.1 / 247.6
Base     clknet_leaf_310_clk        20     4 404.8 / 247.1   408.1 / 248.8
Base     clknet_leaf_311_clk        20     4 404.9 / 247.3   408.5 / 249.0
Base     clknet_leaf_312_clk        20     4 405.3 / 247.5   408.5 / 249.3
Reduced  clknet_leaf_84_clk         20     2 383.7 / 236.4   388.0 / 238.9
Reduced  clknet_leaf_85_clk         20     4 383.2 / 236.0   387.7 / 238.4
Reduced  clknet_leaf_86_clk         20     4 382.6 / 235.7   386.3 / 237.6
Reduced  clknet_leaf_87_clk         20     1 383.2 / 236.1   385.9 / 237.6
Reduced  clknet_leaf_88_clk         20     4 383.1 / 236.1   387.3 / 238.4
Reduced  clknet_leaf_90_clk         22     4 384.0 / 236.6   387.4 / 238.4
Reduced  clknet_leaf_92_clk         22     4 385.0 / 237.2   389.0 / 239.3
Reduced  clknet_leaf_93_clk         24     1 386.5 / 238.0   388.5 / 239.1
Reduced  clknet_leaf_94_clk         18     1 383.3 / 236.1   384.4 / 236.8
Reduced  clknet_leaf_95_clk          6     4 375.2 / 232.8   378.6 / 235.0
Reduced  clknet_leaf_124_clk        19     4 380.9 / 233.9   384.4 / 235.8
======== =================== ========= ===== =============== ===============

The project's own checks on both ECO layouts all passed, each of them
also seen to fail once on a damaged copy of its input. The figures are
listed below.

======================== ======================================= =======================================
Check                    Base                                    Reduced
======================== ======================================= =======================================
Floorplan and chains     16 of 16, core chains 964 to 965        16 of 16, core chains 964 to 965
Utilization              57.3%                                   57.1%
SLVT share               1.3%                                    3.1%
Route check              no violation, no antenna net            no violation, no antenna net
Scan shift               16 chains                               16 chains
Cut chain                only chain 7 fails                      only chain 7 fails
Equivalence, patched RTL equivalent, 50 s                        equivalent, 48 s
Hold cells               4,677 (release 1.1: 4,661)              5,268 (release 1.1: 5,256)
Outline against base     -                                       5 of 5
Four-state runs          3 of 3 on the patched RTL               -
======================== ======================================= =======================================

The chain check now follows clock inverters too. A repair buffer of that
kind (``CKINVDCx20``) stands on one scan path of the reduced outline since
release 1.1, and the check had read only the placed layout there before.

4. Causes and fixes on the way
==============================

The first version of the stage hung the added flops' scan enables on the
``scan_en`` port's net. The first sign-off of that base layout (run 065)
failed ``electrical`` alone, with 44 pins over the slew limit, the worst
at the added flops' enables (1.112 ns against 0.32 ns). Each added flop
now takes the enable branch of the flop before it on its chain.

A join that moves a chain boundary links the last flop of one chain to
the first of the next, which may sit on another leaf. On the reduced
outline one such hop stood at +1.5 ps of hold on the flow's timer, and
repair could not buffer it, since both flops are untouchable. Such joins
now get a delay cell (10 in the base, 11 in the reduced outline).

The first sign-off of the reduced ECO layout (run 066) then failed
``electrical`` on two added gates fed by the ``scan_mode`` port at
0.417 ns. There the port's only load is a repair buffer, not an input
buffer, and the stage had joined the port's own net. Ports are now read
behind any single buffer. Electrical repair on all joined nets had also
buffered a routed pool net on its placement estimate and cost 42 ps of
setup, so repair now keeps to the nets that the ECO made.

5. Sign-off
===========

Runs 065 and 066 were stopped once their failures were known. By then
``equiv``, ``frozen``, ``crossings``, ``slack``, ``lvs`` and ``bench`` had
passed in both, and in run 065 also ``rtl``, ``coverage``, ``gatesim``,
``power``, ``routing``, ``ir``, ``drc`` and ``mutants``. The checks still
running at the stop, the constraint audits among them, gave no result,
and the ECO targets were not judged. The lines of run 065
that matter are copied below.

::

    PASS  crossings    7 of 7 items passed, 596 s
    PASS  frozen       5 of 5 items passed, 733 s
    PASS  rtl          6 of 6 items passed, 842 s
    FAIL  electrical   7 of 13 items passed, 875 s
            fail slew/func/SS: 44 pins over; worst u_control.reject_count[11][31]$_DFFE_PP_/SE 1.112 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 892 s
    PASS  equiv        6 of 6 items passed, 535 s
    PASS  drc          3 of 3 items passed, 3691 s
    PASS  mutants      2 of 2 items passed, 3749 s

The whole sign-off of the final ECO layouts, runs 067 (``cob_slice_eco``)
and 068 (``cob_slice_reduced_eco``), was started from commit ebf2db9
with 5 jobs each, side by side, and stopped without a verdict at the end
of the session, after about 55 minutes. By then run 067 had passed
``lock``, ``placement``, ``size``, ``structure``, ``design``, ``grid``,
``frozen`` and ``crossings``. Run 068 had also passed ``lvs``, ``rtl``,
``equiv``, ``parasitics``, ``electrical``, ``slack``, ``corners``,
``macros``, ``power``, ``coverage``, ``ir``, ``bench`` and ``routing``,
with the slack below (worst of each report, in ps).

============================== ============ ============
Slack of run 068               Release 1.1  ECO
============================== ============ ============
Setup, functional mode, SS     +41.5        +40.6
Hold, functional mode, FF      +15.2        +14.4
Setup, shift mode, SS          -            +653.9
============================== ============ ============

Both stand within the ECO's targets of at most 5 ps worse than release
1.1. The goals on cells added, removed and rerouted, the DRC, gate
simulation, mutants, the constraint audits and the record check of both
ECO configurations were not judged in runs 067 and 068. The base ECO
layout's setup slack was last read by sign-off on the first layout (run
065, +34.2 ps against +38.7 ps in release 1.1); the final layout's was not.

6. What failed or went unchecked
================================

- Runs 065 and 066 failed ``electrical``, and runs 067 and 068 have no
  verdict. No ECO configuration has reached SIGNOFF PASS yet.
- ``runs/signoff.csv`` holds no figures of the ECO configurations, so
  their record check cannot pass until a whole run with ``--record``.
- The ECO's targets (``cells_added`` at most 467, ``cells_removed`` at
  most 300, ``nets_rerouted`` at most 744) are derived from the stage's
  report, and sign-off has not yet judged them.
- The hand-off views of the ECO layouts (``make eco-views``) were not
  built, and the timing models' arcs of integration notes section 7.5 were
  not measured on them.
- The release run of release 1.2 from a fresh clone was not run.
