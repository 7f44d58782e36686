.. ============================================================================
..  spec.rst  Canary-COB slice specification
.. ============================================================================

==========================================
Canary-COB complex-order book slice
==========================================

1. Design
=========

The slice matches complex orders for one range of underlyings. A complex
order (a strategy) has one to four legs, each an instrument, a ratio and a
side. Orders and cancels arrive from the sequencer on a 256-bit valid/ready
link. Each is put in canonical form, mapped by a hashed directory to one of
256 signatures (books), and matched by price and then time against the
opposite side of its book. Whatever is left rests in the book. Fills and
acknowledgements leave on a 128-bit report link, and changes of the best
level of a book leave on a 64-bit top-of-book link.

The block is the level ``cob_slice``. It is implemented flat in ASAP7 at
1.175 GHz (period 0.851 ns) and holds 23 SRAM macros. The chip carries 16
slices, each with its own range of underlyings.

1.1 Parameters
--------------

The one size parameter is set as follows.

========== ======= ======== =========================================
Name       Planned Accepted Effect
========== ======= ======== =========================================
``LEVELS`` 16      8 or 16  Price levels per side of a book. At 16 a
                            level macro is 256x128 and holds two
                            levels of a signature. At 8 it is 256x64
                            and holds one level.
========== ======= ======== =========================================

2. Interfaces
=============

2.1 Ports
---------

The ports are listed below by interface. The prefix of a port name is its
interface's.

=============== ===== ====== ======= ======================================
Port            Dir   Width  Clock   Function
=============== ===== ====== ======= ======================================
``clk``         in    1              Core clock, 1.175 GHz
``rst_n``       in    1              Core reset, low, asynchronous
``ord_valid``   in    1      clk     Order word valid
``ord_ready``   out   1      clk     Order word accepted when high
``ord_data``    in    256    clk     Order or cancel word (section 3.1)
``rpt_valid``   out   1      clk     Report word valid
``rpt_ready``   in    1      clk     Receiver takes the report word
``rpt_data``    out   128    clk     Report word (section 3.3)
``tob_valid``   out   1      clk     Top-of-book word valid
``tob_data``    out   64     clk     Top-of-book word (section 3.4)
``tob_credit``  in    1      clk     One credit returned for each cycle high
``ctl_clk``     in    1              Control clock, 100 MHz
``ctl_rst_n``   in    1              Control reset, low, asynchronous
``ctl_req``     in    1      ctl_clk Request of the four-phase handshake
``ctl_we``      in    1      ctl_clk Write when high, read when low
``ctl_addr``    in    12     ctl_clk Byte address (bits 1:0 ignored)
``ctl_wdata``   in    32     ctl_clk Write data
``ctl_ack``     out   1      ctl_clk Acknowledge of the handshake
``ctl_rdata``   out   32     ctl_clk Read data, steady while ``ctl_ack``
``scan_en``     in    1              Scan shift enable
``scan_mode``   in    1              Scan mode, bypasses reset synchronizers
``scan_in``     in    16             Scan chain inputs
``scan_out``    out   16             Scan chain outputs
=============== ===== ====== ======= ======================================

2.2 Link protocol
-----------------

The order and report links transfer a word at each rising edge of ``clk``
at which valid and ready are both high. A sender that raises valid holds
the word until it is transferred. The slice drives ``ord_ready``,
``rpt_valid``, ``rpt_data``, ``tob_valid`` and ``tob_data`` from registers,
gated only by the synchronized core reset.

``rpt_ready`` is the one input that is used in the cycle that it arrives.
It enables the load of the report output register and advances the report
queue in the same cycle, so the slice sends one report word in every cycle
that ``rpt_ready`` is high and a word is waiting.

The top-of-book link has no ready. The slice holds 8 credits after a core
reset, spends one for each word that it sends, and gains one for each
cycle in which ``tob_credit`` is high. It sends only while it holds a
credit. Credits that arrive while the core is in reset or initializing are
ignored. The count never exceeds 8, and a credit that would take it past 8
sets the sticky bit ``STATUS.credit_error``.

2.3 Control port
----------------

The control port is a four-phase handshake on ``ctl_clk``. The host sets
``ctl_we``, ``ctl_addr`` and ``ctl_wdata`` and then raises ``ctl_req``, and
holds all four steady until ``ctl_ack`` rises. The slice performs the
access once, then raises ``ctl_ack`` with ``ctl_rdata`` steady. The host
lowers ``ctl_req``, and the slice then lowers ``ctl_ack``. ``ctl_rdata`` is
zero after a write. Without a reset, ``ctl_ack`` rises within 12 cycles of
``ctl_clk`` after ``ctl_req`` rises, and falls within 12 after it falls.

All registers are in the core domain (section 5).

3. Words
========

Bit 0 is the least significant bit. Signed fields are two's complement.
Fields marked reserved are ignored on input and driven to zero on output.

3.1 Order word
--------------

The order word on ``ord_data`` carries a new order or a cancel.

============ ===== ==================================================
Bits         Width Field
============ ===== ==================================================
1:0          2     Opcode: 0 new order, 1 cancel, 2 and 3 malformed
3:2          2     Leg count less one (one to four legs)
30:4         27    Leg 0
57:31        27    Leg 1
84:58        27    Leg 2
111:85       27    Leg 3
143:112      32    Net price in ticks, signed
163:144      20    Quantity (new order only)
187:164      24    Client tag
197:188      10    Handle of the order to cancel (cancel only)
255:198      58    Reserved
============ ===== ==================================================

Each leg holds the following fields.

