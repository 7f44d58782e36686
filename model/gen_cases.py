#!/usr/bin/env python3
# ============================================================================
#  gen_cases.py  Testbench case files from the reference model
# ============================================================================

import argparse
import os
import random

import cob_model as model
from cob_model import BID, ASK, NEW, CANCEL

# ----------------------------------------------------------------------------
#  Commands
# ----------------------------------------------------------------------------

ORDER        = 0x01
DRAIN        = 0x02
CTL_WRITE    = 0x03
CTL_READ     = 0x04
CORE_RESET   = 0x05
CTL_RESET    = 0x06
RPT_MODE     = 0x07
TOB_MODE     = 0x08
EXTRA_CREDIT = 0x09
WAIT         = 0x0A
END          = 0xFF

FULL_MASK    = 0xFFFFFFFF

# Core cycles that the bench spends on a control access, a drain and a reset,
# used only for the size estimate that is printed.
CYCLES_CONTROL = 300
CYCLES_DRAIN   = 60
CYCLES_RESET   = 300

# Registers whose value does not depend on order words in flight.
STEADY_REGISTERS = (model.ADDRESS_ID, model.ADDRESS_ENABLE, model.ADDRESS_CONTROL)


def command(op, arg=0, data=0):
    return "%02x%06x%064x" % (op, arg, data)


# ----------------------------------------------------------------------------
#  Strategies
# ----------------------------------------------------------------------------

class Strategy:
    """A strategy in canonical form: legs sorted, ratios reduced, first leg buys."""

    def __init__(self, legs):
        self.legs = sorted(legs)
        assert self.legs[0][2] == 0
        self.set = model.directory_set(self.legs)
        self.largest_ratio = max(ratio for _, ratio, _ in self.legs)

    def legs_for(self, side, scale=1):
        return [(instrument, ratio * scale, leg_side ^ side)
                for instrument, ratio, leg_side in self.legs]

    def word(self, side, price, quantity, tag, scale=1, rng=None,
             opcode=NEW, handle=0):
        """Order word for a canonical side and price and a quantity as sent."""
        legs = self.legs_for(side, scale)
        if rng is not None:
            rng.shuffle(legs)
        sent_price = (price if side == BID else -price) * scale
        return model.order_word(opcode, legs, sent_price, quantity, tag, handle)


def find_strategies(target_set, count, first_instrument, leg_count=1):
    """Strategies of one directory set, from consecutive instruments."""
    found = []
    instrument = first_instrument
    while len(found) < count:
        legs = [(instrument + 7 * i, 1 + (i % 2), i % 2) for i in range(leg_count)]
        strategy = Strategy(legs)
        if strategy.set == target_set:
            found.append(strategy)
        instrument += 1
    return found


def cancel_of(word, handle, quantity=None):
    """Cancel word that repeats an order word's legs, price and tag."""
    word &= ~0x3
    word &= ~(((1 << 10) - 1) << 188)
    word |= CANCEL | handle << 188
    if quantity is not None:
        word &= ~(((1 << 20) - 1) << 144)
        word |= model.unsigned(quantity, 20) << 144
    return word


def with_tag(word, tag):
    word &= ~(((1 << 24) - 1) << 164)
    return word | tag << 164


# ----------------------------------------------------------------------------
#  Run
# ----------------------------------------------------------------------------

class Resting:

    def __init__(self, word, report, strategy):
        self.word      = word
        self.signature = report["signature"]
        self.side      = report["side"]
        self.price     = report["price"]
        self.tag       = report["tag"]
        self.handle    = report["handle"]
        self.strategy  = strategy


