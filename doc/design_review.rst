.. ============================================================================
..  design_review.rst  Findings of the plan reviews and their fixes
.. ============================================================================

==============================
Design review of the slice
==============================

1. Scope
========

The plan was reviewed before any design work, from the requirements and the
plan alone, by working concrete cases through it. A second review of the
plan added six cases. Each later change of the architecture was reviewed in
the same way, and has a section of its own below. Each finding gives the
failing case, its severity, the fix, and the bench run or flow run that
covers it. Bench runs are named by their ``+test`` argument, and a block
inside a run by the finding that it covers.

2. First review
===============

The findings of the first review are listed below.

===== ============================================ ======== ========================================== ============================================
ID    Failing case                                 Severity Fix                                        Covered by
===== ============================================ ======== ========================================== ============================================
R1    A registered ``rpt_ready`` sends one word in Serious  ``rpt_ready`` loads the report output      ``fills`` (three words on three consecutive
      two cycles, so a three-fill order fills the           register and advances the queue in the     edges), ``workload`` (cycles per order),
      report queue and throughput falls to about            same cycle. It is the one input not        sign-off port timing of ``rpt_ready``
      three cycles an order                                 registered first
R2    Two new strategies of one set two cycles     Serious  The pending directory row is forwarded to  ``directed`` block R2
      apart. The second writes the row from a               the next lookup of its set, to the compare
      stale read and erases the first key                   and to the row that a second insert writes
R3    The signature state is read before the       Serious  The signature word is forwarded with the   ``directed`` block R3, ``workload`` single-
      previous order of the same signature writes           rows under the same signature match        signature phase
      it, so a level count or sequence number is
      lost
R4    One free list puts the free head and the     Serious  Free entries are a register of one bit an  ``workload`` (cycles per order), ``fills``
      level's last entry in one pool macro, four            entry, and a new entry comes from a macro
      accesses of one macro in two cycles                   other than the last entry's where one is
                                                            free
R5    Pool reads see stale entries. Two sells two  Serious  Pool writes pass a write buffer of each    ``directed`` block R5
      cycles apart fill the same resting quantity           macro that is forwarded to every read of
      twice, and a cancelled order trades                   the entry
R6    Tombstone cancels are never reclaimed. 1,023 Serious  Levels are doubly linked lists, and a      ``fills`` block R6 (1,100 place-and-cancel
      place-and-cancel pairs fill the pool, and a           cancel unlinks and frees its entry at once pairs), ``workload`` (cancels of first,
      later fill walks them one cycle each                                                             middle and last orders)
R7    The 20-bit level aggregate wraps. Two bids   Serious  A remainder that would carry out of its    ``directed`` block R7
      of 600,000 at one price leave 151,424                 level's aggregate is rejected with reason
                                                            7
R8    Reducing the ratios without scaling the      Serious  The quantity is multiplied by g and        ``directed`` block R8
      quantity trades half the size of a 2:2 order          rejected when it no longer fits 20 bits
R9    A core reset alone restores 8 credits while  Serious  The receiver is reset with the core.       ``core_reset`` (credits held through the
      the publisher still holds 8 words                     Credits in reset and initialization are    reset, then returned)
                                                            ignored, the count stops at 8, and one
                                                            more sets a sticky error bit
R10   A port completes a transfer at the edge at   Serious  Ready and valid outputs are gated after    ``core_reset`` and ``ctl_reset`` (no
      which its reset clears the logic behind it            their registers by the synchronized reset  handshake at an edge with the reset
                                                                                                       asserted)
R11   An outline sized from the scan netlist over  Serious  The outline is fixed at freeze from the    Utilization script on the freeze run and on
      the die leaves the reduced outline at 60 to           routed cell and tap area over the core     the reduced outline
      63% after freeze
R12   A grid sized for the average power reads     Serious  Straps and feed pitch over the level grid  Sign-off ``ir`` with sources at the bump
      about 3.3% drop over the level grid                   are sized for its own density              positions of the integration notes