========== ===== ==============================================
Leg bits   Width Field
========== ===== ==============================================
19:0       20    Instrument
25:20      6     Ratio, 1 to 63
26         1     Side: 0 buy, 1 sell
========== ===== ==============================================

Legs beyond the leg count are unused and ignored. The order as a whole
buys the strategy that its legs describe, at the net price, for the
quantity.

3.2 Canonical form
------------------

The canonicalizer turns an order into its canonical form in four steps.

1. The used legs are sorted by instrument, lowest first. Unused legs become
   zero and follow the used ones.
2. The divisor g is the greatest common divisor of the used legs' ratios,
   and each ratio is divided by g.
3. The net price is divided exactly by g. A nonzero remainder rejects the
   order as off-tick. The quantity is multiplied by g.
4. If the first sorted leg sells, the side of every used leg is inverted and
   the price is negated, and the order rests on and trades as the ask side
   of the book. Otherwise it is on the bid side.

The canonical price must lie in the signed 24-bit range and the canonical
quantity in 1 to 1,048,575. Prices and quantities in reports and
top-of-book words are canonical.

The canonical key is 110 bits wide.

=========== ===== =====================================
Key bits    Width Field
=========== ===== =====================================
26:0        27    Canonical leg 0, laid out as in 3.1
53:27       27    Canonical leg 1
80:54       27    Canonical leg 2
107:81      27    Canonical leg 3
109:108     2     Leg count less one
=========== ===== =====================================

The directory set is the exclusive OR of the 6-bit fields ``key[6k+5:6k]``
for k = 0 to 18, with the key zero-extended to 114 bits.

Division method. The divisor has only 63 possible values, so the
canonicalizer divides by multiplying by a reciprocal from a table of 63
constants, floor(2^37 / g), and then corrects the quotient by one
remainder test, made on the fraction bits of the product, as the
reciprocal step of "Newton-Raphson Divider in Verilog with Code" (section
"Seed selection and normalization") suggests once the table is exact. No
iteration is needed. A shift-subtract divider, as in the Zip CPU "div.v"
(its "Steps" header), gives one quotient bit per cycle and would take 32
cycles, well past the two cycles of the CD stages and the 15-cycle report
bound. The Goldschmidt divider of "DivGoldschmidt.v" (ft816float) also
iterates multiplies, which the exact table makes unnecessary.

3.3 Report word
---------------

The report word on ``rpt_data`` is laid out as follows.

======= ===== ========================================================
Bits    Width Field
======= ===== ========================================================
3:0     4     Kind (table below)
7:4     4     Reject reason (section 3.5), zero for other kinds
15:8    8     Order sequence number
23:16   8     Signature
24      1     Side of the incoming order: 0 bid, 1 ask
25      1     Resting order filled completely (fill only)
49:26   24    Price, signed, canonical
69:50   20    Quantity, canonical
79:70   10    Handle
103:80  24    Client tag of the incoming order or cancel
127:104 24    Client tag of the resting order (fill only)
======= ===== ========================================================

The order sequence number counts accepted order words from zero after each
core reset, modulo 256. The kinds and the fields that each carries are
listed below. A field that a kind does not carry is zero.

==== ============ ==============================================================
Kind Name         Fields carried
==== ============ ==============================================================
1    FILL         sequence, signature, side, filled flag, level price, fill
                  quantity, resting handle, both client tags
2    ACK_REST     sequence, signature, side, price, resting quantity, new
                  handle, client tag
3    ACK_DONE     sequence, signature, side, price, total filled quantity,
                  client tag
4    ACK_CANCEL   sequence, signature, side, price, cancelled quantity,
                  handle, client tag
5    REJECT       sequence, reason, client tag, and by reason as below
==== ============ ==============================================================

A reject carries more fields as its reason allows. Reasons 1 to 4 carry no
more. Reason 5 adds side and price. Reasons 6 to 8 add signature, side,
price and the canonical quantity that was not executed. Reasons 9 and 10
add signature (zero if the directory missed), side, price and the handle.
Reason 11 adds side and price as reason 5 does, and its signature and
handle are zero.

Every order word yields its fills, in the order that they happen, followed
by exactly one acknowledgement or reject. Reports leave in the order in
which the order words were accepted.

3.4 Top-of-book word
--------------------

The top-of-book word on ``tob_data`` is laid out as follows.

======= ===== ====================================================
Bits    Width Field
======= ===== ====================================================
7:0     8     Signature
8       1     Side: 0 bid, 1 ask
9       1     Side is empty
33:10   24    Best price, signed (zero when empty)
53:34   20    Aggregate quantity of the best level (zero when empty)
61:54   8     Sequence number of this signature and side
63:62   2     Reserved
======= ===== ====================================================

After each order word, the best level of each side of its signature is
compared with the best level before it. For each side whose price,
aggregate quantity or emptiness changed, the bid side first, one word is
sent. The sequence number of a signature and side is zero after a core
reset and is incremented before each word, so the first word carries 1.

3.5 Reject reasons
------------------

A rejected order word changes no book, except as its reason says. Where
several reasons apply, the lowest number is given. Reason 11 is the one
exception. It is decided after reasons 1 to 4 and before the directory, so
the order of precedence is 1 to 4, then 11, then 5 to 10.

====== ======================= ============================================
Reason Name                    Condition
====== ======================= ============================================
1      Malformed               Opcode 2 or 3, a used leg with ratio 0, or
                               two used legs with the same instrument
2      Off-tick                The net price is not a multiple of g
3      Price out of range      The canonical price is outside the signed
                               24-bit range
4      Quantity out of range   New order with quantity 0, or a canonical
                               quantity over 1,048,575