class Run:

    def __init__(self, name, levels):
        self.name      = name
        self.model     = model.Slice(levels)
        self.levels    = levels
        self.stim      = []
        self.reports   = []
        self.tobs      = []
        self.index     = []
        self.live      = {}
        self.dead      = []
        self.next_tag  = 1
        self.tob_mode  = 0
        self.held      = 0
        self.drained   = True
        self.cycles    = 0

    # ------------------------------------------------------------------------
    #  Orders
    # ------------------------------------------------------------------------

    def tag(self):
        tag = self.next_tag
        self.next_tag += 1
        return tag

    def order(self, word, gap=0, strategy=None):
        assert self.model.enable, "order while intake is disabled"
        reports, tobs = self.model.order(word)
        self.stim.append(command(ORDER, gap, word))
        self.reports.extend(reports)
        self.tobs.extend(tobs)
        self.index.append((len(reports), len(tobs)))
        self.drained = False
        self.cycles += 2 + gap + max(0, len(reports) - 2)
        self.settle()

        fields = [model.report_fields(report) for report in reports]
        for report in fields:
            if report["kind"] == model.ACK_REST:
                self.live[report["handle"]] = Resting(word, report, strategy)
            elif report["kind"] == model.FILL and report["filled"]:
                self.dead.append(self.live.pop(report["handle"]))
            elif report["kind"] == model.ACK_CANCEL:
                self.dead.append(self.live.pop(report["handle"]))
        return fields

    def new(self, strategy, side, price, quantity, scale=1, gap=0, rng=None):
        word = strategy.word(side, price, quantity, self.tag(), scale, rng)
        return self.order(word, gap, strategy)

    def cancel(self, handle, gap=0, quantity=None):
        resting = self.live[handle]
        word = cancel_of(resting.word, handle, quantity)
        return self.order(word, gap, resting.strategy)

    def expect(self, reports, kind, reason=0, fills=None):
        """Checks that a directed case does what it was built for."""
        last = reports[-1]
        assert last["kind"] == kind and last["reason"] == reason, \
            "%s: expected kind %d reason %d, got %s" % (self.name, kind, reason, last)
        if fills is not None:
            count = sum(1 for report in reports if report["kind"] == model.FILL)
            assert count == fills, "%s: expected %d fills, got %d" % (self.name, fills, count)
        return last

    def signature(self, strategy):
        canonical = model.Canonical(strategy.word(BID, 0, 1, 0))
        return self.model.lookup(canonical)

    def book(self, strategy):
        signature = self.signature(strategy)
        if signature is None:
            return None
        return self.model.books[signature]

    # ------------------------------------------------------------------------
    #  Bench commands
    # ------------------------------------------------------------------------

    def drain(self):
        assert self.model.tob_backlog == 0, "drain with top-of-book words held back"
        self.stim.append(command(DRAIN))
        self.drained = True
        self.cycles += CYCLES_DRAIN

    def ctl_write(self, address, data):
        self.stim.append(command(CTL_WRITE, address, data))
        if address & 0xFFC == model.ADDRESS_CONTROL and data & 1:
            assert self.drained, "directory clear needs a drain first"
        self.model.ctl_write(address, data)
        self.cycles += CYCLES_CONTROL

    def ctl_read(self, address, mask=FULL_MASK):
        if mask and address & 0xFFC not in STEADY_REGISTERS:
            assert self.drained, "register read in traffic must be masked"
        expected = self.model.ctl_read(address) & mask
        self.stim.append(command(CTL_READ, address, mask << 32 | expected))
        self.cycles += CYCLES_CONTROL
        return expected

    def core_reset(self, cycles=8):
        assert cycles >= 4
        self.stim.append(command(CORE_RESET, cycles))
        self.model.reset()
        self.live.clear()
        self.dead.clear()
        self.drained = True
        self.cycles += CYCLES_RESET

    def ctl_reset(self, cycles=4, in_access=False):
        self.stim.append(command(CTL_RESET, cycles, int(in_access)))
        self.cycles += cycles * 12

    def rpt_mode(self, mode, probability=0, seed=0, cycles=0):
        if mode == 1:
            data = probability | seed << 8
        elif mode == 2:
            data = cycles
            self.cycles += cycles
        else:
            data = 0
        self.stim.append(command(RPT_MODE, mode, data))

    def set_tob_mode(self, mode):
        self.stim.append(command(TOB_MODE, mode))
        if mode == 2:
            self.model.return_credits(self.held)
            self.held = 0
        self.tob_mode = mode
        self.settle()

    def extra_credit(self, count):
        self.stim.append(command(EXTRA_CREDIT, count))
        self.model.return_credits(count)
        self.settle()

    def wait(self, cycles):
        self.stim.append(command(WAIT, cycles))
        self.cycles += cycles

    def settle(self):
        """Top-of-book words sent and credits returned as the bench behaves."""
        while True:
            sent = self.model.send_tob()
            if not sent:
                return
            if self.tob_mode == 1:
                self.held += sent
            else:
                self.model.return_credits(sent)

    # ------------------------------------------------------------------------
    #  Files
    # ------------------------------------------------------------------------

    def write(self, directory):
        orders = len(self.index)
        total = len(self.reports) | len(self.tobs) << 32 | orders << 64
        lines = self.stim + [command(END, 0, total)]
        reports = ["%032x" % word for word in self.reports] or ["0" * 32]
        tobs = ["%016x" % word for word in self.tobs] or ["0" * 16]
        index = []
        for report_count, tob_count in self.index:
            assert report_count < 1 << 16 and tob_count < 1 << 16
            index.append("%04x%04x" % (report_count, tob_count))
        index = index or ["0" * 8]

        for suffix, content in (("stim", lines), ("rpt", reports),
                                ("tob", tobs), ("idx", index)):
            path = os.path.join(directory, "%s.%s" % (self.name, suffix))
            with open(path, "w") as handle:
                handle.write("\n".join(content) + "\n")


