.. ============================================================================
..  integration.rst  Integration notes for the chip team
.. ============================================================================

==================================
Canary-COB slice integration notes
==================================

1. Design
=========

The block ``cob_slice`` matches the complex orders of one range of
underlyings, and the chip carries 16 of them. It is delivered as one flat
hard block in ASAP7, clocked at 1.175 GHz on ``clk``. The sequencer sends
it orders and cancels on the order link and takes fills and
acknowledgements back on the report link. The top-of-book publisher takes
changes of each book's best level on the top-of-book link. A host reaches
the registers through a slow control port on its own clock, and the
chip's test controller reaches the scan chains through the scan ports.
The base outline is 232.956 um wide and 348.570 um high, and the reduced
outline of the outline change is 214.326 um wide at the same height.

The word layouts, the register map and the reset behaviour seen at the
ports are given in the specification (sections 3, 5 and 6). These notes
give what the chip needs to place, connect, reset and test the block.

The latest release handed over is release 1.2, and the measured figures
in these notes are of released layouts. The head of the repository is
revision B, to be release 1.3. It carries the cancel-only mode of release
1.2 in its mainline RTL, and synthesizes, places and routes that RTL in
both outlines, with the mends of section 4.2. Its layouts are new. Both
outlines passed every sign-off check but the goals on power, ending in
SIGNOFF OPEN (runs 106 and 107 of run record 021), and none has been
handed over.

2. Ports
========

2.1 West edge
-------------

The three wide links stand on the west edge in the sequencer's port
order. The table below lists them from north to south. Within each link
the valid comes first, then the ready or the credit, then the data bits
from bit 0 upward. This order was recorded at RTL freeze, with each pin's
layer and position, in ``flow/cob_slice.pin_order``, and never changes
after it.

=========== ================ ===== ===== =============================================
Positions   Port             Dir   Width Function
=========== ================ ===== ===== =============================================
1           ``ord_valid``    in    1     Order word valid
2           ``ord_ready``    out   1     Order word accepted when high
3 to 258    ``ord_data``     in    256   Order or cancel word, bit 0 at position 3
259         ``rpt_valid``    out   1     Report word valid
260         ``rpt_ready``    in    1     Receiver takes the report word
261 to 388  ``rpt_data``     out   128   Report word, bit 0 at position 261
389         ``tob_valid``    out   1     Top-of-book word valid
390         ``tob_credit``   in    1     One credit returned for each cycle high
391 to 454  ``tob_data``     out   64    Top-of-book word, bit 0 at position 391
=========== ================ ===== ===== =============================================

All three links run on ``clk``. Every output is driven from a register
that stands near its pin, through at most the reset gate of section 3.
``ord_valid``, ``ord_data`` and ``tob_credit`` enter a register before any
logic. The external delays that the constraints assume are those of the
specification (section 10).

``rpt_ready`` is the exception. It is used in the cycle in which it
arrives, as the load enable of the report output register and the advance
of the report queue, so the slice sends one report word on every edge at
which ``rpt_ready`` is high and a word waits. Its input delay in the
specification is therefore the whole budget of a path inside the slice,
and the receiver must hold to it.

The top-of-book link has no ready. The slice holds 8 credits after a core
reset and sends a word only while it holds one. The publisher returns one
credit for each word by holding ``tob_credit`` high for one cycle, and
must be able to hold 8 words.

2.2 South edge
--------------

The clocks, the core reset and the control port stand on the south edge,
where the clock tree enters. They are listed below. Their order along the
edge is set by the floorplan scripts.

================ ===== ===== =========== =======================================
Port             Dir   Width Clock       Function
================ ===== ===== =========== =======================================
``clk``          in    1                 Core clock, 1.175 GHz (0.851 ns)
``rst_n``        in    1                 Core reset, low, asynchronous
``ctl_clk``      in    1                 Control clock, 100 MHz
``ctl_rst_n``    in    1                 Control reset, low, asynchronous
``ctl_req``      in    1     ``ctl_clk`` Request of the four-phase handshake
``ctl_we``       in    1     ``ctl_clk`` Write when high, read when low
``ctl_addr``     in    12    ``ctl_clk`` Byte address, bits 1 and 0 ignored
``ctl_wdata``    in    32    ``ctl_clk`` Write data
``ctl_ack``      out   1     ``ctl_clk`` Acknowledge of the handshake
``ctl_rdata``    out   32    ``ctl_clk`` Read data, steady while ``ctl_ack``
================ ===== ===== =========== =======================================

2.3 East edge
-------------