R13   Typical-only macro views are derated by 10%, Minor    Macro paths are budgeted at 240 ps and 55  Sign-off timing at SS and FF, fill-chain and
      which the budgets ignored                             ps, with hold buffers on the register side directory paths read from the report
                                                            of address multiplexers
===== ============================================ ======== ========================================== ============================================

3. Second review
================

The second review added the cases below. Each held for the plan as it then
stood, and each is now settled in the specification.

===== ============================================ ======== ========================================== ============================================
ID    Failing case                                 Severity Fix                                        Covered by
===== ============================================ ======== ========================================== ============================================
C1    A late cancel of a filled order whose handle Serious  The sequencer gives every live order a     ``directed`` block C1
      now belongs to another order with the same            distinct client tag, so a reused handle
      tag removes that order and corrupts two               fails the tag check (reason 10). A cancel
      books                                                 of a free entry is rejected with reason 9
C2    An order follows the old next link of a last Serious  The new link is held as a patch from the   ``directed`` block C2, and its four
      entry before the append has written it, and           row update on and applied to every read of passes of patches that meet entries in
      fills an unrelated entry                              the entry until its rewritten row is in    the write buffers
                                                            the write buffer
C3    Directory clear frees a way whose book still Serious  The clear drains the pipeline and frees    ``directed`` block C3, ``control``
      has orders, and a new strategy inherits them          only the ways whose books have no level
C4    An asynchronously asserted reset changes     Serious  Both reset synchronizers pass assertion as ``core_reset`` and ``ctl_reset``, sign-off
      ``ord_ready`` at the sequencer's capture              well as release, so the port gates change  timing of the gated outputs as ordinary
      edge                                                  just after a clock edge                    paths
C5    Freeing 100 filled orders of one macro needs Serious  Free entries are a register, so a complete ``fills`` block C5
      100 pool writes that a small write buffer             fill writes no pool row
      can't hold
C6    Pool full is reported while the only free    Serious  That macro is the last preference, not     ``directed`` block C6
      entries are in the macro of the level's last          excluded. Pool full only when no macro has
      entry                                                 a free entry
===== ============================================ ======== ========================================== ============================================

4. Review of the clock plan
===========================

The change of specification section 10.1, which clocks the memories
ahead of their registers and repairs hold with delay cells and on the
routed wires, was reviewed in the same way after the release run, from
the requirements, the plan and the run records. No case found makes a
path fail. The findings below stand for release 1.0 as it was signed
off, and those without a fix in place are open items of the next change.
K1 was fixed in release 1.1.
The fix of K5 came after the release and changes no layout.

===== ============================================ ======== ========================================== ============================================
ID    Failing case                                 Severity Fix                                        Covered by
===== ============================================ ======== ========================================== ============================================
K1    The plan budgets 55 ps of memory setup, but  Minor    Fixed in release 1.1. The constraints      Sign-off timing of the release 1.1 runs, with
      the constraints derate only the memories'             derate the memories' checks by 10% early   the memory checks at 55 ps
      delays. Their setup and hold checks are               and late, and synthesis takes that off
      timed at the library's 50 ps                          again to keep the frozen netlist
K2    The table of binding paths had no row for    Minor    Row added to section 10                    ``make worst-paths`` (record 015)
      register to memory input, which loses the
      lead and lies within 0.1 ps of the reduced
      outline's worst setup
K3    The integration notes named no balance       Minor    Section 8.3 names the registers' mean      None
      target. The models' clock tree arcs start at          insertion delay and says where the least
      the memories' early pins, so a chip that              arc lies
      balanced to the middle of the arcs would
      clock the registers 27 ps late at SS
K4    On plain OpenROAD the memories' latency of   Minor    Open. The latency is to move into the      CI and the release run, which use the hooks
      -60 ps stays on the pins, which are then              hooks beside the option, or be removed
      timed as ideal clocks                                 after the tree