# ----------------------------------------------------------------------------
#  Latency run
# ----------------------------------------------------------------------------

def run_latency(run):
    simple = Strategy([(0x01010, 1, 0)])
    spread = Strategy([(0x01020, 1, 0), (0x01021, 2, 1)])

    def single(build):
        run.drain()
        return build()

    # Rests, fills and multi-fills
    single(lambda: run.new(simple, BID, 100, 10))
    single(lambda: run.new(simple, BID, 100, 5))
    run.expect(single(lambda: run.new(simple, ASK, 100, 4)), model.ACK_DONE, fills=1)
    run.expect(single(lambda: run.new(simple, ASK, 99, 11)), model.ACK_DONE, fills=2)
    single(lambda: run.new(simple, ASK, 101, 3))
    run.expect(single(lambda: run.new(simple, BID, 102, 10)), model.ACK_REST, fills=1)
    single(lambda: run.new(spread, BID, -40, 6, scale=2))
    run.expect(single(lambda: run.new(spread, ASK, -40, 12)), model.ACK_DONE, fills=1)

    # Cancels of head, middle and tail
    handles = []
    for quantity in (3, 4, 5):
        report = single(lambda: run.new(simple, BID, 97, quantity))[-1]
        handles.append(report["handle"])
    run.expect(single(lambda: run.cancel(handles[1])), model.ACK_CANCEL)
    run.expect(single(lambda: run.cancel(handles[2])), model.ACK_CANCEL)
    run.expect(single(lambda: run.cancel(handles[0])), model.ACK_CANCEL)

    # Multi-fill across two levels
    single(lambda: run.new(simple, ASK, 103, 2))
    single(lambda: run.new(simple, ASK, 103, 1))
    single(lambda: run.new(simple, ASK, 104, 2))
    run.expect(single(lambda: run.new(simple, BID, 104, 5)), model.ACK_DONE, fills=3)

    # Early rejects
    legs = simple.legs_for(BID)
    malformed = [
        model.order_word(2, legs, 100, 1, run.tag()),
        model.order_word(3, legs, 100, 1, run.tag()),
        model.order_word(NEW, [(0x01030, 0, 0)], 100, 1, run.tag()),
        model.order_word(NEW, [(0x01031, 1, 0), (0x01031, 2, 1)], 100, 1, run.tag()),
    ]
    for word in malformed:
        run.expect(single(lambda: run.order(word)), model.REJECT, model.MALFORMED)
    run.expect(single(lambda: run.order(spread.word(BID, 0, 1, run.tag(), 2)
                                        + (1 << 112))), model.REJECT, model.OFF_TICK)
    run.expect(single(lambda: run.new(simple, BID, 1 << 23, 1)),
               model.REJECT, model.PRICE_RANGE)
    run.expect(single(lambda: run.new(simple, BID, 100, 0)),
               model.REJECT, model.QUANTITY_RANGE)
    run.expect(single(lambda: run.new(spread, BID, 100, 1 << 19, scale=2)),
               model.REJECT, model.QUANTITY_RANGE)

    crowded = find_strategies(7, 5, 0x01100)
    for strategy in crowded[:4]:
        single(lambda: run.new(strategy, BID, 50, 1))
    run.expect(single(lambda: run.new(crowded[4], BID, 50, 1)), model.REJECT, model.SET_FULL)

    # Later rejects
    single(lambda: run.new(simple, BID, 90, 600000))
    run.expect(single(lambda: run.new(simple, BID, 90, 600000)), model.REJECT, model.AGGREGATE)
    stale = run.dead[0]
    run.expect(single(lambda: run.order(cancel_of(stale.word, stale.handle))),
               model.REJECT, model.UNKNOWN_HANDLE)
    resting = next(iter(run.live.values()))
    run.expect(single(lambda: run.order(with_tag(cancel_of(resting.word, resting.handle),
                                                 run.tag()))),
               model.REJECT, model.TAG_MISMATCH)
    unknown = Strategy([(0x01040, 1, 0)])
    run.expect(single(lambda: run.order(unknown.word(BID, 5, 1, run.tag(), opcode=CANCEL))),
               model.REJECT, model.UNKNOWN_HANDLE)
    run.drain()