The scan ports stand on the east edge. They are listed below.

================ ===== ===== ============================================
Port             Dir   Width Function
================ ===== ===== ============================================
``scan_en``      in    1     Scan shift enable
``scan_mode``    in    1     Scan mode, bypasses the reset synchronizers
``scan_in``      in    16    Scan chain inputs
``scan_out``     out   16    Scan chain outputs
================ ===== ===== ============================================

When the east strip is ceded at the outline change, the east pins move
with the edge. The west and south pins keep their coordinates.

3. Resets
=========

3.1 Synchronization
-------------------

Each reset input is asserted low, may change at any time, and passes a
two-stage synchronizer in its own clock domain for its assertion as well
as its release. The logic behind it therefore enters and leaves reset
just after the second edge of its clock that sees the change. A reset
must be held low for at least two rising edges of its clock, with the
clock running.

``ord_ready``, ``rpt_valid`` and ``tob_valid`` are gated after their
registers by the synchronized core reset, and ``ctl_ack`` by the
synchronized control reset. None of them is high at an edge at which the
reset of its domain is asserted inside the slice. A transfer at one of
the two edges between the fall of ``rst_n`` and that assertion completes
as usual. An order word accepted there is then dropped with the other
words in flight.

3.2 Core reset
--------------

A core reset empties every book, frees every directory way and pool
entry, empties the report and top-of-book queues and returns the
registers and the credit count to their reset values. Order words in
flight are dropped without reports, so the sequencer must not wait for
them, and the order sequence number restarts at zero. After the release,
an initialization sweep of 256 cycles writes every memory row.
``ord_ready`` stays low and ``STATUS`` bit 0 stays high until it ends.

The top-of-book receiver must be reset with the slice's core. The words
that it holds, and the credits that it would return for them, belong to
books that the reset empties, while the slice starts again with 8
credits. A receiver that kept them would return credits that the slice
never spent. The slice ignores credits returned during the reset and the
sweep, never counts above 8, and sets ``STATUS`` bit 2 for a credit that
would take it past 8. These guards keep the count right, but they cannot
make the receiver's stale words valid again.

3.3 Control reset
-----------------

A control reset alone resets the handshake in the control domain and
nothing else. The registers, the books and the links are unaffected.
``ctl_ack`` is low from the first ``ctl_clk`` edge of the synchronized
reset. A request in flight may or may not have been performed, never
twice, and its acknowledge is not delivered. The host must be reset with
the control port, and it repeats the request after the release. A
request raised in the first cycle after the release is served normally.

4. Control port crossing
========================

The control port runs on ``ctl_clk`` and all registers live in the core
domain, so every access crosses twice. The host sets ``ctl_we``,
``ctl_addr`` and ``ctl_wdata``, raises ``ctl_req`` and holds all four
steady until ``ctl_ack`` rises. It then lowers ``ctl_req``, and the slice
lowers ``ctl_ack``. ``ctl_ack`` rises within 12 ``ctl_clk`` cycles of
``ctl_req`` and falls within 12 cycles of its fall, outside a reset.

The signals that cross between the two domains are listed below.

================================ ================ ================ ==================================
Signal                           From             To               Crossing
================================ ================ ================ ==================================
Request                          ``ctl_clk`` flop ``clk``          Two-stage synchronizer
Acknowledge                      ``clk`` flop     ``ctl_clk``      Two-stage synchronizer
Copies of ``ctl_we``,            ``ctl_clk``      ``clk`` flops    Registered on ``ctl_clk`` in every
``ctl_addr`` bits 11:2 and       flops                             cycle without a request and frozen
``ctl_wdata`` bits 2 and 0                                         while it stands. Taken once the
                                                                   synchronized request is high, no
                                                                   synchronizer
Read data                        ``clk`` flops    ``ctl_rdata``    Taken once the synchronized
                                                                   acknowledge is high, no
                                                                   synchronizer
================================ ================ ================ ==================================

The qualified paths without a synchronizer are bounded by one core
period in the constraints, well inside the time that the synchronizer
which qualifies them takes.

The request is raised from a register of ``ctl_req`` in the control
domain. The core performs the access once, and sets its read data (zero
after a write) at the same edge at which it raises its acknowledge, so
the read data has been steady for at least one control cycle when the
acknowledge arrives through its synchronizer. The control domain captures
the read data into ``ctl_rdata``, raises ``ctl_ack`` and withdraws the
request to the core in the same cycle, while ``ctl_ack`` stays high until
``ctl_req`` falls. The core therefore learns that the acknowledge was
delivered, and a core reset cannot make it perform a delivered access
again. A new request is raised only after the previous acknowledge has
fallen in the control domain.