5      Directory set full      New strategy whose set has four valid ways
6      Row full                The remainder needs a new level and its side
                               has ``LEVELS`` levels. Fills stand.
7      Aggregate overflow      The remainder would take its level's
                               aggregate over 1,048,575. Fills stand.
8      Pool full               No free pool entry for the remainder. Fills
                               stand.
9      Unknown handle          Cancel whose strategy, level or handle is
                               not live
10     Tag mismatch            Cancel whose handle is live with another
                               client tag
11     Cancel-only             New order (opcode 0) that passes the checks
                               of reasons 1 to 4 while
                               ``MODE.CANCEL_ONLY`` is 1 (section 4.5)
====== ======================= ============================================

A cancel is checked in this order: malformed, off-tick, price range,
directory hit, a level at its canonical price on its canonical side, a
live handle, and the client tag. Its quantity field is ignored.

4. Function
===========

4.1 Directory
-------------

The directory has 64 sets of four ways. Way w of set s is signature
``4s + w``. A lookup compares the key with every valid way of the set. A
new order that misses takes the lowest-numbered invalid way, which becomes
valid with the key. A cancel that misses is rejected with reason 9. An
insert is seen by every later lookup of its set.

Ways are freed only by a directory clear (section 5). The clear holds
``ord_ready`` low, waits until every accepted order word has completed,
then invalidates every way whose book has no level on either side, and then
releases intake. A way with resting orders keeps its signature, so a new
strategy never inherits another's book.

4.2 Matching
------------

The bid row of a book holds up to ``LEVELS`` levels with the highest price
first, and the ask row with the lowest first. Each level holds a price, the
aggregate quantity of its resting orders, and the handles of the first and
last of them. Its resting orders form a list in arrival order.

A new order on side S at price p with canonical quantity q matches as
follows.

