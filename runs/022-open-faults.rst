.. ============================================================================
..  022-open-faults.rst  Late cancel, one-macro rates and utilization
.. ============================================================================

==================================================================
Run 022: the late cancel, the one-macro rates and the utilization
==================================================================

1. Faults
=========

Three misses of the last round were taken up again. A late cancel is still
acknowledged when the handle's new order rests at another level and its
tag equals the cancel's tag XOR the keys of the two levels. The engine
still falls below one order every two cycles when a level's pool entries
lie in the one macro that holds free entries. The reduced outline's
utilization is 59.5% against 58%.

Three runs of the generator now show the first two faults, and fail on the
RTL at 16 and 8 levels. The model follows the specification's rule
exactly: a live handle that does not rest at the cancel's level is
rejected with reason 10, whatever its tag. ``make open-faults`` runs them,
and the figures below are its own, from the head's RTL.

================== ============================================== ==========================
Run                Seen                                           Required
================== ============================================== ==========================
fault_late_cancel  ACK_CANCEL, signature 140, price -2047,        REJECT 10, the new order
                   quantity 7, handle 0, in all three cases;      and both levels unchanged
                   the new order's handle is then free (a later
                   cancel gets reason 9) and the cancel's level
                   reads an aggregate of 1,048,574 in place of 5
fault_rate_appends 23 of 24 windows at 2.204 to 2.853 cycles per  At most 2.0
                   order (one at 1.990), 12 and 16 levels of one
                   book in one macro
fault_rate_cancels Middle cancels back to back 4.101 to 4.329,    At most 2.0
                   with an append each 3.241 to 3.306, second
                   orders with an append 2.000 to 2.003
================== ============================================== ==========================

2. Why the RTL keeps both faults
================================

Both causes lie in the pool that the requirements list: four single-port
``fakeram_256x64`` macros, which have no write mask, for 1,024 entries.

The cancel rule needs each entry to tell which level it rests in. The
64-bit entry holds quantity (20 bits), stored tag (24), previous handle
(10) and next handle (10), and no bit is left. A client tag is free in all
24 bits, so no 24-bit value can hold the tag and any part of the level:
for every two levels there is a pair of tags with the same stored value,
whatever the key. The level's own row (price 24, aggregate 20, first and
last handle 10 each) is full too. An exact test needs the level's
signature, side and price (33 bits) beside each entry, 33,792 bits, which
as registers would be more than twice the 15,909 registers of the whole
block. The list itself gives no quicker proof: an entry in the middle of a
level is known to belong to it only by a walk from an end.

The rate needs more accesses of one macro than it gives, one a cycle and
so two in the time of one order. A middle cancel must read its entry (its
tag and links) and rewrite both neighbours, three accesses even when both
neighbours' rows are held in registers. A middle cancel with an append to
its level takes five: the entry, both neighbours, the new entry and the
old last entry. An append takes two only while the old last entry's row is
held in a copy, so the copies would have to hold the last entry of every
level that takes appends in turn, up to all 256 rows of the macro (16,384
bits). Deeper buffers and more copies only move the point at which the
engine is held, as the last round's eight and twelve copies did. The
allocation cannot avoid the case, since once every free entry lies in one
macro every new entry goes there.

A second port alone would not do, since a middle cancel without copies
reads three rows and writes two, five accesses. Macros with a read port,
a write port and a write mask would rewrite a link without reading its
row: a middle cancel then takes one read and two writes, an append two
writes, and a middle cancel with an append one read and four writes in
two orders' time, each within a read and a write a cycle. A wider entry
would hold the level. Both change the memories of the
requirements, so neither was made. The specification now states the rules
without exception, the integration notes (section 4.3) list the three
cases as open faults, and ``signoff/pending`` lists them with the figures
above.

3. Utilization
==============

The reduced outline is fixed, so only the base's cell area can move. At
run 105 the routed base holds 43,743 um2 of cells, taps and memories, of
which 29,095 are memories. Meeting 58% of the reduced core (73,496 um2)
needs 42,628, so 1,115 um2 less, 7.6% of the standard cells. The table
breaks the 14,648 um2 of standard cells of run 105 down by kind, as
read from its routed DEF.

====================================== ======== ==========
Kind                                   Cells    Area (um2)
====================================== ======== ==========
Logic                                  50,882   6,293
Scan flip-flops                        16,001   5,875
Buffers and inverters of repairs       22,983   1,431
Clock buffers                          1,433    368
Cells of the hold repair               4,245    283
Tap cells                              11,398   332
Spare cells                            736      59
Clock gates                            23       7
====================================== ======== ==========

Three ways were tried on the synthesis and the repairs, each built in a
working tree of commit d8aae73 with only the change named, run 111 at 4
threads, run 112 at 8 and run 113 at 6.

===== ================================================================
Run   Result
===== ================================================================
111   Synthesis at high effort: 75,204 cells and 39,695 um2 against
      79,484 and 39,934, and 242 um2 less after placement, but the
      placed slack fell from +49.0 to +25.7 ps and the tree stage read
      -71.5 ps against +14.3, with 78 um2 less after its repair.
      Stopped there. At 4 threads its tree is not the builder's result
      of run 105
112   Registers left free to synthesis, which then joins the equal and
      constant ones (646 registers, 360 of them copies of the level
      prices in ``ls_price``): 39,423 um2 synthesized, and the routed
      base at 43,194 um2, 58.8% of the reduced core. Setup +38.0 ps,
      hold +16.0, no router violation. Sign-off's ``rtl`` check failed
      on two registers of the RTL without a partner
      (``u_level_engine.lw_kind[2]``, ``u_level_engine.tob_hold[8]``),
      while ``equiv`` passed. The project's equivalence check gave no
      answer (exit 2, its search budget spent at 1,202 s), where it
      proves the kept registers in about 3 minutes
113   As run 112, with the repairs at their normal effort: 43,234 um2,
      58.8%, setup +37.7 ps. The repairs' effort moves no area here
===== ================================================================

None meets 58%. The best, run 112, still misses by 566 um2, fails the
``rtl`` check and leaves the equivalence check without an answer, which
CI counts as a failure, so the committed synthesis keeps every register. The twelve row
copies and the fifth buffer rows added 1,383 registers and about 1,400
um2 with their tree and repair, and no setting of synthesis or layout
takes that much back. The miss stays listed with run 105's figure.

4. Not done
===========

Run 114 rehearsed the continuous integration at commit 7d7989d: ``.ci/run``
on a fresh clone with an empty HOME and a bare PATH passed 27 of 27
checks, ``open-faults`` among them, in 19 min 18 s, and the base's final
DEF is byte for byte run 105's (sha256 feda3c4a...).

No new layout was made: the RTL, synthesis and flow scripts are those of
runs 105 to 110, whose sign-off (runs 106 and 107) stands, and the pictures
are those of record 021. The open-fault runs ran in the four-state
simulator only, not under Verilator, and not on netlists.