# ----------------------------------------------------------------------------
#  Directed run
# ----------------------------------------------------------------------------

def block_r2(run):
    """Two new strategies of one set, two cycles apart."""
    first, second = find_strategies(11, 2, 0x02000, leg_count=2)
    run.new(first, BID, 200, 10)
    run.new(second, BID, 300, 10)
    assert run.signature(first) != run.signature(second)
    run.expect(run.new(first, ASK, 200, 4), model.ACK_DONE, fills=1)
    run.expect(run.new(second, ASK, 300, 4), model.ACK_DONE, fills=1)
    run.new(first, ASK, 210, 5)
    run.new(second, ASK, 310, 5)
    run.expect(run.new(first, BID, 210, 5), model.ACK_DONE, fills=1)
    run.expect(run.new(second, BID, 310, 5), model.ACK_DONE, fills=1)

    third, fourth = find_strategies(12, 2, 0x02100, leg_count=3)
    run.new(third, ASK, -20, 3)
    run.new(fourth, ASK, -30, 3)
    run.expect(run.new(third, BID, -20, 3), model.ACK_DONE, fills=1)
    run.expect(run.new(fourth, BID, -30, 3), model.ACK_DONE, fills=1)
    run.drain()


def block_r3(run):
    """Same-signature pairs at full rate."""
    strategy = Strategy([(0x02200, 1, 0), (0x02210, 1, 1)])
    run.new(strategy, BID, 50, 10)
    run.new(strategy, ASK, 60, 10)
    for step in range(12):
        price = 51 + step % 4
        run.new(strategy, BID, price, 5)
        run.expect(run.new(strategy, ASK, price, 5), model.ACK_DONE, fills=1)
        run.new(strategy, ASK, 59 - step % 3, 3)
        handle = run.new(strategy, ASK, 58 - step % 3, 2)[-1]["handle"]
        run.cancel(handle)
        run.expect(run.new(strategy, BID, 59 - step % 3, 3), model.ACK_DONE, fills=1)
    run.drain()


def block_r5(run):
    """Pool reads after writes of the previous order."""
    strategy = Strategy([(0x02300, 1, 0)])
    run.new(strategy, BID, 70, 10)
    run.new(strategy, BID, 70, 5)
    run.drain()
    run.expect(run.new(strategy, ASK, 70, 4), model.ACK_DONE, fills=1)
    reports = run.new(strategy, ASK, 70, 10)
    run.expect(reports, model.ACK_DONE, fills=2)
    assert reports[0]["quantity"] == 6 and reports[1]["quantity"] == 4
    run.drain()

    handle = run.new(strategy, BID, 71, 8)[-1]["handle"]
    run.drain()
    run.cancel(handle)
    run.expect(run.new(strategy, ASK, 71, 8), model.ACK_REST, fills=0)
    run.drain()