1. While q is above zero, the opposite row is not empty, and its best level
   crosses p (an ask level at or below a bid's p, a bid level at or above an
   ask's p), the first resting order of that level is filled for the lesser
   of q and its quantity, at the level's price. One FILL word is sent. The
   quantities of the resting order, the level and q fall by the fill. A
   resting order at zero is removed and its entry freed, and a level at zero
   is removed.
2. If q is zero, ACK_DONE is sent with the total filled quantity.
3. Otherwise q rests at price p on side S. If a level at p exists and its
   aggregate plus q exceeds 1,048,575, reason 7 rejects the remainder. If no
   level at p exists and the row is full, reason 6 rejects it. If no pool
   entry is free, reason 8 rejects it. Else the remainder is appended to the
   level, which is inserted in price order if new, and ACK_REST gives its
   handle.

A cancel that passes its checks removes the order from its level's list,
lowers the level's aggregate by the order's quantity, removes the level if
that leaves zero, frees the entry, and sends ACK_CANCEL with the cancelled
quantity.

4.3 Order pool and handles
--------------------------

The pool holds 1,024 entries in four macros of 256. A handle is
``{macro[1:0], address[7:0]}``. An entry holds quantity (20 bits), stored
tag (24), previous handle (10) and next handle (10). The stored tag is the
client tag XOR the key of the entry's level. With f the level's canonical
price XOR ``{signature, 16'h0000}``, the key is f XOR f rotated left by 9
bits XOR f rotated left by 17 bits, all 24 bits wide. Reports give the
client tag again. The level's first and last handles are authoritative, so the first
entry's previous link and the last entry's next link are never used. Free
entries are kept in a 1,024-bit register, one bit an entry.

The handle of a resting remainder is chosen as follows, from the pool as
it stood before the order's own fills.

1. The macros are tried in turn. For an append to a level whose last entry
   is in macro t, the order is t+1, t+2, t+3 (modulo 4) and then t. For a
   new level of signature s, it is ``s[1:0]``, then the next three in turn.
2. In the first macro with a free entry, the free entry with the lowest
   address is taken.

Reason 8 rejects only when no macro has a free entry.

The client tag must be unique among the live orders of the slice, and a
cancel must repeat its order's legs and price. The sequencer guarantees
both. A tag may be given again once its order is no longer live.

A cancel removes an order only when the order that its handle names rests
at the cancel's signature, side and price and carries the cancel's client
tag. Otherwise it is rejected with reason 9 when the level is missing or
the handle is free, and with reason 10 when the handle is live. A late
cancel of a filled or cancelled order whose handle another order has
taken is therefore rejected with reason 10, unless the new order rests at
the cancel's own level with the cancel's tag, which the cancel then names
exactly and removes.

The slice decides this from the level's row and the entry alone, and
removes the order when all of the following hold.

1. A level stands at the cancel's signature, side and price.
2. The handle is live, and its entry's stored tag equals the cancel's
   client tag XOR the key of that level.
3. If that level holds one order (its first and last handles are equal),
   the handle is that order's.

These conditions follow the rule in every case but one, which is an open
fault of the design (integration notes, section 4.3).

4.4 Details
-----------

The following details complete sections 3 and 4.

- Entries freed by an order's own fills are not used for its remainder. If
  the pool was full when the order reached the engine, its remainder is
  rejected with reason 8.
- A directory clear changes only valid bits. The top-of-book sequence
  numbers of a freed signature continue with the next strategy that takes
  its way.
- Orders rejected with reasons 1 to 4 allocate no way. A new strategy whose
  first order is rejected with reason 8 keeps the way that it took. An
  order rejected with reason 11 allocates no way either.
- ACK_DONE, ACK_CANCEL and rejects 5 to 11 carry the incoming word's
  canonical price. The top-of-book words of fills that came before a reject
  6 to 8 are still sent.
- A cancel's handle is live when its pool entry is allocated.
- The price range is checked on the exact canonical value. A first leg that
  sells with a price of -2^23 times g gives +2^23, which is out of range.
  The off-tick test is an exact remainder test on the signed price.
- A cancel that misses the directory is rejected with reason 9, signature 0,
  and its canonical side and price.
- ``ENABLE`` and ``MODE`` hold bit 0 only, and a write to ``ENABLE``
  leaves ``MODE`` unchanged. A write to ``STATUS`` acts on bit 2 only.
- Unused legs, the handle field of a new order and the reserved bits are
  ignored.
- Top-of-book sequence numbers wrap from 255 to 0.

4.5 Cancel-only mode
--------------------

The slice can refuse new orders while it still takes cancels, as an
exchange does when it halts a product. The mode is set by bit 0 of
``MODE`` (section 5), named ``CANCEL_ONLY``. It was added in release 1.2,
and slices of earlier releases have no ``MODE`` register.

While ``CANCEL_ONLY`` is 1, a new order (opcode 0) that passes the checks
of reasons 1 to 4 is rejected with reason 11. ``ENABLE`` plays no part in
this, so order words accepted before intake stops are refused as well.
Cancels and malformed words are handled as with the mode at 0. A reason-11
reject has the following effects.

- Its report carries the sequence number, reason 11, the client tag and the
  canonical side and price, with signature and handle zero (section 3.3).
- No directory way is allocated, no book, pool entry or signature word
  changes, and no top-of-book word is sent.
- The word is counted in ``ORDERS``, ``REPORTS_5`` and ``REJECTS_11``.

``CANCEL_ONLY`` is read once for each order word, in stage CF (section 7.1),
where the reject reason is chosen. Order words reach CF in the order of
acceptance, so one switch point in that order divides the words that saw
the old value from those that saw the new one. Only a new order that
passes the checks of reasons 1 to 4 shows which value it saw. For a write
to ``MODE`` that changes the value, the switch point is bounded as follows.

- Every order word accepted at a ``clk`` edge after ``ctl_ack`` rises for
  the write sees the new value.
- Every order word whose acknowledgement or reject was transferred before
  ``ctl_req`` rose for the write saw the old value.
- Between these bounds the switch point may fall anywhere, but only once.
  Every order word accepted after one that saw the new value sees the new
  value too.

Host software halts new orders by writing ``MODE`` with 1 and resumes them
by writing it with 0. ``ENABLE`` is not used for this, because it stops
cancels too, and a write of 1 to ``ENABLE``, with which software of release
1.1 resumes intake, leaves the mode set. Software tells a slice that has
the mode by its ``ID`` of 434F4202. A core reset returns ``MODE`` to 0 and a
control reset alone leaves it unchanged (section 6.2). After a core reset,
software that keeps the halt must write ``MODE`` again, and new orders
accepted before that write are not refused.

5. Registers
============

The registers are reached through the control port. Addresses are byte
addresses. Reads of other addresses return zero, and writes to them and to
read-only registers are ignored.

========= ============== ====== ======== ====================================
Address   Name           Access Reset    Function
========= ============== ====== ======== ====================================
0x000     ID             RO     434F4202 Identity of the slice.
                                         Releases 1.0 and 1.1 read
                                         434F4201
0x004     ENABLE         RW     1        Bit 0: order intake enabled
0x008     CONTROL        WO     0        Bit 0: write 1 to clear the
                                         directory (section 4.1). Reads 0
0x00C     STATUS         RO/W1C 1        Bit 0 initializing (RO), bit 1
                                         directory clear in progress (RO),
                                         bit 2 credit error (W1C)
0x010     TOB_CREDITS    RO     8        Bits 3:0: credits held
0x014     ORDERS         RO     0        Order words accepted
0x018     MODE           RW     0        Bit 0: ``CANCEL_ONLY``
                                         (section 4.5). Other bits read 0
0x020+4k  REPORTS_k      RO     0        Report words of kind k (1 to 5)
                                         transferred
0x040+4r  REJECTS_r      RO     0        Rejects of reason r (1 to 11)
                                         transferred
========= ============== ====== ======== ====================================

Counters are 32 bits wide and wrap. All registers belong to the core
domain and return to their reset values at a core reset.

6. Clocks, resets and modes
===========================

6.1 Clocks
----------

The two clocks are asynchronous to each other.

=========== ========== ====================================================
Clock       Period     Registers
=========== ========== ====================================================
``clk``     0.851 ns   All of the slice but the control handshake
``ctl_clk`` 10 ns      Control handshake, held access fields and read data
=========== ========== ====================================================

Only the control port crosses between them. ``ctl_req`` crosses into the
core domain through a two-stage synchronizer, and the core's acknowledge
crosses back through another. ``ctl_we``, ``ctl_addr`` and ``ctl_wdata``
are registered on ``ctl_clk`` in every cycle without a request and frozen
while a request stands. The core reads these registers, not the ports,
and only once the synchronized request is high. The read data is held by
the core and is captured in the control domain only once the synchronized
acknowledge is high.

6.2 Resets
----------

Each reset input passes a two-stage synchronizer in its own domain, for its
assertion as well as its release, so every register and port gate that it
drives changes just after a clock edge. All registers take synchronous
resets or none, because the ASAP7 scan flop has no asynchronous reset.
``ord_ready``, ``rpt_valid`` and ``tob_valid`` are low in every cycle in
which the synchronized core reset is asserted, and ``ctl_ack`` in every
cycle in which the synchronized control reset is asserted. At power-up the
outputs hold any value until the second ``clk`` edge with ``rst_n`` low
(the second ``ctl_clk`` edge with ``ctl_rst_n`` low for the control port),
so the sequencer, the receivers and the host ignore the links until then.

A core reset alone does the following.

- Every book is emptied, every directory way invalidated and every pool
  entry freed. Order words in flight are dropped without reports, and the
  report and top-of-book queues are emptied.
- The registers return to their reset values, and the credit count to 8.
  This includes ``MODE``, so new orders are taken again once the sweep
  ends.
- When the reset is released, an initialization sweep of 256 cycles writes
  every level, signature and directory row. ``ord_ready`` stays low and
  ``STATUS.initializing`` high until the sweep ends. Credits returned in
  reset or during the sweep are ignored.
- A control request that is pending when the core reset ends is performed
  once, after the first 32 cycles of the sweep. A request that the core had performed before the reset is not
  performed again unless ``ctl_req`` was still high with no acknowledge
  delivered. Its write is then repeated into the reset registers.

A control reset alone resets the handshake in the control domain and
nothing else. ``MODE`` keeps its value through it.
``ctl_ack`` is low from the first ``ctl_clk`` edge of the synchronized
reset. A request in flight may or may not have been performed, never
twice, and its acknowledge is not delivered. The host is reset with the
control port and repeats the request.

The top-of-book receiver must be reset with the slice's core, because the
words and credits in flight belong to books that the reset empties.

6.3 Modes
---------

The two modes are set at the scan pins.

======== =========== ============= ==========================================
Mode     ``scan_en`` ``scan_mode`` Clocks
======== =========== ============= ==========================================
func     0           0             ``clk`` at 0.851 ns, ``ctl_clk`` at 10 ns
shift    1           1             Both at 10 ns
======== =========== ============= ==========================================

``scan_en`` drives the test enable of every clock gate. ``scan_mode``
bypasses both reset synchronizers. The 16 scan chains do not mix clock
domains. Chain 15 holds the control domain and chains 0 to 14 the core,
balanced by length and stitched by location. In the RTL the scan outputs
are tied low. The chains are inserted after placement.

7. Pipeline
===========

7.1 Stages
----------

The stages below are the plan for an order that meets no stall. Cycle 0 is
the edge at which the order word is accepted.

====== ======== ==============================================================
Cycle  Stage    Work
====== ======== ==============================================================
0      IN       Order word lands in the two-entry skid buffer
1      CS       Leg sort and ratio divisor g, in parallel
2 - 3  CD       Price times reciprocal of g, remainder test, quantity times g
4      CF       Side flip, canonical key, hash, reject reasons 1 to 4 and
                11 by priority, with ``CANCEL_ONLY`` read once
5      DR       Directory read of the set (both macros)
6      DC       Tag compare of four ways, with the pending row forwarded
7      DA       Hit or allocation, directory write data
8      LR       Level rows (16 macros) and signature state read
9      LQ       Rows and signature word registered from the macros
10     ST       Previous order's rows forwarded, price compares, first
                resting order (or the cancelled entry) read from the pool
11     LU       Row update: fill, remove, insert, one cycle for each fill
12     LW       Reports queued, rest and cancel changes applied
13     RP       Report word in the output register, on ``rpt_data``
====== ======== ==============================================================

The first report of an order on an idle slice is transferred at cycle 14,
or at cycle 15 when the order waits one cycle for the input stage's issue
parity. The bound is 15. The rows and signature word are written back two
cycles after the order's last LU cycle, or three when no order starts in
the cycle after it, so that no write meets a read. Until then a later
order of the same signature takes them from the engine's working rows.

The input stage passes an order to CS only in cycles of one parity, at most
one every two cycles, so that the reads and writes of each macro fall in
cycles of opposite parity up to the level engine. Each fill beyond the
first holds the order in LU for one more cycle. The engine then issues the
next pool read from the resting order's next link.

7.2 Macro slots
---------------

Every macro has one port and no write mask, so a field is changed by
writing its whole row.

============== ================ ===================== ==========================
Memory         Read             Write                 Forwarding
============== ================ ===================== ==========================
Directory      DR               Cycle after DA        Pending row to DC and DA
Level rows     LR               Two or three cycles   New rows to the next ST
                                after the last LU
Signature      LR               With the rows         New word to the next ST
Pool           ST, and each LU  Drained from the      Write buffer and pending
               cycle of a fill  write buffer in       link patches to every read
               chain, and patch cycles with no read
               reads
============== ================ ===================== ==========================

7.3 Forwarding and hazards
--------------------------

Each path below makes a later order see every earlier one, with no stall.

- Directory. The valid bits are registers, so an allocation is seen by the
  next lookup at once. The pending row of an insert is forwarded to the next
  lookup of its set, to its tag compare and to the row that a second insert
  writes.
- Rows and signature state. The new rows and signature word of the order in
  LU are registered and forwarded to the next order of the same signature
  in its ST cycle, ahead of the update logic. The update itself takes one
  cycle, so an order of the same signature can follow two cycles later.
- Pool write buffer. A pool write waits in a buffer of five entries of its
  macro, which is forwarded to every read of the same entry and drained in
  cycles with no read of that macro.
- Link patches. An append changes the next link of the old last entry, and
  a middle cancel the links of both neighbours. Each change is held as a
  patch (entry, field, handle) from the row update on, applied to every
  read of that entry, and retired once the entry has been read and its
  rewritten row has entered the write buffer. A patch of an entry that is
  freed first is dropped.
- Row copies. The pool keeps copies of the last twelve rows that order
  words wrote to the macros, taken a cycle after each row drains. A copy is
  dropped when its entry enters a write buffer again or is freed, so each
  copy equals its macro row. A patch of an entry with a copy reads the copy
  and takes no macro cycle. A level's last entry is such a row, so an
  append costs its macro two writes and no read.
- Free register. A complete fill frees its entry in the free register and
  writes no pool row.

The engine stalls only when the report queue cannot take the words of the
next update, the top-of-book queue has room for fewer than two more words,
or a write buffer or the patch queue is full. An order starts only while
every write buffer has room for one more row beyond the rows already on
their way to it.

A pool macro has one access a cycle, two in the time of one order. The
buffers hold the engine at one order every two cycles as long as the
orders ask no macro for more than that on average. The allocation of
section 4.3 puts consecutive entries of a level in different macros, so an
order's accesses spread over the macros. A level's entries lie in one
macro only when they were placed while every free entry lay in that
macro, and they stay there while they rest. Appends to many such levels
and cancels of their middle orders ask that macro for more than two
accesses an order, and the engine is then held below the rate of section
8. This is an open fault of the design (integration notes, section 4.3).

An order starts only while the top-of-book queue has room for two words
beyond those already on their way to it, whatever the order itself sends.
Withheld credits therefore stop the reports of every later order word,
cancels and rejects included.

7.4 Memories
------------

The memories and the contents of one row are listed below.

============== ====== ==================== ===================================
Memory         Macros ASAP7 macro          Row
============== ====== ==================== ===================================
Sorted levels  16     ``fakeram_256x128``  Two levels of one signature (eight
                                           macros a side, levels 2m and 2m+1
                                           in macro m)
Order pool     4      ``fakeram_256x64``   One entry (section 4.3)
Directory      2      ``fakeram7_64x256``  Two ways of one set (ways 0 and 1
                                           in the first macro)
Signature      1      ``fakeram_256x64``   Sequence numbers and level counts
============== ====== ==================== ===================================

A level is 64 bits: price (bits 23:0), aggregate (43:24), first handle
(53:44), last handle (63:54). A pool entry is 64 bits: quantity (19:0),
client tag (43:20), previous handle (53:44), next handle (63:54). A
directory way is 128 bits: the key in bits
109:0 and zero above. A signature word holds the bid sequence number (bits
7:0), the ask sequence number (15:8), the bid level count (20:16) and the
ask level count (25:21), with zero above. Levels beyond a row's count hold
no meaning.

The kit ships no model of ``fakeram7_64x256``, so the project writes one.
For IR analysis each 256x128 macro draws 5 mW and every other macro 3 mW.

8. Throughput and latency
=========================

With ``rpt_ready`` high, each credit returned in the cycle after its word
and ``ENABLE`` set, the slice accepts one order word every two cycles, also
when every order goes to one signature. Each fill beyond the first of an
order adds one cycle. Pool mixes that miss this rate are an open fault
of the design (section 7.3). On an idle slice (every report and top-of-book word of
earlier order words sent, and ``rpt_ready`` high until the first report) the
first report of an order is transferred at most 15 cycles after the order
word. Both figures also hold with ``CANCEL_ONLY`` set, because a reason-11
reject takes the slot of a reason 1 to 4 reject.

The testbench measures both. ``FIGURE cycles_per_order`` is the number of
core cycles between the first and the last accepted order word, less one
for each fill beyond the first of each order, over the accepted orders less
one. The limit is 2.0. ``FIGURE first_report_cycles`` is the largest count
from an order's acceptance to its first report's transfer, on an idle
slice. The limit is 15.

9. Floorplan
============

9.1 Outline
-----------

The outline is a rectangle of about 2:3 with its long edge on the west. The
base outline was fixed at RTL freeze so that the reduced outline, 8% of the
width narrower, is at 58% utilization, counted as cells, taps and macros
over the core. The cell and tap area is the routed area of the latest full
run before freeze, run 011, whose layout had the trial outline of 239.112 by
359.100 um. The derivation is given below. Every dimension is snapped up to
the placement site (0.054 um) and row (0.270 um), and the core is inset
1.080 um on every side.

=============================================== ====================
Quantity                                        Value
=============================================== ====================
Routed standard cells and taps, run 011         13,524 um2
Macros (16 x 1,404.5, 5 x 702.2, 2 x 1,556.1)   29,095 um2
Cells, taps and macros                          42,619 um2
Reduced core at 58%, at least                   73,481 um2
Base outline (die)                              232.956 x 348.570 um
East strip, 8% of the width                     18.630 um
Reduced outline (die)                           214.326 x 348.570 um
Reduced core                                    212.166 x 346.410 um
Reduced core area                               73,496 um2
Utilization of the reduced core, run 011 area   58.0%
=============================================== ====================

Before any run had routed, the cell area was taken as 1.24 times the scan
netlist's area, because repair, hold buffers and the clock tree add 8 to
24% on this kit. That first estimate gave 239 by 359 um, the trial outline
of runs 002 to 012.

9.2 Arrangement
---------------

The data flow runs from the west edge to the east and back.

- The port registers, the skid buffer and the report and top-of-book output
  queues stand along the west edge, and the canonicalizer east of them.
- The sixteen level macros form four columns of four at the east, west of
  the strip. Each pair of columns faces its pins into a shared channel at
  least 20 um wide, the bid pair to the west and the ask pair to the east.
  Levels run in order along a channel from the south, so level 0 of both
  sides sits at the south end.
- The four columns of 84 um macros fill all but about 7 um of the core's
  height, so the grid is centred in it, with a band of rows at each end.
- Between the bid and ask pairs lies the engine's spine, which holds the
  engine's control, the queue manager and the shared macros. The four pool
  macros stand two by two at the south end, facing each other across a
  channel of 20 um, with the signature state above them. The two directory
  macros stand at the north end, level with the grid's top, toward the
  canonicalizer. Every fill reads the pool and the level-0 rows and updates
  both rows in one cycle, so the engine lies midway between the sides. A
  trial with the pool west of the grid placed 71 ps worse (run 003).
- No macro lies in the east strip, so every macro keeps its place at the
  outline change.
- Every macro is R0 or MY, so that its pin edge faces its logic. A channel
  beside a macro is at least 14 um wide, so that its rows get taps, or is
  blocked to cells.

9.3 Pins
--------

The pins are placed as follows.

======== ==================================================================
Edge     Pins
======== ==================================================================
West     454 pins, north to south: order link, report link, top-of-book
         link, each with valid and ready or credit first and data bits
         ascending. The order and the pins' positions are recorded in
         ``flow/cob_slice.pin_order`` at freeze and never change
South    ``clk``, ``rst_n`` and the control port
East     Scan ports
======== ==================================================================

9.4 Routing and power
---------------------

Signals route on M1 to M7, and M8 and M9 carry power. The grid has M1 and M2
rails, straps on M5 to M7 that also cross the macros' M4 supply pins, and a
mesh on M8 and M9 fed at the chip's bump positions, which the integration
notes give. The level grid draws 80 of the 101 mW of macro power in about
0.04 mm2, near 2 W/mm2, so its straps and feed pitch are sized for that
density, about 35 um of bump pitch. The static drop limit of 3% of the
supply on each rail is the slice's share, and the chip's grid above it has
its own.

9.5 Spare cells
---------------

Spare cells stand in 46 islands for metal-only changes after tapeout. The
islands lie on a grid of about 35 um over the rows west of the east strip,
so that every row point is within 25 um of one, and their places are
recorded in ``flow/cob_slice.spares``, which ``scripts/write_spares.py``
wrote once from the base floorplan. Each island is two rows of 4.32 um and
holds the cells below, all LVT, 828 cells in all.

============================== ===== =============================================
Cell                           Count Connections
============================== ===== =============================================
``SDFHx1_ASAP7_75t_L``         2     Data input tied low, scan enable on
                                     ``scan_en``, scan input and output in a chain,
                                     clock from the nearest free branch of ``clk``
``NAND2x1``, ``NOR2x1``        4, 4  Inputs tied low, output open
``INVx1``                      2     Input tied low, output open
``AOI22x1``, ``OAI22x1``       1, 1  Inputs tied low, output open
``BUFx2``                      1     Input tied low, output open
``TIELOx1``                    3     Each drives at most 10 spare inputs of its
                                     own island
============================== ===== =============================================

The islands are placed and fixed after global placement and before the
chains are stitched. The spare gates and their tie cells are kept from
repair. The spare flops are left to the tree builder, which stops on a
flop kept from it, and the chain stitcher takes them like any other scan
flop, so the chains stay within 2 flops of each other. A flop on a free
branch of ``clk`` can take ungated core logic in a later change without a
clock gate or a crossing. The project's spare check confirms every island
and connection on the routed layouts (``make check-spares``).

9.6 East strip
--------------

The base outline keeps the east strip free of every cell: its rows end at
the reduced core's east edge (x = 213.246 um), and a placement blockage
covers the strip for global placement. The reduced outline is the base's
routed layout with the strip taken off. Every cell, the clock tree and the
hold cells keep their places, the east pins move with the edge, and only
their nets, and any net that the base routed over the strip, are routed
again. The south pins keep the places that release 1.2 gave them, recorded
in ``flow/cob_slice.south_pins``.

10. Clocking and timing budget
==============================

Every path is planned against 0.851 ns less 25 ps of setup uncertainty and
5% OCV, at SS, 0.63 V and 100 C. Hold is checked at SS and FF with 8 ps of
uncertainty. The macros have only a typical view, which sign-off derates by
10%, so their clock-to-output is budgeted at 240 ps and their input setup
at 55 ps. The constraints derate the macros' setup and hold checks by the
same 10% as their delays, since both come from that view. These macro
figures are estimates. Every macro input also has a 50 ps hold check in
the library, timed as 55 ps, and its hold buffers go on the register side of any
address multiplexer.

The clock enters on the south edge, and section 10.1 gives the plan of
its tree. The paths expected to bind are listed below.

=============================== ===============================================
Path                            Plan
=============================== ===============================================
Order input, 340 ps outside     Port to the skid buffer's register, no logic
Report and top-of-book outputs  Register within about 50 um of the pin
(380 and 425 ps outside)
``rpt_ready``, 380 ps outside   Load enable of the report output register and
                                the queue's read pointer, about 400 ps
Directory compare               Macro output, 110-bit compare of four ways
                                and way select into a register
Register to macro input         Address, data and enables from a register,
                                about 700 ps after the launch edge, less the
                                memories' lead of section 10.1
Row update loop                 New-row register, forwarding multiplexer, 16
                                price compares, fill, insert or remove shift,
                                back to the register
Fill chain                      Pool output's next field to the pool address,
                                one read per cycle
Control port, 4 ns outside      Register to port and port to register
=============================== ===============================================

Synthesis uses LVT and SLVT cells, with SLVT at most 28% of cells. Paths
with slack are swapped back to LVT.

10.1 Clock tree
---------------

The clock of ``clk`` is built to a fixed structure from its pin on the
south edge at x = 108.06 um: a root buffer, a trunk, an H-tree with 16 taps,
a branch at each tap for the free registers and one for each clock gate,
and the tree builder's subtree below each branch. The structure is placed
by script from coordinates and the design's own objects, and the reduced
outline keeps it as the base built it. ``ctl_clk`` keeps the tree
builder's tree, since its 52 registers lie together at the control port.

The taps stand on a grid of 4 by 4 regions over the core west of the east
strip (x 1.08 to 213.246 um, y 1.08 to 347.49 um), each region 53.04 by
86.60 um, with the tap at its centre. A register belongs to the region that
holds its centre. The levels are given below.

============== ============================== ===============================================
Level          Cells                          Plan
============== ============================== ===============================================
Root           ``BUFx24_ASAP7_75t_SL``        At the clock pin. Drives the trunk
Trunk          Wire                           North on M7 to the grid's centre at (107.16,
                                              174.29 um)
H-tree 0 to 3  ``BUFx24_ASAP7_75t_SL``        One buffer at each node. Level 0 splits across
                                              x by 53.04 um, level 1 across y by 86.60 um,
                                              level 2 across x by 26.52 um and level 3 across
                                              y by 43.30 um, so that every branch of a level
                                              has the same length. Each level-3 buffer
                                              drives the two taps of its branch
Free branch    ``BUFx12f_ASAP7_75t_L``        One at each tap, for the region's free
                                              registers and spare flops
Gated branch   ``ICGx3_ASAP7_75t_L`` or       A gate whose registers lie in one region stands
               ``BUFx12f_ASAP7_75t_L``        at that region's tap. A gate whose registers
                                              span regions (``ICGx5_ASAP7_75t_SL``) stands at
                                              the lowest H-tree node that covers them, on
                                              that node's input, and drives a gated copy of
                                              the H-tree below the node to a branch buffer
                                              at each tap that has some of its registers
Subtrees       LVT ``BUFx2`` to ``BUFx24``    The tree builder's subtree below each branch,
                                              with leaves of up to 40 registers within
                                              50 um
Evening        ``BUFx12f``, then ``BUFx2``    A chain behind the root of each branch that is
                                              more than 13 ps early at the tree stage, to
                                              the latest branch
Memory leads   ``BUFx12f``, then ``BUFx2``    One buffer at the tap of the memory's region
                                              for each memory, delayed by a chain ahead of
                                              it until it leads its capture registers by at
                                              most 85 ps at the tree stage
============== ============================== ===============================================

The trunk, H-tree and gated copies are fixed at the free site nearest
their node, and their wires keep to M6 and M7 at twice the spacing and the
default width. The memories' clock wires take the same rule without the
layer range, since they end on M4. The kit's width table allows M7 wires
of 0.032 or 0.160 um. The wide wire was tried and given up, because the
sign-off extraction, whose rules hold the default width alone, gave it
about twice the resistance that the router's extraction did, so the two
read the structure up to 18 ps apart at FF and hold repair missed what
sign-off saw (run record 020).
Every cell of the structure is kept from repair. The trunk and H-tree use
SLVT buffers, because the LVT structure put the mean insertion over 400 ps
at SS.

Every register passes the root, the four H-tree levels (or the gate and
its gated copy in their place), a branch and the builder's subtree. The
evening chains add up to four levels to the earliest branches. The plan
first had each gate copied into every region of its registers. The
equivalence checker proved no layout with copied gates, neither this
structure's copies nor the tree builder's own, within its 25-minute
budget, so each gate stands once, at the node that covers its registers,
and the tree below it is copied instead. The two gates of the level engine,
with 2,074 registers each, stand at the centre.

The tree stage evens the branches on global routes. Global routes read the
branches up to 26 ps apart from the extracted routes, so after detailed
routing each branch whose registers' mean is more than 4 ps later than the
earliest branch's is sped up by moving its buffers from LVT to SLVT, a
level at a time from its root down. An LVT and an SLVT buffer of one size
share their footprint and pins, so no wire changes. A memory that then
leads its capture registers by less than 60 ps at SS is sped up the same
way, its lead buffer first and then the chain ahead of it. Hold is
repaired after this, on the extracted routes.

The delay of each level is given below. The figures are the arrivals that
the timer gave on the extracted routes of run 099 of run record 020,
averaged over the nodes of a level, not a derivation made before the first
tree run. The branch-to-register figure is that of the branches after the
threshold evening. The mean at SS was 7 ps over the 340 ps that the plan
aimed at. The present layouts, whose tree also clocks the pool's row
copies, give 349.6 ps at SS and 243.2 ps at FF (run 105 of run record
021), and the miss is listed among the open items.

============================== ========== ==========
Level                          SS (ps)    FF (ps)
============================== ========== ==========
Port driver and pin wire       19         9
Root and trunk                 60         49
H-tree levels 0 to 3           159        116
Branch, chain and subtree      109        67
Mean insertion at registers    347        241
============================== ========== ==========

Every memory input has a 50 ps hold check (55 ps derated), while a
memory's data leaves 240 ps after its edge. With the memories' clock pins
clocked with the registers, 3,295 hold cells stood in front of the memory
inputs alone (run record 014). Each memory is therefore clocked ahead of
the registers that capture its outputs, by 60 ps planned at SS, which is
about 30 ps at FF, and the memory-input hold cells are planned on a lead of
at least 30 ps at FF. A register's path into a memory loses the lead from
its setup slack, and a memory read gains it. The level macros' rows are
captured by registers behind the level engine's gates, so the lead is set
macro by macro against its own capture registers. The extracted routes
give the leads up to 26 ps less than global routes, so the tree stage aims
12 ps above the planned lead.

The reduced outline keeps the base's whole tree, its hold cells and every
other cell, so both revisions have one insertion delay.