The core serves no request during the first 32 cycles of the sweep that
follows a core reset. An acknowledge that the reset cut short can still
reach the control domain up to about two control cycles later, and the
pause lets the withdrawal of its request come back before the core could
repeat the access or change the read data being captured. A request still
pending then is performed once, and a write that was not acknowledged
before the reset is repeated into the reset registers. The registers are
readable during the rest of the sweep, with ``STATUS`` bit 0 high.

4.1 Register changes of release 1.2
-----------------------------------

Release 1.2 adds the cancel-only mode (specification, section 4.5) and
changes the register map as listed below. Every other register keeps its
address, reset value and function.

========= ============== ====== ======== =======================================
Address   Name           Access Reset    Change
========= ============== ====== ======== =======================================
0x000     ID             RO     434F4202 Was 434F4201
0x018     MODE           RW     0        New. Bit 0 ``CANCEL_ONLY``, other bits
                                         read 0
0x06C     REJECTS_11     RO     0        New. Rejects of reason 11 transferred
========= ============== ====== ======== =======================================

Host software halts new orders on a slice by writing ``MODE`` with 1, and
resumes them by writing it with 0. Cancels go on through the halt, and
each new order is answered by a reject of reason 11. ``ENABLE`` keeps its
release 1.1 meaning, so a driver of release 1.1 that writes ``ENABLE``
with 1 leaves the mode as it stands. Software must read ``ID`` to tell a
slice that has the mode from one that has not, since a write to ``MODE``
on release 1.1 is ignored and reads back 0.

A core reset clears ``MODE``, and a control reset alone keeps it.
Software that keeps a halt across a core reset must write ``MODE`` again.
``ord_ready`` stays low while ``STATUS`` bit 0 is high, so a write that is
acknowledged by then holds the halt from the first order on, and new
orders accepted before a later write are not refused. Every order word
accepted after ``ctl_ack`` rises for the write sees the new value
(specification, section 4.5).

4.2 Changes at the ports in revision B
--------------------------------------

Revision B keeps the register map of release 1.2. Two changes are seen at
the order and report links.

- A late cancel of a filled or cancelled order whose handle a new order
  has taken is rejected with reason 10, also when the new order carries
  the same client tag. Release 1.2 acknowledged such a cancel when the
  tags matched and removed the new order from its level. The one case
  that the slice still acknowledges is an open fault (section 4.3).
- When the free pool entries lie in one macro, the rate of one order word
  every two cycles also holds in the two cases that release 1.2 failed,
  appends to six levels in turn and partial fills amid middle cancels.
  Release 1.2 fell to 2.9 cycles per order in the first case and 2.1 in
  the second. Appends to ten or more levels in turn and middle cancels on
  levels whose entries lie in that macro still fall below the rate, as
  open faults (section 4.3).

4.3 Open faults
---------------

The slice misses the specification in the three cases below. Each is
shown by a run of the testbench that fails on the RTL at 16 and 8 levels,
``make open-faults`` runs them, and ``signoff/pending`` lists them with
their figures. No rule of the sequencer avoids the first in every case.
The new order's tag need not repeat any earlier tag, and a late cancel
can be sent before the fill of its order and the new order's handle are
reported.

=================== ================================================ ==========================
Run                 Case and what is seen                            Specification
=================== ================================================ ==========================
fault_late_cancel   A filled order's handle is taken by a new order  Reason 10, and both levels
                    at another level, while the cancel's level       unchanged (section 4.3)
                    holds two or more orders, and the new order's
                    tag equals the late cancel's tag XOR the keys
                    of the two levels. The cancel is acknowledged
                    with the new order's quantity, the new order's
                    entry is freed while its level still names it,
                    and the cancel's level is lowered by that
                    quantity (aggregate 1,048,574 in place of 5)
fault_rate_appends  Appends of one unit to ten or more levels of     At most 2.0 cycles per
                    one book in turn, whose entries lie in the one   order (section 8)
                    macro with free entries. The run's appends to
                    12 or 16 levels take 2.20 to 2.85 cycles per
                    order in 23 of its 24 windows
fault_rate_cancels  Cancels of middle orders of two levels whose     At most 2.0 cycles per
                    entries lie in one macro: 4.10 to 4.33 cycles    order (section 8)
                    per order back to back, 3.24 to 3.31 with an
                    append after each
=================== ================================================ ==========================