K5    The router violations that CI reads are      Minor    ``make route-check`` also runs the         ``route-check`` on the release layouts (no
      written before the repair on the extracted            router's design-rule check on the final    violation), seen failing on a report with
      routes changes cells and wires                        routes and fails on any violation          one violation, sign-off routing check
K6    Section 10.1 gave sign-off's bound on the    Minor    Section 10.1 gives 30 ps as the tree's own Sign-off port skew, 12.8 and 11.1 ps
      port registers as 30 ps, where sign-off               bound under sign-off's 42.6 ps
      allows 5% of the period (42.6 ps)
K7    The double spacing of the trunk's rule is    Minor    Listed as unchecked in record 015. The     None
      not checked, since the sign-off holds such            count of section 10.1 corrected
      nets to the default spacing. Section 10.1
      gave about 3,200 memory-input hold cells
      where record 014 gives 3,295
===== ============================================ ======== ========================================== ============================================

5. Review of release 1.1
========================

The changes of release 1.1 (the memories' check derate, the reduced
outline's tree and hold cells, and the port budgets read again on the
routed wires) were reviewed in the same way, from the requirements, the
specification, run record 016 and the routed databases. The first
finding was made on the layout of run 054 and fixed before the release
run.

====== ============================================ ======== ========================================== ============================================
ID     Failing case                                 Severity Fix                                        Covered by
====== ============================================ ======== ========================================== ============================================
R11-1  Joining base leaves let a leaf take up to    Serious  A leaf takes joined registers only while   ``make clock-report-reduced``, sign-off
       64 registers while the tree sized leaves for          it drives fewer than 32 pins (record 016)  clock check of the release runs
       20. A ``BUFx5`` leaf with 42 registers gave
       83.3 ps of clock slew at SS and 57.6 ps at
       TT, against sign-off's 60 ps
R11-2  Skew over the registers rose to 49.0 ps at   Minor    Follows from R11-1. The tree's own 30 ps   ``make clock-report-reduced``
       SS, over the tree's own 30 ps bound, from             bound no longer holds after the joins, and
       the overloaded leaves and the one-register            sign-off bounds only the port registers
       leaves that the joins leave
R11-3  The routing stage read the constraints       Minor    The extraction before the second read now  Sign-off hold of the release runs
       again on the routed repair's working                  uses ``-for_timing``
       parasitics, not on a full extraction
R11-4  Integration notes section 8 still gave       Minor    Section 8 rewritten for release 1.1        None
       release 1.0's hold figures and said the
       memories' checks were not derated
R11-5  Record 016 gave 7,449 and 7,249 hold cells   Minor    Both counts explained in record 016; the   None
       for one layout, and the hold-cell target              targets stand in specification section
       stood in no document                                  10.1
====== ============================================ ======== ========================================== ============================================

6. Review of release 1.2
========================

The plan of release 1.2, which added the cancel-only mode of
specification section 4.5 as an ECO on the routed layouts of release 1.1,
was reviewed in the same way, from the requirements, the plan and the built
design of release 1.1 (specification, interface, RTL, flow scripts and
sign-off configurations). Each finding below was settled in that plan, and
the table gives the runs that covered it in release 1.2. Bench cases are
named by their function in the case generator, with the run that holds
them. ``cob_slice_eco`` and ``cob_slice_reduced_eco`` were the sign-off
configurations of the two ECO layouts, and exist only at commit 0000116.

At the head the mode is part of the mainline, and its bench cases run in
``make bench`` from ``model/gen_cases.py``. E3, E4 and E5 concern the ECO
stage and its configurations alone, which the head does not have.

====== ============================================ ======== ========================================== ============================================
ID     Failing case                                 Severity Fix                                        Covered by
====== ============================================ ======== ========================================== ============================================
E1     With the mode acting only while intake was   Serious  Reason 11 depends on ``CANCEL_ONLY``       Bench case ``block_intake_stopped`` of the
       enabled, a host sets the mode and then                alone, and ``ENABLE`` plays no part in it  ``cancel_only`` run (crossing orders in
       clears ``ENABLE``. Up to five new orders                                                         flight when ``ENABLE`` is cleared, each
       already in the skid buffer and the                                                               rejected with reason 11)
       canonicalizer reach the reject priority with
       intake off, get no reason 11 and trade
E2     The control port carries only data bits 0    Serious  The mode is bit 0 of a new register        Bench case ``block_mode_rows`` of the
       and 2 across the crossing, so a mode bit at           ``MODE`` at 0x018, written through the     ``cancel_only`` run and the ``control`` run
       ``ENABLE`` bit 1 could never be written, and          existing bit 0 path                        (``MODE`` written and read back). Sign-off
       adding it would add a crossing                                                                   ``crossings`` of ``cob_slice_eco`` and
                                                                                                        ``cob_slice_reduced_eco``
E3     The shared settings of the release 1.1       Serious  Each ECO configuration includes its        Sign-off runs of ``cob_slice_eco`` and
       sign-off configurations name the frozen               outline's locked limits and settings of    ``cob_slice_reduced_eco``, whose ``rtl``,
       design and bench, and an included value               its own that name the patched copy         ``equiv`` and ``bench`` logs must name the
       cannot be set again. An ECO configuration                                                        patched copy
       that included them would hold the ECO layout
       to the release 1.1 RTL and run the release
       1.1 bench
E4     The 33 new core flops sit together in the    Serious  The new flops are spread over chains 0 to  The project's chain check and the scan shift
       control block, in one scan band, so                   14, 2 or 3 to a chain, by moving flops at  simulation on the layouts of
       stitching by nearest chain puts all of them           band boundaries one chain over and         ``cob_slice_eco`` and
       on one chain, and the chain check, which              stitching again only scan-input nets       ``cob_slice_reduced_eco``
       holds the core chains within 2 flops, fails
E5     A leaf near the canonicalizer is usually a   Minor    New flops join ungated leaves of ``clk``   Sign-off ``equiv`` of ``cob_slice_eco`` and
       gated leaf of the skid buffer or the report           that stay under 32 pins. The insertion     ``cob_slice_reduced_eco``, and the clock
       queue. A new flop on it is clocked only when          delay of every touched leaf is measured    report of each outline before and after the
       that gate opens, which equivalence rejects            before and after the ECO                   ECO
       against the patched RTL. Added sinks also
       make their leaf later, so insertion delay
       does change
E6     Host software of release 1.1 resumes intake  Minor    Settled by E2, since the mode has its own  Bench case ``block_intake_stopped`` of the
       by writing ``ENABLE`` with 1. With the mode           register                                   ``cancel_only`` run (``ENABLE`` written with
       in ``ENABLE``, that write clears it during a                                                     1 while the mode is set, then a new order
       halt, and new orders trade                                                                       rejected with reason 11) and the ``control``
                                                                                                        run
====== ============================================ ======== ========================================== ============================================

7. Review of release 1.3 (revision B)
=====================================

The plan of revision B, to be release 1.3, implements the mainline RTL
from synthesis in both outlines, with a planned clock structure of ``clk``
and spare cells for metal-only changes. It was reviewed in the same way,
from the requirements, the plan, the specification's floorplan and
clocking sections, the integration notes on the tree and the hold cells,
the run records of the reduced outline's tree and of release 1.2, and the
flow's tree, scan and outline scripts. The review covered ordinary
operation, the reduced outline, scan and the budgets. Each finding below
is settled in the plan. The runs that cover them are runs of revision B's
layouts, recorded in run record 020.

====== ============================================ ======== ========================================== ============================================
ID     Failing case                                 Severity Fix                                        Covered by
====== ============================================ ======== ========================================== ============================================
B1     The level engine's largest clock gate holds  Serious  A gate whose registers lie in more than    ``make clock-report`` and
       about 4,090 registers over the full height            one tap region is cloned, one copy for     ``make clock-report-reduced`` on both routed
       of the core. Fed from its nearest tap, it             each region. Each copy stands at its       databases (levels of every register, gated
       carries 270 to 300 um of wire and about 205           region's tap level, in place of the first  or free, mean insertion and skew at SS).
       leaves under that tap, where the tap's free           buffer of a free branch. Early subtrees    Sign-off ``equiv`` on both layouts with the
       registers have 72 um and about 45 leaves.             are then padded with buffers to the        gate copies. Sign-off clock-gating checks of
       Its registers are clocked 100 to 150 ps               latency that the specification derives.    the copies' enables
       after the free ones, and the tree builder             The target of at most 340 ps of mean
       balances no latency between separate nets.            insertion includes the copies
       The result is over 100 ps of skew, three or
       more extra levels, or a mean over 400 ps
       once the early branches are padded
B2     About 14,470 registers in leaves of at most  Serious  The tree builder keeps its own leaf size.  Buffer count of the clock report and
       20 need at least 724 leaf buffers, and the            The buffers of ``clk`` are held to at most hold-cell count of ``make hold-report`` on
       tree builder used 1,010 to 1,025 buffers              1,000 in each outline, with the gate       both routed databases
       under that cap (runs 046 and 056). With the           copies counted apart
       same cap, run 047 left 7,409 hold cells in
       the base, against 4,661 with the builder's
       own leaf size, so the targets on buffers and
       on hold cells could not both be met
B3     A memory clocked one level above the leaves  Serious  Each memory's lead is built against the    Clock report, each memory's lead against its
       leads its registers by the leaf stage alone,          branch of its own capture registers. The   capture registers at SS and FF. Memory-input
       25 to 51 ps at SS and 15 to 30 ps at FF,              specification derives the lead at SS and   hold cells of ``make hold-report`` against
       short of the 55 ps derated hold check and of          FF and states the lead at FF on which the  release 1.2's. Sign-off setup on the
       the planned 60 ps. The rows of the level              memory-input hold cells are planned. The   register-to-memory paths
       macros are captured behind the engine's               target is 30 to 90 ps at SS, and at FF at
       gate, so the level above the leaves of the            least that planned lead
       macro's own tap is not on its capture path.
       The lead could then reach about 100 ps, more
       than the whole setup margin of the
       register-to-memory paths
B4     The reduced configuration keeps the base's   Serious  The base keeps the east strip free of      ``make check-outline`` and the ``[frozen]``
       netlist, so the reduced outline cannot                standard cells by a placement blockage.    table of ``cob_slice_reduced``. Clock
       stitch its chains again, while the                    The reduced outline keeps every cell, the  report, the two outlines' means within 10 ps
       incremental placement moves its registers.            whole tree and the hold cells of the base, of each other at SS and FF.
       Each of the three ways of record 016 missed.          and moves only the east pins with their    ``make hold-report`` on both outlines
       Joining base leaves gave 40.2 ps of skew,             nets
       new leaves gave 10,466 hold cells, and the
       base's tree over the moved registers gave
       115 to 169 ps of skew. An H-tree common to
       both outlines changes none of this below the
       taps
B5     A spare flop kept from repair stops the tree Serious  Only the spare gates and their tie cells   ``make check-spares`` on both routed
       builder, and the scan stitching and outline           are kept from repair. Spare flops stay     databases, which must be seen to fail once
       scripts, which connect the scan and clock             free, with placement fixed, data input     on a damaged copy. The chain check of
       pins of flops again, stop in the same way. A          tied, scan enable on ``scan_en``, scan     ``make check-floorplan``, and
       spare flop in a chain has a loaded output             input and output in a chain, and clock     ``make scan-shift`` through every chain.
       and its scan enable on ``scan_en``, so a              from the nearest ungated leaf of ``clk``.  Sign-off ``structure`` and ``equiv``
       check for tied inputs and open outputs fails          The project's spare check tests these
       on it. A spare flop on a gated leaf or a              connections
       ``ctl_clk`` leaf, later used for ungated
       core logic, fails equivalence or adds an
       unsynchronized crossing
====== ============================================ ======== ========================================== ============================================

The fix of B1 was changed in the implementation. The equivalence checker
proved no layout in which the gates were copied, neither with the copies
of this structure (no answer after 1,131 s) nor with the tree builder's
own copies, so no layout with copies could pass the continuous
integration's equivalence proof. Each gate whose registers span regions
stands once instead, at the lowest node of the H-tree that covers them,
and drives a gated copy of the H-tree below that node to a branch buffer at
each tap that has some of its registers (specification, section 10.1).
Gated and free registers keep the same number of levels, and the layouts
with this structure are proved equivalent. The gated and free paths of
one register pair share less of the tree than with copied gates, so more
of their clock paths carry the derate (run record 020).

The fix of B2 was changed as well. With the builder's own leaf size, about
14 registers a leaf, its subtrees took 1,033 buffers. Its leaves now hold
up to 40 registers within 50 um, which took them to 855. The hold cells did
not rise as B2 feared, because hold is now repaired once, on the extracted
routes, and only at the ends that miss the margin. Repaired at the tree
stage on placement's estimate, the first layouts of the structure took
13,332 hold cells, and repaired on the routes with the ends that met the
margin padded as well, 8,478 to 11,324 (run record 020).

Three minor points were noted and not worked through: the tree builder's
subtrees may still change with the thread count, the specification's rule
that the reduced outline holds at most 10% more hold cells than the base
stays, and a spare grid of 50 um gave fewer spares than the plan stated,
so the grid is now about 35 um.

8. Review of the pool's row copies and the cancel key
=====================================================

The mend of two faults found at the ports changes the pool and the cancel
check. The pool keeps copies of the rows that orders last wrote, and a
link patch reads such a copy instead of its macro; the write buffers hold
five rows. A pool entry stores its client tag XOR a key of its level, and
a cancel of a one-order level must name that order's handle. The change
was reviewed from the requirements, specification sections 4.3, 4.4, 7
and 8, and the RTL, with the testbench and a copy of the RTL that checks
every copy against its macro row in each cycle. The copies matched their
rows in every run, and no refill, patch or order read was lost or doubled.

====== ============================================ ======== ========================================== ============================================
ID     Failing case                                 Severity Fix                                        Covered by
====== ============================================ ======== ========================================== ============================================
P1     A filled order's handle is taken by an order Serious  None in the RTL, since no 24-bit value can Run ``fault_late_cancel`` of ``make open-
       of another level whose tag equals the                 hold both a free tag and the level. It     faults``, which fails on the RTL and is
       cancel's tag XOR the two levels' keys, and            stands as an open fault (integration notes listed in ``signoff/pending``. The directed
       the cancel's level holds two orders. The              section 4.3), and the model rejects the    run's late cancels, which the key and the
       late cancel is acknowledged, the level's              cancel with reason 10                      one-order rule reject
       aggregate wraps and the entry is freed while
       the other level names it
P2     The specification gave the key without its   Minor    Section 4.3 gives the key with its         Model test of tags 1 and 4 at prices 90
       rotations and had no one-order rule, so               rotations and the three conditions of a    and 95, rejected with reason 10
       tags 1 and 4 at prices 90 and 95 of one               cancel
       book matched by the plan and not by the RTL
P3     The same tag given again at the same level:  Minor    Section 4.3 states that such a cancel      Review's case, model and RTL agree
       the late cancel is the new order's cancel             removes the new order
       bit for bit, and is acknowledged, where the
       plan said every late cancel is rejected
P4     Appends to seven or eight levels, every free Minor    Twelve copies. Appends to ten or more      ``pool_rate`` windows 1 to 4 and 6 to 9, and
       entry in one macro, ran at 2.08 to 2.21               levels in turn can still miss the copies   run ``fault_rate_appends`` of ``make open-
       cycles per order, since about two of the              and stand as an open fault (integration    faults`` for 12 and 16 levels
       eight copies are rows on their way out                notes section 4.3)
P5     The plan tied the remaining stalls to the    Minor    None in the RTL. Middle cancels on levels  Run ``fault_rate_cancels`` of ``make open-
       free entries lying in one macro. A level              whose entries lie in one macro stand as an faults``
       placed in one macro keeps its entries there           open fault (integration notes section 4.3)
       after other macros free up, and middle
       cancels on it still ran at 3.2 cycles per
       order
P6     A row that drains in the cycle in which a    Minor    A capture is dropped when its entry was    Checking copy of the RTL: no copy of a
       cancel frees its entry was still copied, and          freed in the drain's cycle                 free entry in the directed, fills,
       the copy stayed until the entry was written                                                      pool_rate, workload, random1 and
       again (124,812 copy-cycles in the directed                                                       cancel_only runs
       run). It was never read, but took a copy
====== ============================================ ======== ========================================== ============================================
