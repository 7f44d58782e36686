.. ============================================================================
..  interface.rst  Behaviour seen at the ports and registers
.. ============================================================================

====================================
Canary-COB slice interface behaviour
====================================

1. Design
=========

The slice takes order and cancel words on its order link and answers each
with report words on its report link and, where a book's best level
changes, with top-of-book words on its top-of-book link. A host reads and
writes its registers through the control port. The word layouts, the reject
reasons and the register map are given in the specification (sections 3
and 5). This document states what a user sees at the ports and registers
in normal operation, and what happens wherever two requests meet on one
address or resource.

2. Normal operation
===================

2.1 Order of effects
--------------------

Every accepted order word takes effect completely and in the order of
acceptance, as if it were alone in the slice. Its reports are the fills
that it makes, in order, and then exactly one acknowledgement or reject.
The reports of different order words never interleave, and they leave in
the order in which the words were accepted. A top-of-book word reflects the
book after the order word that caused it and after every earlier one.

2.2 Rates and latency
---------------------

The figures below hold with ``rpt_ready`` high, each credit returned in
the cycle after its word and intake enabled, whether ``MODE.CANCEL_ONLY`` is
0 or 1.

================================= ===========================================
Quantity                          Value
================================= ===========================================
Order words accepted              One every two cycles, on any signature mix
                                  (open fault on levels whose pool entries
                                  lie in one macro, integration notes
                                  section 4.3)
Cycles added by fills             One for each fill beyond the first
Report words transferred          One on every edge while words wait
First report after acceptance     At most 15 cycles on an idle slice (every
                                  report and top-of-book word of earlier
                                  order words sent, and ``rpt_ready`` high
                                  until the first report)
``ord_ready`` after a core reset  Low for the reset and the 256-cycle sweep
``ctl_ack`` after ``ctl_req``     At most 12 ``ctl_clk`` cycles
================================= ===========================================

``ord_ready`` is driven from a register. It can be high in a cycle in which
the slice has just taken a word, because a two-entry buffer stands behind
it, and it falls in the cycle after the buffer fills.

3. Meeting requests
===================

3.1 Books, directory and pool
-----------------------------

The cases below are resolved by the order of acceptance alone. None of them
stalls the link or changes a report other than as listed.

=========================================== ========================================================
Requests that meet                          Outcome
=========================================== ========================================================
Two orders of one signature, two cycles     The second sees the first's levels, aggregates, level
apart                                       counts and sequence numbers. A fill by the second of an
                                            order that the first rested is a normal fill
Two new strategies of one directory set,    The first takes the lowest invalid way and the second
two cycles apart                            the next. Both keys stay in the directory
An order of a strategy whose first order    The second hits the way that the first allocated
is two cycles ahead
A fifth new strategy of a set with four     Rejected with reason 5. Ways are freed only by a
valid ways                                  directory clear
Two orders that fill the same resting       The first fills it first. The second sees the quantity
order                                       that the first left, and the next order in the list
                                            once the first filled it completely
A cancel and a crossing order of the same   Whichever was accepted first acts. A cancel after a
resting order                               complete fill is rejected with reason 9, or with reason
                                            10 once the handle belongs to another order. A crossing
                                            order after the cancel does not trade with it
An append to a level and a crossing order   The crossing order fills the existing orders and then
two cycles later                            the appended one, in arrival order
Cancels of neighbouring orders of one       Each unlinks its own order. The list stays in arrival
level, two cycles apart                     order with the rest of its orders
A remainder that would rest in the tail's   It takes another macro's free entry if one exists, else
pool macro                                  the tail's own. Reason 8 only when no entry is free
Two remainders that would each create a     The first is inserted. The second is rejected with
level in a row with one free level          reason 6 unless it joins the first's price
A remainder that would take a level's       Rejected with reason 7, and the fills before it stand
aggregate past 1,048,575
=========================================== ========================================================

3.2 Links
---------

The cases below involve the links' flow control.

=========================================== ========================================================
Requests that meet                          Outcome
=========================================== ========================================================
``rpt_ready`` low while reports wait        Words wait in the report queue. When it cannot hold the
                                            next update's words the engine stalls, and
                                            ``ord_ready`` falls once the pipeline and the input
                                            buffer are full. No word is lost or reordered
No top-of-book credit while words wait      Words wait in their queue. No order starts while the
                                            queue has room for fewer than two more words, so the
                                            reports of later order words stop too. Sending resumes
                                            one word a cycle as credits return
A credit returned in a cycle in which a     The count is unchanged
word is sent
A credit that would take the count past 8   Ignored, and ``STATUS.credit_error`` is set until
                                            written with 1
A credit past 8 and a write of 1 to         The later one decides, and in the same cycle the bit
``STATUS`` bit 2 close together             stays set. The credit sets the bit at the second
                                            ``clk`` edge after the one that samples it