The causes lie in the pool that the requirements fix, four single-port
256x64 macros without a write mask. The first needs the entry to name its
level. The 64-bit entry holds quantity (20 bits), stored tag (24) and both
links (20), so no bit is left, and no 24-bit value can hold both a free
client tag and the level. An exact check needs the level's signature, side
and price (33 bits) beside each of the 1,024 entries, or a level number
in both the entry and the level's row, whose 64 bits are full as well.
The other two need more accesses of one macro than the two that it gives
in the time of one order. A middle cancel reads its entry and rewrites
both neighbours, three accesses even when both neighbours' rows are held
in registers, and a middle cancel with an append takes five against four.
Appends stay within two accesses only while the old last entry's row is
held in a copy, which needs a copy for each level that takes appends in
turn. Pool memories with a write port beside the read port and a write
mask, so that a link is rewritten without a read of its row, would serve
the rate, and a wider entry the cancel, but each changes the memories
that the requirements list.

5. Power
========

The slice has one supply pair, and signals route on M1 to M7. Its grid
ends in a mesh on M8 and M9, which the chip feeds from its bumps. The
grid and its feed pitch are sized in the specification (section 9.4),
closer over the level macros than over the rest of the block. The static
drop limit of the specification is the slice's own share, so the chip's
grid above it must keep its own drop within the chip's remaining
budget.

5.1 Power feed
--------------

The M8 and M9 mesh is fed at the chip's bumps over the block. The
positions are written by the floorplan scripts into
``flow/cob_slice.bumps.toml``, which the sign-off of the power grid reads.
Each bump is a 16 um pad over two M9 straps of its rail, and both straps
are feed points. The pattern in the base outline is listed below, in
micrometres from the die's lower left corner.

====== ======= ==== ================================ =====================
Rail   Columns Rows Column centres (x)               Row centres (y)
====== ======= ==== ================================ =====================
VDD    7       9    11.5 to 221.5, 35 apart          34.3 to 314.3, 35
                                                     apart
VSS    6       9    29.0 to 204.0, 35 apart          as VDD
====== ======= ==== ================================ =====================

The pitch of 35 um on each rail serves the level grid's density of about
2 W/mm2. The whole sign-off of release 1.1 (runs 061 and 062) read a
static drop of 2.20% of the supply in the base and 2.19% in the reduced
outline, against the slice's share of 3%. The VDD
column at 221.5 um lies in the east strip that the reduced outline gives
up. The reduced outline is fed by the other six VDD and six VSS columns at
the same positions, listed in ``flow/cob_slice_reduced.bumps.toml``.

6. Scan
=======

The slice has full scan on 16 chains and two modes, set at the scan pins
as listed below.

======== =========== ============= ==========================================
Mode     ``scan_en`` ``scan_mode`` Clocks
======== =========== ============= ==========================================
func     0           0             ``clk`` at 0.851 ns, ``ctl_clk`` at 10 ns
shift    1           1             Both at 10 ns
======== =========== ============= ==========================================

``scan_en`` drives the test enable of every clock gate, so every register
shifts while it is high. ``scan_mode`` bypasses both reset synchronizers,
so that ``rst_n`` and ``ctl_rst_n`` reach their domains directly under
the tester's control. The chains never mix clock domains. Chain 15 holds
the control domain and chains 0 to 14 the core, balanced by length.

The chains are inserted and stitched by location after placement. In the
RTL, ``scan_in`` is unconnected and ``scan_out`` is tied low, so the
scan ports carry their chains only in the placed netlist.

7. Hand-off views
=================

Each outline is handed over as one folder, which make writes from its
routed database and checks at the end of the same target. Both folders
carry the same file names, except the bump file, which keeps the name of
its outline. They are listed below.

========= ============================ ======================== =====================
Outline   Folder                       Package                  Routed layout
========= ============================ ======================== =====================
Base      ``build/pnr/base/views``     ``make views``           ``make final``
Reduced   ``build/pnr/reduced/views``  ``make views-reduced``   ``make reduced``
========= ============================ ======================== =====================

At the head these targets write the packages of revision B. Release 1.2's
packages were written from its ECO databases, into folders of their own,
by the ECO's targets of commit 0000116, and release 1.1's by the targets
above at commit 0bf4cf3. A release's packages are rebuilt from its own
commit.

7.1 Files
---------

The files of one package are listed below with the target and the step
that write them. The targets are those of the base outline, and the
reduced outline's are named in the table above. ``flow/views.tcl``
writes the package in five runs: one for the layout views and the
functional constraints, one for the scan shift constraints and one for
each corner's model.