def block_r7(run):
    """Level aggregate at the quantity limit."""
    strategy = Strategy([(0x02400, 1, 0), (0x02401, 3, 0)])
    run.new(strategy, BID, 80, 600000)
    run.expect(run.new(strategy, BID, 80, 600000), model.REJECT, model.AGGREGATE)
    run.expect(run.new(strategy, ASK, 80, 1000000), model.ACK_REST, fills=1)
    run.new(strategy, BID, 79, 524288)
    run.expect(run.new(strategy, BID, 79, 524288), model.REJECT, model.AGGREGATE)
    run.expect(run.new(strategy, BID, 79, 524287), model.ACK_REST)
    run.drain()


def block_r8(run):
    """Quantity scaled by the ratio divisor."""
    strategy = Strategy([(0x02500, 1, 0), (0x02501, 1, 1)])
    run.new(strategy, ASK, 15, 20)
    reports = run.new(strategy, BID, 15, 10, scale=2)
    run.expect(reports, model.ACK_DONE, fills=1)
    assert reports[0]["quantity"] == 20

    wide = Strategy([(0x02510, 1, 0), (0x02511, 1, 1)])
    run.expect(run.new(wide, BID, 2, 16644, scale=63), model.ACK_REST)
    run.expect(run.new(wide, BID, 1, 16645, scale=63), model.REJECT, model.QUANTITY_RANGE)
    run.expect(run.new(wide, ASK, 2, 16644, scale=63), model.ACK_DONE, fills=1)
    run.drain()


def block_c1(run):
    """Late cancels of reused and free handles."""
    strategy = Strategy([(0x02600, 1, 0)])
    first = run.new(strategy, ASK, 90, 4)[-1]
    run.new(strategy, ASK, 90, 6)
    run.expect(run.new(strategy, BID, 90, 4), model.ACK_DONE, fills=1)
    reused = run.new(strategy, ASK, 95, 7)[-1]
    assert reused["handle"] == first["handle"]
    stale = run.dead[-1]
    run.expect(run.order(cancel_of(stale.word, stale.handle)), model.REJECT, model.TAG_MISMATCH)

    free = next(handle for handle in range(model.POOL_ENTRIES)
                if handle not in run.model.pool)
    live = next(resting for resting in run.live.values() if resting.price == 90)
    run.expect(run.order(with_tag(cancel_of(live.word, free), run.tag())),
               model.REJECT, model.UNKNOWN_HANDLE)
    run.drain()


def block_c2(run):
    """Append followed at once by an order that takes both."""
    strategy = Strategy([(0x02700, 2, 0), (0x02710, 1, 1)])
    run.new(strategy, ASK, 40, 3)
    run.drain()
    run.new(strategy, ASK, 40, 4)
    reports = run.new(strategy, BID, 40, 7)
    run.expect(reports, model.ACK_DONE, fills=2)
    run.drain()


def block_c3(run):
    """Directory clear keeps ways with resting orders."""
    first, second, third = find_strategies(21, 3, 0x02800)
    asks = [run.new(first, ASK, 30 + i, 2)[-1]["handle"] for i in range(3)]
    assert run.signature(first) % 4 == 0
    run.drain()
    run.ctl_write(model.ADDRESS_CONTROL, 1)
    run.drain()

    run.expect(run.new(second, BID, 40, 2), model.ACK_REST, fills=0)
    assert run.signature(second) % 4 == 1
    for handle in asks:
        run.cancel(handle)
    run.drain()
    run.ctl_write(model.ADDRESS_CONTROL, 1)
    run.drain()

    run.expect(run.new(third, ASK, 10, 1), model.ACK_REST)
    assert run.signature(third) % 4 == 0
    run.expect(run.new(first, ASK, 35, 1), model.ACK_REST)
    assert run.signature(first) % 4 == 2
    run.drain()