Credits during a core reset or the sweep    Ignored, and ``STATUS.credit_error`` is not set. The
                                            count is 8 when the sweep ends
``ord_valid`` high through a core reset     Not accepted while the synchronized reset is asserted
                                            or the sweep runs. Accepted in the first cycle in which
                                            ``ord_ready`` is high again
=========================================== ========================================================

3.3 Control port and traffic
----------------------------

The cases below involve the control port while orders flow.

=========================================== ========================================================
Requests that meet                          Outcome
=========================================== ========================================================
A counter read while its count changes      The value is the count at the core cycle in which the
                                            access is performed. Counters of words transferred match
                                            the words seen on the link once it is idle
``ENABLE`` cleared during traffic           ``ord_ready`` falls within three cycles of the access,
                                            and is low at every ``clk`` edge after ``ctl_ack``
                                            rises for the write. Words already accepted complete
                                            and report normally
Directory clear during traffic              Intake stops, every accepted word completes, the ways of
                                            empty books are freed, and intake resumes.
                                            ``STATUS.clear`` is high meanwhile. ``ord_ready``
                                            falls within three cycles of the access, as for
                                            ``ENABLE``, so the clear follows every order word
                                            accepted before then and precedes every word accepted
                                            after ``ord_ready`` rises again
Directory clear during the sweep            It starts once the sweep has ended
A control request across a core reset       A write whose ``ctl_ack`` rises before ``rst_n`` falls
                                            is lost in the reset. One requested after the reset is
                                            asserted inside the slice lands in the reset registers.
                                            Between these it may do either
A control reset during a request            The request may or may not have been performed, never
                                            twice, and its acknowledge is not delivered. The host
                                            repeats it after the reset
A request in the first ``ctl_clk`` cycle    Served normally
after a control reset
=========================================== ========================================================

3.4 Cancel-only mode
--------------------

``MODE.CANCEL_ONLY`` refuses new orders with reason 11 (specification
section 4.5). It is read once for each order word, in the order of
acceptance, so one switch point in the order sequence divides the words
that saw its old value from those that saw the new one. Only a new order
that passes the checks of reasons 1 to 4 shows which value it saw. The
cases below involve the mode.

=========================================== ========================================================
Requests that meet                          Outcome
=========================================== ========================================================
``MODE`` written with a new value during    Every order word accepted at a ``clk`` edge after
traffic                                     ``ctl_ack`` rises for the write sees the new value.
                                            Every order word whose acknowledgement or reject was
                                            transferred before ``ctl_req`` rose for the write saw
                                            the old value. Between these bounds the switch point
                                            may fall anywhere, but only once
``ENABLE`` cleared while ``CANCEL_ONLY`` is ``ord_ready`` falls as in section 3.3. Every new order
1 and new orders are in flight              already accepted that passes the checks of reasons 1
                                            to 4 is rejected with reason 11 and none trades
``ENABLE`` written with 1 while             ``MODE`` keeps its value. New orders are still
``CANCEL_ONLY`` is 1                        rejected with reason 11
A new order that fails a check of reasons 1 The lowest failing reason of 1 to 4 is given, not 11.
to 4 while ``CANCEL_ONLY`` is 1             An off-tick price gives reason 2
A new strategy of a set with four valid     Rejected with reason 11, not 5. The directory is
ways while ``CANCEL_ONLY`` is 1             unchanged
A new order that would cross resting orders Rejected with reason 11. No fill, no top-of-book word,
while ``CANCEL_ONLY`` is 1                  and the book, pool and signature word are unchanged
A new strategy rejected with reason 11, and It takes a directory way then, as any new strategy
sent again after ``CANCEL_ONLY`` is cleared does, because the reject allocated none
A cancel or a malformed word while          Handled as with the mode at 0
``CANCEL_ONLY`` is 1
=========================================== ========================================================

4. Resets seen at the ports
===========================

The port behaviour of each reset alone is listed below. A synchronized reset
follows its input by two edges of its clock, on assertion and release.

============= ===================================================================
Reset         Seen at the ports
============= ===================================================================
``rst_n``     ``ord_ready``, ``rpt_valid`` and ``tob_valid`` low from the second
              ``clk`` edge of the reset. Words in flight are dropped without
              reports. The sweep ends at the 256th ``clk`` edge after the
              synchronized release. Credits sampled after it are counted, and
              ``ord_ready`` is first high at the 258th edge when ``ENABLE``
              is 1 and no clear is pending. Registers read their reset
              values, and the order sequence number restarts at zero.
              ``MODE`` reads 0
``ctl_rst_n`` ``ctl_ack`` low from the second ``ctl_clk`` edge of the reset. The
              order, report and top-of-book links are unaffected, and
              ``MODE`` keeps its value
============= ===================================================================