====================================== ========================================== ============== ====================
File                                   Contents                                   Target         Step
====================================== ========================================== ============== ====================
``cob_slice.gds``                      Layout with the kit's cells merged in      ``make final`` GDS merge, copied
                                                                                                 by ``make views``
``cob_slice.lef``                      Abstract with the die size, the pins and   ``make views`` Layout run
                                       the obstructions
``cob_slice.v``                        Routed netlist without fill, decap and     ``make views`` Layout run
                                       tap cells
``cob_slice.spef``                     Parasitics of the routed signal nets       ``make views`` Layout run
``cob_slice.func.sdc``                 Functional mode constraints, written flat  ``make views`` Layout run
``cob_slice.shift.sdc``                Scan shift constraints, written flat       ``make views`` Shift run
``cob_slice_slow.lib``                 Timing model at SS, 0.63 V, 100 C          ``make views`` Slow corner run
``cob_slice_fast.lib``                 Timing model at FF, 0.77 V, 0 C            ``make views`` Fast corner run
``cob_slice_typical.lib``              Timing model at TT, 0.70 V, 25 C           ``make views`` Typical corner run
``constraints/cob_slice.func.sdc``     Committed functional mode constraints      ``make views`` Copied
``constraints/cob_slice.shift.sdc``    Committed scan shift constraints           ``make views`` Copied
``constraints/cob_slice.common.sdc``   Committed margins, loads and exceptions    ``make views`` Copied
                                       that both modes source
``cob_slice.pin_order``                West pin order recorded at RTL freeze      ``make views`` Copied from ``flow/``
``cob_slice.bumps.toml``               Supply bump feed points of the outline,    ``make views`` Copied from ``flow/``
                                       ``cob_slice_reduced.bumps.toml`` in the
                                       reduced outline
``cob_slice.manifest``                 Size and SHA-256 of every other file, and  ``make views`` Written last
                                       the commit
====================================== ========================================== ============== ====================

The manifest names the commit that the package was built from, with
``-dirty`` added when tracked files differ from it. The release 1.2
packages were built from commit 0000116, those of release 1.1 from
0bf4cf3, and those of release 1.0 from ad58f2a. The pins, layers and
obstructions described in this section were read on the routed databases
of runs 025 and 026, whose pins, outline and grid release 1.0 keeps.

7.2 Corners and modes
---------------------

The timing models cover the functional mode at the three corners listed
below. The memories have a typical view only, which every corner uses
with the 10% derate of the constraints.

======== ====== ==============
Corner   Cells  Conditions
======== ====== ==============
slow     SS     0.63 V, 100 C
fast     FF     0.77 V, 0 C
typical  TT     0.70 V, 25 C
======== ====== ==============

Both modes of section 6 are handed over as constraints, each in two
forms. The written file (``cob_slice.func.sdc``,
``cob_slice.shift.sdc``) is read back from the routed block after its
parasitics, with each port delay counted from the clock pin of one
register. That register is the one nearest the mean clock arrival at the
slow and fast corners together. The port drivers name their cell without
a library, so the file reads at any corner and in any timer that takes
``-reference_pin``. The committed files under ``constraints/`` are the
ones that the sign-off configuration lists for each mode. They choose
the register at each corner through the sign-off command's helper, which
they source from its installation, and they read only where that command
is installed.

The two forms time the block alike. On the layouts of runs 025 and 026,
each outline was timed in the router on its routed database with the package's parasitics
under each form, at the slow and fast corners and in both modes. The
worst setup and hold slack agreed within 2.5 ps and the slack of each
port path checked within 5 ps, the difference coming mostly from the
clock path that the chosen register shares with each port's register.

7.3 What each view leaves out
-----------------------------

Each view is complete for its use except as listed below.

====================== ================================================================
View                   Leaves out
====================== ================================================================
GDS                    The memories' layout. The kit has none, so the three memory
                       masters are empty cells under their own names, and the chip's
                       merge must bring the memory compiler's layout.
Abstract               Routing room over the block on M1 to M8, which are obstructed
                       over the whole die, the signal pins included.
Netlist                Fill, decap and tap cells, and supply connections.
Parasitics             Corners. The kit has one set of extraction rules, so one
                       file serves every corner. Nets that reach a single pin have
                       no wires and are not in it.
Written constraints    The reference register of each corner. One register serves
                       both corners (section 7.2).
Committed constraints  The sign-off command's helper, which they source from its
                       installation.