def block_edges(run):
    """Price range edges, ratio 63 and malformed legs."""
    edge = [Strategy([(0x02900 + i, 1, 0)]) for i in range(4)]
    run.expect(run.new(edge[0], BID, model.PRICE_MAX, 1), model.ACK_REST)
    run.expect(run.new(edge[1], BID, model.PRICE_MIN, 1), model.ACK_REST)
    run.expect(run.new(edge[2], ASK, model.PRICE_MAX, 1), model.ACK_REST)
    run.expect(run.new(edge[3], ASK, model.PRICE_MIN, 1), model.ACK_REST)
    run.expect(run.new(edge[0], BID, model.PRICE_MAX + 1, 1), model.REJECT, model.PRICE_RANGE)
    run.expect(run.new(edge[0], BID, model.PRICE_MIN - 1, 1), model.REJECT, model.PRICE_RANGE)

    # Negation overflow
    inverse = model.order_word(NEW, [(0x02900, 1, 1)], model.PRICE_MIN, 1, run.tag())
    run.expect(run.order(inverse), model.REJECT, model.PRICE_RANGE)
    inverse = model.order_word(NEW, [(0x02900, 1, 1)], -(1 << 31), 1, run.tag())
    run.expect(run.order(inverse), model.REJECT, model.PRICE_RANGE)
    scaled = model.order_word(NEW, [(0x02900, 2, 0), (0x02901, 2, 1)], 1 << 24, 1, run.tag())
    run.expect(run.order(scaled), model.REJECT, model.PRICE_RANGE)
    scaled = model.order_word(NEW, [(0x02900, 2, 0), (0x02901, 2, 1)], (1 << 24) - 2, 1,
                              run.tag())
    run.expect(run.order(scaled), model.ACK_REST)

    # Ratio 63
    wide = Strategy([(0x02910, 63, 0), (0x02911, 1, 1), (0x02912, 62, 0)])
    run.expect(run.new(wide, BID, 12, 3), model.ACK_REST)
    run.expect(run.new(wide, ASK, 12, 3, rng=random.Random(3)), model.ACK_DONE, fills=1)

    # Malformed and lowest reason first
    legs = [(0x02920, 1, 0), (0x02921, 2, 1), (0x02922, 3, 0), (0x02921, 4, 1)]
    run.expect(run.order(model.order_word(NEW, legs, 10, 1, run.tag())),
               model.REJECT, model.MALFORMED)
    run.expect(run.order(model.order_word(CANCEL, legs, 10, 1, run.tag(), 5)),
               model.REJECT, model.MALFORMED)
    run.expect(run.order(model.order_word(NEW, legs[:3], 10, 1, run.tag())), model.ACK_REST)
    legs = [(0x02930, 2, 0), (0x02931, 0, 1)]
    run.expect(run.order(model.order_word(NEW, legs, 3, 0, run.tag())),
               model.REJECT, model.MALFORMED)
    legs = [(0x02930, 2, 0), (0x02931, 4, 1)]
    run.expect(run.order(model.order_word(NEW, legs, (1 << 24) + 1, 0, run.tag())),
               model.REJECT, model.OFF_TICK)
    run.expect(run.order(model.order_word(NEW, legs, 1 << 24, 0, run.tag())),
               model.REJECT, model.PRICE_RANGE)
    run.expect(run.order(model.order_word(NEW, legs, 2, 0, run.tag())),
               model.REJECT, model.QUANTITY_RANGE)

    # Unused legs and reserved bits
    garbage = [(0x02940, 1, 0), (0x02941, 0, 1), (0x02940, 63, 1), (0xFFFFF, 7, 1)]
    word = model.order_word(NEW, garbage, 10, 2, run.tag(), handle=0x3FF, leg_count=1,
                            reserved=(1 << 58) - 1)
    run.expect(run.order(word), model.ACK_REST)
    run.drain()