Timing models          Scan shift timing, and the arcs of ``scan_en`` and
                       ``scan_mode``, which the functional mode holds low. Memory
                       corners, since every arc through a memory rests on its
                       typical view. Hold arcs of ``rst_n`` and ``ctl_rst_n``,
                       whose one-period bound into their synchronizers stands as a
                       setup arc against their clock. Path exceptions with
                       ``-to`` or ``-through``, which the model leaves out, so it
                       may be tighter than the block.
====================== ================================================================

7.4 Abstract and layout
-----------------------

The abstract's size is the die. The signal pins keep the layers, shapes
and positions of the routed layout, on M4 on the west and east edges and
on M5 on the south edge, each 84 nm deep from the edge. The obstruction
covers M1 to M8 over the whole die and the pins with it, so a router
reaches each pin along its layer from outside the edge. The block's M9
metal is only the straps of the supply mesh, which stand in the abstract
as the pins ``VDD`` and ``VSS``, so M9 carries no obstruction and the
chip's bumps land on the straps (section 5.1). A top that placed each
outline's abstract and routed nets to pins on all three edges gave no
violation, in the router as well as in OpenROAD's detailed router.

The netlist holds the block's cells and memories with the scan chains
stitched (section 6). The GDS contains the fill, decap and tap cells
that the netlist leaves out, and spans exactly the die.

7.5 Timing models
-----------------

Each model is written in a run that loads only its own corner's cells.
With several corners loaded, the fast model takes the slow corner's
delays and hides hold misses at the top. The models are written from the
functional constraints of section 7.2 without the port drivers, since a
driving cell would be counted into every arc of its port and the chip
adds its own. The cell's area is the die's, as in the abstract.

The setup and hold arcs of the inputs carry the block's derates, 5% on
cells and nets and 10% on the memories. The delay arcs, which are the
clock-to-output arcs and the clock tree arcs of ``clk`` and ``ctl_clk``,
are nominal, so the chip derates them as its own cells. The figures
below are release 1.2's. They were measured on its packages by the ECO's
model arcs target of commit 0000116, each in the router on the ECO's
routed database with the package's parasitics, and in the model in a top
of its own with a propagated clock. Port delays were zero from the clock
port, the output carried the constraints' 10 fF load, and each figure is
that of the later edge. At the head, ``make model-arcs`` (``make
model-arcs-reduced``) measures the same figures on the packages of
revision B, and no such figure of revision B is recorded.

================================== ========================== ============ ============
Figure                             Timing                     Base         Reduced
================================== ========================== ============ ============
Clock-to-output of ``rpt_data[7]`` Slow model                 575.45 ps    505.90 ps
Clock-to-output of ``rpt_data[7]`` Block with derates, SS     603.86 ps    530.66 ps
Clock-to-output of ``rpt_data[7]`` Block without derates, SS  575.10 ps    505.39 ps
Clock-to-output of ``rpt_data[7]`` Fast model                 328.28 ps    297.06 ps
Clock-to-output of ``rpt_data[7]`` Block without derates, FF  327.85 ps    296.81 ps
Setup arc of ``ord_data[5]``       Slow model                 -182.67 ps   -182.81 ps
Setup arc of ``ord_data[5]``       Block with derates, SS     -182.67 ps   -182.81 ps
Setup arc of ``ord_data[5]``       Fast model                 -131.90 ps   -125.84 ps
Setup arc of ``ord_data[5]``       Block with derates, FF     -131.90 ps   -125.84 ps
================================== ========================== ============ ============

Each model's clock-to-output lies within 0.6 ps of the block's timing
without derates, the difference coming from interpolation in the
model's load table, and its setup arc equals the derated block's to
0.01 ps. On release 1.0's layouts the slow models gave 511.2 ps (base)
and 578.7 ps (reduced) for the same output. The base tree of release 1.1
is deeper and the reduced outline's tree was built again (section 8.3),
so the chip must read each outline's own models. With an ideal clock, a
timer takes the model's clock tree arcs off each edge, so the arcs above
are read with the clock propagated.

Clock-to-output arcs include the clock tree's insertion delay. The early
arcs stand in the timing groups with an ``sdf_cond``, so a timer that
takes the smaller arc for hold and the larger for setup reads them as
intended. Inputs that the logic does not read, such as bits 1 and 0 of
``ctl_addr`` and the reserved bits of ``ord_data``, have no arcs.

7.6 Check
---------

``scripts/check_views.py`` runs at the end of each views target. It
fails the target unless each of the following holds:

- Every file of section 7.1 is present and not empty, and each copy
  equals its committed file.
- Each SDC file that the outline's sign-off configuration lists for a
  mode is in the package, with the files that it sources.
- The manifest names a commit and lists every file with its size and
  hash.
- The abstract's size equals the routed die, and every port of the
  netlist is a pin of the abstract and of each model.
- The GDS has the single top cell ``cob_slice`` and spans the die.
- Each model's area is the die's, and the fast model's clock-to-output
  lies below the slow model's at every output.
- Every net that joins two pins or more is in the SPEF.

8. Closure of release 1.2
=========================

Release 1.2 of both outlines was signed off from a fresh clone of commit
0000116, with an empty build folder and the installed tools, by ``make
test``, ``make signoff`` (runs 071 to 074) and the sign-off of both ECO
configurations under the release bars (runs 075 and 077). The record is
``runs/019-release-1.2.rst``. Each layout is release 1.1's routed
database with the cancel-only logic joined by the ECO stage, which moves
no cell of release 1.1 (record 018). The figures below come from runs
071 and 072 and from the project's own scripts in the same ``make
signoff``. Release 1.1's figures stand in record 017 and release 1.0's in
record 015. The ECO's own make targets, to which this section refers,
belong to commit 0000116, and the head has none of them.

8.1 Threshold voltage mix
-------------------------

The mix of each routed layout is given below. Fill, decap and tap cells
are not counted. Synthesis and repair use LVT and SLVT cells only, and
the specification allows at most 28% SLVT. The clock tree and the hold
cells are LVT. The ECO leaves the SLVT count of the base as it was and
raises the reduced outline's by one cell.

======= =============== ================ ==============
Outline Standard cells  LVT              SLVT
======= =============== ================ ==============
Base    83,854          82,774 (98.7%)   1,080 (1.3%)
Reduced 84,974          82,354 (96.9%)   2,620 (3.1%)
======= =============== ================ ==============

8.2 Margins
-----------

The margins that the chip inherits are listed below, with release 1.1's
in parentheses where the ECO moved them.

============================== ================ ================ =============
Figure                         Base             Reduced          Limit
============================== ================ ================ =============
Setup slack, SS                +36.8 ps (+38.7) +40.6 ps (+41.5) 0
Hold slack, FF                 +13.6 ps         +14.4 ps (+15.2) 0
Port register skew             8.6 ps (8.8)     16.9 ps (16.8)   42.6 ps
Clock slew at registers, TT    24.8 ps (22.7)   42.0 ps          60 ps
Static drop                    2.20%            2.18% (2.19%)    3%
Power over the workload        219.4 mW (219.9) 218.5 mW (219.0) not limited
Throughput                     1.998 cycles     1.998 cycles     2.0 cycles
First report                   15 cycles        15 cycles        15 cycles
============================== ================ ================ =============

The power is an estimate, because 178 mW of it are the memories' figures
of the specification. The throughput and latency are those of release
1.2's patched bench on its patched RTL, whose sustained workload carries a
share of cancel-only rejects (1.994 cycles in release 1.1). That bench and
RTL are the head's mainline. The memories' setup and hold checks are timed
at 55 ps, the library's 50 ps with the 10% derate of their typical-only
view.

8.3 Clock tree
--------------

The chip balances its own tree against the block's insertion delay at the
``clk`` pin, and the figure to balance to is the mean insertion delay at
the registers: 407.0 ps at SS and 245.5 ps at FF in the base outline, and
382.4 ps at SS and 234.2 ps at FF in the reduced one. The ECO's 33 flops
joined nine and eleven leaves without moving or resizing a tree cell,
which moved the mean at the existing registers by at most 0.1 ps. The
timing models' clock tree arcs start at the memories' clock pins, which
lead the registers, so the least arc lies near the memories' insertion
delay and is not the target. The figures below were read on the ECO
databases by the ECO's clock report targets in the release's ``make
signoff``, with rising-edge arrivals midway between early and late. The
memories' clock pins lead the registers on purpose (specification, section
10.1).

=============================================== =============== ===============
Figure                                          Base, SS / FF   Reduced, SS / FF
=============================================== =============== ===============
Insertion delay at registers, least             395.3 / 237.5   361.6 / 219.7
Insertion delay at registers, greatest          425.6 / 258.6   401.8 / 246.4
Insertion delay at registers, mean              407.0 / 245.5   382.4 / 234.2
Insertion delay at memories, mean               352.9 / 213.2   325.9 / 198.7
Skew over registers                             30.4 / 21.1     40.2 / 26.8
Memories ahead of capture registers             38.4 to 74.2 /  35.8 to 75.6 /
                                                24.5 to 42.3    25.0 to 50.6
Port registers, greatest from the mean          6.9 / 7.1       15.5 / 14.5
Largest slew at register and memory pins        34.4 / 20.8     63.2 / 38.0
``ctl_clk`` insertion delay, mean               95.6 / 54.6     119.3 / 69.0
Tree buffers of ``clk``, and depth              1,298, 10 to 15 1,010, 8 to 11
=============================================== =============== ===============

The reduced outline's tree was built again after the outline change,
with leaves of at most 20 registers, and the registers that shared a leaf
in the base join one leaf again, so that scan neighbours keep their
common clock (record 016). Its insertion delay is about 25 ps shorter
than the base's at SS, and its skew over the registers is larger. The
chip must balance each outline to its own figure. The timing models
include the insertion delay in their clock-to-output arcs (section 7.5).

8.4 Hold cells
--------------

Hold is repaired to 16 ps in every stage, twice more on the extracted
routes, and on the ECO's new nets with the same margin. The hold cells of
each layout, from the ECO's hold report targets in the release's ``make
signoff``, are given below by the class of endpoint that they serve.

=================================== ============ ============
Class                               Base         Reduced
=================================== ============ ============
Scan input in shift                 2,636        3,738
Port input                          367          252
Memory input                        291          293
Register to register                1,274        850
Other and mixed                     109          135
Total                               4,677        5,268
Cell area (um2)                     295.5        332.1
=================================== ============ ============

The ECO adds 16 hold cells to the base and 12 to the reduced outline.
The reduced outline's count is 12.6% over the base's, against the 10% of
its target, and the miss is listed in ``signoff/pending``. In release 1.1
the base held 4,661 hold cells and the reduced outline 5,256.

8.5 Open risks
--------------

- The memories have typical-only timing views, whose delays and checks
  the block's timing derates by 10%, and no power view beyond the
  specification's figures. Every memory path, the power and the static
  drop are estimates until the memory compiler's corner views are read.
- Hold is signed off at 13.6 ps (base) and 14.4 ps (reduced) at FF. The chip's own input slews
  and clock arrival can read hold inside the block a few picoseconds
  worse than the block's timing does, so hold at the block's ports should
  be checked in the chip's flat timing with the routed netlist and SPEF.
- The setup and hold arcs of the timing models carry the block's 5%
  derates and the memories' 10% derate, but the clock-to-output and clock
  tree arcs are nominal, so the chip derates those arcs as its own cells
  (section 7.5).
- The clock insertion delay differs by about 25 ps between the outlines,
  and the memories' clock pins lead the registers by 25 to 76 ps. A chip
  that times the block flat sees the same lead; one that replaces the
  block's tree must keep it, or the memory inputs lose their hold margin.
- The kit has one set of extraction rules, so the slow and fast corners
  use the same parasitics.
- The kit has no DRC deck beyond the flow's rules and no LVS deck. The
  sign-off found no marker outside the stock cells' own, and its LVS
  traced the metal and vias to the cells' pins without extracting
  devices.
- The first report leaves exactly at the 15-cycle bound, and the
  throughput is 1.998 cycles against 2.0, so any added pipeline stage
  breaks a requirement.
- The scan chains were shifted in simulation only. No test patterns were
  generated.
- Two mutants of the sign-off's draw survive. Mutant 7 is proved
  equivalent by ``make proofs``. Mutant 104 needs a crossed book, which
  the matching never leaves. That was not proved, but every bench run on
  RTL and netlists now fails on a crossed book (verification notes,
  section 4.4).
- The tree builder's result moves with small changes of its inputs
  (record 016). A change anywhere ahead of the tree stage can give
  another tree, with other insertion delays and hold cell counts, so
  every figure of this section holds for these layouts only.
- The reduced outline's register clock slew is 42.0 ps at TT, against
  sign-off's 60 ps, and its skew over the registers 40.2 ps at SS. Both
  come from the registers that joined their base neighbours' leaves.
- Release 1.2 is an ECO on release 1.1's routed databases, and its RTL
  was implemented only in that way. Revision B synthesizes, places and
  routes the same RTL from the start, so its layouts are new ones, with a
  tree, hold cells and figures of their own. They must be signed off, and
  read again by the chip, before they replace release 1.2's.
- The reduced outline depends on the neighbouring publisher's new outline,
  which is still under that team's review, so both outlines are delivered.