def block_cancels(run):
    """Cancel checks in their order."""
    strategy = Strategy([(0x02A00, 1, 0), (0x02A01, 1, 1)])
    handles = [run.new(strategy, BID, 60, 5 + i)[-1]["handle"] for i in range(5)]
    run.expect(run.cancel(handles[2], quantity=0), model.ACK_CANCEL)
    run.expect(run.cancel(handles[4]), model.ACK_CANCEL)
    run.expect(run.cancel(handles[0], quantity=999), model.ACK_CANCEL)
    resting = run.live[handles[1]]
    word = cancel_of(resting.word, handles[1])
    run.expect(run.order(word ^ (1 << 112)), model.REJECT, model.UNKNOWN_HANDLE)
    missing = Strategy([(0x02A10, 1, 0)])
    run.expect(run.order(missing.word(BID, 60, 1, run.tag(), opcode=CANCEL, handle=handles[1])),
               model.REJECT, model.UNKNOWN_HANDLE)
    run.expect(run.order(strategy.word(BID, 60, 1, run.tag(), scale=2, opcode=CANCEL,
                                       handle=handles[1]) + (1 << 112)),
               model.REJECT, model.OFF_TICK)
    run.expect(run.cancel(handles[1]), model.ACK_CANCEL)
    run.expect(run.cancel(handles[3]), model.ACK_CANCEL)
    run.drain()


def block_set_full(run):
    """A fifth strategy of one set."""
    crowded = find_strategies(33, 5, 0x02B00, leg_count=2)
    for strategy in crowded[:4]:
        run.new(strategy, BID, 5, 1)
    reports = run.new(crowded[4], BID, 5, 1)
    run.expect(reports, model.REJECT, model.SET_FULL)
    run.expect(run.order(crowded[4].word(BID, 5, 1, run.tag(), opcode=CANCEL)),
               model.REJECT, model.UNKNOWN_HANDLE)
    run.drain()


def block_row_full(run):
    """Every level of one side taken."""
    strategy = Strategy([(0x02C00, 1, 0), (0x02C01, 1, 0)])
    for level in range(run.levels):
        run.new(strategy, ASK, 100 + 2 * level, 1)
    run.expect(run.new(strategy, ASK, 99 + 2 * run.levels, 1), model.REJECT, model.ROW_FULL)
    run.expect(run.new(strategy, ASK, 101, 1), model.REJECT, model.ROW_FULL)
    run.new(strategy, BID, 90, 2)
    reports = run.new(strategy, ASK, 89, 5)
    run.expect(reports, model.REJECT, model.ROW_FULL, fills=1)
    assert reports[-1]["quantity"] == 3
    run.expect(run.new(strategy, ASK, 100, 1), model.ACK_REST)
    run.drain()


def block_c6(run):
    """The last free entry lies in the tail's macro."""
    strategy = Strategy([(0x02D00, 1, 0)])
    price = 20
    while run.model.free_entries():
        run.new(strategy, BID, price, 1)
    run.drain()
    book = run.book(strategy)
    level = book.level(BID, price)
    tail_macro = level.handles[-1] >> 8
    victim = next(handle for handle in level.handles[1:-1] if handle >> 8 == tail_macro)
    run.cancel(victim)
    reports = run.new(strategy, BID, price, 1)
    run.expect(reports, model.ACK_REST)
    assert reports[-1]["handle"] == victim
    run.expect(run.new(strategy, BID, price, 1), model.REJECT, model.POOL_FULL)
    other = Strategy([(0x02D10, 1, 0)])
    run.expect(run.new(other, BID, price, 1), model.REJECT, model.POOL_FULL)
    reports = run.new(strategy, ASK, price, 3)
    run.expect(reports, model.ACK_DONE, fills=3)
    run.drain()


def run_directed(run):
    block_r2(run)
    block_r3(run)
    block_r5(run)
    block_r7(run)
    block_r8(run)
    block_c1(run)
    block_c2(run)
    block_c3(run)
    block_edges(run)
    block_cancels(run)
    block_set_full(run)
    block_row_full(run)
    block_c6(run)


# ----------------------------------------------------------------------------
#  Main
# ----------------------------------------------------------------------------

RUNS = (
    ("latency",  run_latency),
    ("directed", run_directed),
)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case files.")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--levels", type=int, default=model.LEVELS, choices=(8, 16))
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    for name, build in RUNS:
        run = Run(name, arguments.levels)
        build(run)
        run.write(arguments.out)
        print("%-12s %6d orders %6d reports %6d top-of-book %8d cycles"
              % (name, len(run.index), len(run.reports), len(run.tobs), run.cycles))


if __name__ == "__main__":
    main()
