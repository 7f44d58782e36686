#!/usr/bin/env python3
# ============================================================================
#  gen_cases.py  Testbench case files from the reference model
# ============================================================================

import argparse
import copy
import os
import random
from math import gcd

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
RATE_WINDOW  = 0x0B
END          = 0xFF

FULL_MASK    = 0xFFFFFFFF

# Order argument bit of an order that the bench feeds in the background
DETACHED     = 1 << 23

# Line kinds of the window file
LINE_SWITCH    = 0x01
LINE_CANDIDATE = 0x02
LINE_COUNTS    = 0x03
LINE_REPORT    = 0x04
LINE_BOOK      = 0x05
LINE_DELTA     = 0x06
LINE_END       = 0xFF

# Core cycles that the bench spends on a control access, a drain and a reset,
# used only for the size estimate that is printed.
CYCLES_CONTROL = 300
CYCLES_DRAIN   = 60
CYCLES_RESET   = 300

# Registers whose value does not depend on order words in flight.
STEADY_REGISTERS = (model.ADDRESS_ID, model.ADDRESS_ENABLE, model.ADDRESS_CONTROL,
                    model.ADDRESS_MODE)


def command(op, arg=0, data=0):
    return "%02x%06x%064x" % (op, arg, data)


def window_line(kind, payload=0):
    return "%02x%032x" % (kind, payload)


# ----------------------------------------------------------------------------
#  Strategies
# ----------------------------------------------------------------------------

class Strategy:
    """A strategy in canonical form, with sorted legs, reduced ratios and a buying first leg."""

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


class Branch:
    """The slice as it stands for one range of switch points of a window."""

    def __init__(self, slice_model, low):
        self.model    = slice_model
        self.low      = low
        self.high     = None
        self.outcomes = []


class Window:
    """Order words that may meet a MODE write which changes the mode.

    The write takes effect at one point of the order sequence, which the
    bench finds from the words. Each branch holds the outcomes for a range
    of switch points that the words cannot tell apart, and the window closes
    once every branch has reached the same state.
    """

    def __init__(self, run, mode):
        self.first    = len(run.index)
        self.mode     = mode
        self.ordinal  = None
        self.waiting  = Branch(run.model, 0)
        self.branches = []

    def models(self):
        branches = self.branches + ([self.waiting] if self.waiting else [])
        return [branch.model for branch in branches]

    def order(self, word):
        """Outcome of every branch, and that of the branch that was waiting at the write."""
        canonical = model.Canonical(word)
        if self.waiting and not canonical.reason and canonical.opcode == NEW:
            fork = Branch(copy.deepcopy(self.waiting.model), self.waiting.low)
            fork.outcomes = list(self.waiting.outcomes)
            fork.high = len(self.waiting.outcomes)
            fork.model.ctl_write(model.ADDRESS_MODE, self.mode)
            self.branches.append(fork)
            self.waiting.low = fork.high + 1
        for branch in self.branches + ([self.waiting] if self.waiting else []):
            branch.outcomes.append(branch.model.order(word))
        reference = self.waiting or self.branches[-1]
        return reference.outcomes[-1]

    def write(self, ordinal):
        self.ordinal = ordinal
        self.waiting.high = len(self.waiting.outcomes)
        self.waiting.model.ctl_write(model.ADDRESS_MODE, self.mode)
        self.branches.append(self.waiting)
        self.waiting = None

    def converged(self):
        state = self.branches[-1].model.state()
        return all(branch.model.state() == state for branch in self.branches[:-1])

    def lines(self, counted):
        orders = len(self.branches[0].outcomes)
        reference = self.branches[-1].model
        lines = [window_line(LINE_SWITCH, self.ordinal | self.first << 32 | orders << 64
                             | len(self.branches) << 96)]
        for branch in self.branches:
            lines.append(window_line(LINE_CANDIDATE, branch.low | branch.high << 32))
            for reports, tobs in branch.outcomes:
                lines.append(window_line(LINE_COUNTS, len(reports) | len(tobs) << 32))
            for reports, _ in branch.outcomes:
                lines.extend(window_line(LINE_REPORT, report) for report in reports)
            for _, tobs in branch.outcomes:
                lines.extend(window_line(LINE_BOOK, tob) for tob in tobs)
            for address in model.COUNTER_ADDRESSES if counted else ():
                delta = branch.model.ctl_read(address) - reference.ctl_read(address)
                if delta:
                    lines.append(window_line(LINE_DELTA, address >> 2 | model.unsigned(delta, 32) << 32))
        return lines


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
        self.isolated  = False
        self.cycles    = 0
        self.window    = None
        self.switches  = []
        self.mode_writes = 0
        self.detached  = False
        self.rate_first = None

    # ------------------------------------------------------------------------
    #  Orders
    # ------------------------------------------------------------------------

    def tag(self):
        tag = self.next_tag
        self.next_tag += 1
        return tag

    def models(self):
        return self.window.models() if self.window else [self.model]

    def order(self, word, gap=0, strategy=None, detached=False):
        assert self.model.enable, "order while intake is disabled"
        assert gap < 1 << 16
        if self.isolated:
            self.drain()
        if self.window:
            reports, tobs = self.window.order(word)
            self.index.append((0, 0))
        else:
            reports, tobs = self.model.order(word)
            self.reports.extend(reports)
            self.tobs.extend(tobs)
            self.index.append((len(reports), len(tobs)))
        self.stim.append(command(ORDER, gap | (DETACHED if detached else 0), word))
        self.detached = detached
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

    def new(self, strategy, side, price, quantity, scale=1, gap=0, rng=None, detached=False):
        word = strategy.word(side, price, quantity, self.tag(), scale, rng)
        return self.order(word, gap, strategy, detached)

    def cancel(self, handle, gap=0, quantity=None, detached=False):
        resting = self.live[handle]
        word = cancel_of(resting.word, handle, quantity)
        return self.order(word, gap, resting.strategy, detached)

    # The slice takes the order of the other level in this case, which the
    # fault_late_cancel run shows, so random traffic keeps clear of it.
    def meets_other_level(self, word):
        """A cancel whose folded tag equals that of an entry in another level."""
        order = model.Canonical(word)
        if order.reason or order.opcode != CANCEL:
            return False
        for slice_model in self.models():
            signature = slice_model.lookup(order)
            if signature is None:
                continue
            level = slice_model.books[signature].level(order.side, order.price)
            entry = slice_model.pool.get(order.handle)
            if level is None or entry is None or len(level.handles) < 2 or order.handle in level.handles:
                continue
            stored = entry.tag ^ model.level_key(entry.signature, entry.price)
            if stored == order.tag ^ model.level_key(signature, order.price):
                return True
        return False

    def live_handles(self, strategy):
        return [handle for handle, resting in self.live.items() if resting.strategy is strategy]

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
        assert all(slice_model.tob_backlog == 0 for slice_model in self.models()), \
            "drain with top-of-book words held back"
        self.stim.append(command(DRAIN))
        self.drained = not self.detached
        self.cycles += CYCLES_DRAIN
        if self.window and self.window.ordinal is not None and self.window.converged():
            self.close_window(True)

    # ------------------------------------------------------------------------
    #  Cancel-only switch windows
    # ------------------------------------------------------------------------

    def open_window(self, mode):
        """Orders from here to the MODE write may meet the change of the mode."""
        assert self.window is None and self.tob_mode == 0
        assert mode != self.model.mode
        self.window = Window(self, mode)

    def close_window(self, counted):
        self.switches.extend(self.window.lines(counted))
        self.window = None

    def mode_write(self, data):
        ordinal = self.mode_writes
        self.mode_writes += 1
        mode = data & 1
        if self.window and self.window.ordinal is None:
            assert mode == self.window.mode, "the window's write sets another mode"
            self.window.write(ordinal)
            if self.window.converged():
                self.close_window(True)
            return
        changed = [slice_model.mode != mode for slice_model in self.models()]
        assert all(changed) or not any(changed)
        if any(changed):
            # Orders answered before the write saw the old mode and those
            # sent after it see the new one.
            assert self.drained, "a change of the mode in traffic needs a window"
            if not self.window:
                self.switches.append(window_line(LINE_SWITCH, ordinal))
        for slice_model in self.models():
            slice_model.ctl_write(model.ADDRESS_MODE, data)

    # ------------------------------------------------------------------------
    #  Control port
    # ------------------------------------------------------------------------

    def ctl_write(self, address, data):
        self.stim.append(command(CTL_WRITE, address, data))
        if address & 0xFFC == model.ADDRESS_CONTROL and data & 1:
            assert self.drained, "directory clear needs a drain first"
        if address & 0xFFC == model.ADDRESS_MODE:
            self.mode_write(data)
        else:
            for slice_model in self.models():
                slice_model.ctl_write(address, data)
        self.cycles += CYCLES_CONTROL

    def ctl_read(self, address, mask=FULL_MASK):
        if mask and address & 0xFFC not in STEADY_REGISTERS:
            assert self.drained, "register read in traffic must be masked"
        values = set(slice_model.ctl_read(address) & mask for slice_model in self.models())
        if len(values) > 1:
            mask = 0
            values = {0}
        expected = values.pop()
        self.stim.append(command(CTL_READ, address, mask << 32 | expected))
        self.cycles += CYCLES_CONTROL
        return expected

    def core_reset(self, cycles=8):
        assert cycles >= 4 and self.rate_first is None
        if self.window:
            assert self.window.ordinal is not None, "core reset before the window's write"
            self.close_window(False)
        self.stim.append(command(CORE_RESET, cycles))
        self.model.reset()
        self.live.clear()
        self.dead.clear()
        self.drained = True
        self.detached = False
        self.cycles += CYCLES_RESET

    def core_reset_held_write(self, address, data, cycles=8):
        # The write is acknowledged before the reset while the host holds
        # its request through it, so the reset leaves no trace of the write.
        assert cycles >= 4 and self.drained and not self.window
        self.stim.append(command(CORE_RESET, cycles, 1))
        self.stim.append(command(CTL_WRITE, address, data))
        if address & 0xFFC == model.ADDRESS_MODE:
            self.mode_write(data)
        else:
            self.model.ctl_write(address, data)
        self.model.reset()
        self.live.clear()
        self.dead.clear()
        self.cycles += CYCLES_RESET + CYCLES_CONTROL

    # A MODE write that a control reset cuts short may act from its first
    # request, before the bench starts timing its window.
    def ctl_reset(self, cycles=4, in_access=False):
        assert not (in_access and self.window)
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
        assert not self.window
        self.stim.append(command(TOB_MODE, mode))
        if mode == 2:
            self.model.return_credits(self.held)
            self.held = 0
        self.tob_mode = mode
        self.settle()

    def extra_credit(self, count):
        assert not self.window
        self.stim.append(command(EXTRA_CREDIT, count))
        self.model.return_credits(count)
        self.settle()

    def wait(self, cycles):
        self.stim.append(command(WAIT, cycles))
        self.cycles += cycles

    # The bench times the orders accepted between the two commands alone.
    def rate_window(self, opened):
        if opened:
            assert self.rate_first is None
            self.rate_first = len(self.index)
        else:
            assert len(self.index) - self.rate_first >= 2, "rate window of fewer than two orders"
            self.rate_first = None
        self.stim.append(command(RATE_WINDOW, int(opened)))

    def settle(self):
        """Top-of-book words sent and credits returned as the bench behaves."""
        if self.window:
            assert self.tob_mode == 0
            for slice_model in self.models():
                sent = slice_model.send_tob()
                while sent:
                    slice_model.return_credits(sent)
                    sent = slice_model.send_tob()
            return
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
        assert self.rate_first is None, "rate window left open"
        if self.window:
            assert self.window.ordinal is not None, "window with no write"
            self.close_window(True)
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

        windows = self.switches + [window_line(LINE_END)]

        for suffix, content in (("stim", lines), ("rpt", reports),
                                ("tob", tobs), ("idx", index), ("win", windows)):
            path = os.path.join(directory, "%s.%s" % (self.name, suffix))
            with open(path, "w") as handle:
                handle.write("\n".join(content) + "\n")


# ----------------------------------------------------------------------------
#  Order flow
# ----------------------------------------------------------------------------

def random_strategies(rng, count, first_instrument):
    """Strategies of one to four legs, at most four to a directory set."""
    strategies = []
    per_set = {}
    instrument = first_instrument
    while len(strategies) < count:
        leg_count = rng.choice((1, 2, 2, 2, 3, 3, 4))
        ratios = [rng.choice((1, 1, 1, 2, 3, 4, 5)) for _ in range(leg_count)]
        divisor = 0
        for ratio in ratios:
            divisor = gcd(divisor, ratio)
        legs = []
        for i in range(leg_count):
            instrument += rng.randint(1, 40)
            legs.append((instrument, ratios[i] // divisor, 0 if i == 0 else rng.randrange(2)))
        strategy = Strategy(legs)
        if per_set.get(strategy.set, 0) < 4:
            per_set[strategy.set] = per_set.get(strategy.set, 0) + 1
            strategies.append(strategy)
    return strategies


def unused_set(strategies):
    taken = set(strategy.set for strategy in strategies)
    return next(index for index in range(model.SETS) if index not in taken)


class Market:
    """Random order flow over a set of strategies, driven by the model's books."""

    def __init__(self, run, rng, strategies, live_limit=600, weights=None,
                 gaps=(0,), noise=False, orphan=None):
        self.run        = run
        self.rng        = rng
        self.strategies = strategies
        self.live_limit = live_limit
        self.gaps       = gaps
        self.noise      = noise
        self.orphan     = orphan
        self.detached   = False
        self.mids       = {id(strategy): rng.randrange(-3000, 3000) for strategy in strategies}
        self.weights    = dict(rest=30, append=10, cross=14, sweep=5, multi=8,
                               cancel=22, reject=5)
        if weights:
            self.weights.update(weights)

    # ------------------------------------------------------------------------
    #  Choices
    # ------------------------------------------------------------------------

    def step(self, strategy=None, action=None):
        if strategy is None:
            strategy = self.rng.choice(self.strategies)
        if action is None:
            action = self.choose()
        book = self.run.book(strategy)
        if not getattr(self, action)(strategy, book):
            self.rest(strategy, book)

    def choose(self):
        weights = dict(self.weights)
        if len(self.run.live) > self.live_limit:
            weights["rest"] = 0
            weights["append"] = 0
        names = sorted(weights)
        return self.rng.choices(names, [weights[name] for name in names])[0]

    def scale(self, strategy):
        scales = [k for k in (1, 1, 1, 2, 3) if strategy.largest_ratio * k <= 63]
        return self.rng.choice(scales)

    def size(self):
        if self.rng.random() < 0.1:
            return self.rng.randint(100, 500)
        return self.rng.randint(1, 40)

    def gap(self):
        return self.rng.choice(self.gaps)

    def send(self, word, strategy, leg_count=None):
        if self.noise:
            word = self.add_noise(word, leg_count or len(strategy.legs))
        if self.run.meets_other_level(word):
            return None
        return self.run.order(word, self.gap(), strategy, self.detached)

    def add_noise(self, word, leg_count):
        """Random unused legs and reserved bits, which the slice ignores."""
        rng = self.rng
        for i in range(leg_count, 4):
            if rng.random() < 0.5:
                word |= rng.getrandbits(27) << (4 + 27 * i)
        if rng.random() < 0.3:
            word |= rng.getrandbits(58) << 198
        return word

    def new(self, strategy, side, price, quantity, scale=1):
        word = strategy.word(side, price, quantity, self.run.tag(), scale, self.rng)
        return self.send(word, strategy)

    def steady(self):
        """A word that leaves the same books in either mode.

        Cancels and early rejects do not depend on the mode, and a new order
        of a full directory set changes nothing in either mode, so a switch
        window made of these closes at its write.
        """
        rng = self.rng
        while True:
            choice = rng.random()
            strategy = rng.choice(self.strategies)
            book = self.run.book(strategy)
            if choice < 0.1 and self.orphan:
                side = rng.randrange(2)
                mid = self.mids[id(strategy)]
                return self.send(self.orphan.word(side, mid, self.size(), self.run.tag(), 1, rng),
                                 self.orphan)
            if choice < 0.5:
                reports = self.cancel(strategy, book)
            else:
                kind = rng.choice(("opcode", "ratio", "duplicate", "tick", "price", "quantity",
                                   "stale", "tag", "unknown"))
                reports = self.reject_kind(strategy, kind)
            if reports:
                return reports

    # ------------------------------------------------------------------------
    #  Actions
    # ------------------------------------------------------------------------

    def rest(self, strategy, book):
        side = self.rng.randrange(2)
        mid = self.mids[id(strategy)]
        step = 1 if side == BID else -1
        candidates = [mid - step * d for d in range(6)]
        own = book.rows[side] if book else []
        opposite = book.rows[side ^ 1] if book else []
        if opposite:
            best = opposite[0].price
            candidates = [price for price in candidates if not model.crosses(side, price, best)]
            if not candidates:
                candidates = [best - step * (1 + d) for d in range(3)]
        if len(own) >= self.run.levels - 2:
            candidates = [level.price for level in own]
        scale = self.scale(strategy)
        return self.new(strategy, side, self.rng.choice(candidates), self.size(), scale)

    def append(self, strategy, book):
        if not book:
            return None
        sides = [side for side in (BID, ASK) if book.rows[side]]
        if not sides:
            return None
        side = self.rng.choice(sides)
        level = self.rng.choice(book.rows[side])
        return self.new(strategy, side, level.price, self.size(), self.scale(strategy))

    def cross(self, strategy, book):
        if not book:
            return None
        sides = [side for side in (BID, ASK) if book.rows[side ^ 1]]
        if not sides:
            return None
        side = self.rng.choice(sides)
        level = book.rows[side ^ 1][0]
        quantity = self.rng.randint(1, level.aggregate)
        return self.new(strategy, side, level.price, quantity)

    def sweep(self, strategy, book):
        if not book:
            return None
        sides = [side for side in (BID, ASK) if len(book.rows[side ^ 1]) >= 2]
        if not sides:
            return None
        side = self.rng.choice(sides)
        row = book.rows[side ^ 1]
        count = self.rng.randint(2, min(4, len(row)))
        quantity = sum(level.aggregate for level in row[:count])
        if len(book.rows[side]) < self.run.levels - 2 and self.rng.random() < 0.3:
            quantity += self.rng.randint(1, 20)
        return self.new(strategy, side, row[count - 1].price, quantity)

    def multi(self, strategy, book):
        if not book:
            return None
        sides = [side for side in (BID, ASK)
                 if book.rows[side ^ 1] and len(book.rows[side ^ 1][0].handles) >= 2]
        if not sides:
            return None
        side = self.rng.choice(sides)
        level = book.rows[side ^ 1][0]
        count = self.rng.randint(2, min(6, len(level.handles)))
        quantity = sum(self.run.model.pool[handle].quantity for handle in level.handles[:count])
        if count < len(level.handles) and self.rng.random() < 0.5:
            quantity += 1
        return self.new(strategy, side, level.price, quantity)

    def cancel(self, strategy, book):
        if not book:
            return None
        levels = book.rows[BID] + book.rows[ASK]
        if not levels:
            return None
        level = self.rng.choice(levels)
        position = self.rng.choice(("head", "middle", "tail"))
        if position == "head" or len(level.handles) == 1:
            handle = level.handles[0]
        elif position == "tail":
            handle = level.handles[-1]
        else:
            handle = self.rng.choice(level.handles[1:-1] or level.handles)
        resting = self.run.live[handle]
        quantity = self.rng.getrandbits(20) if self.rng.random() < 0.2 else None
        return self.send(cancel_of(resting.word, handle, quantity), resting.strategy)

    def reject(self, strategy, book):
        kinds = ["opcode", "ratio", "duplicate", "tick", "price", "quantity", "stale",
                 "tag", "unknown"]
        if self.orphan:
            kinds.append("set")
        return self.reject_kind(strategy, self.rng.choice(kinds))

    def reject_kind(self, strategy, kind):
        rng = self.rng
        run = self.run
        side = rng.randrange(2)
        mid = self.mids[id(strategy)]
        legs = strategy.legs_for(side)
        leg_count = len(legs)
        sent_price = mid if side == BID else -mid

        if kind == "opcode":
            word = model.order_word(rng.choice((2, 3)), legs, sent_price, 1, run.tag())
        elif kind == "ratio":
            position = rng.randrange(leg_count)
            instrument, _, leg_side = legs[position]
            legs[position] = (instrument, 0, leg_side)
            word = model.order_word(NEW, legs, sent_price, 1, run.tag())
        elif kind == "duplicate" and leg_count < 4:
            legs.append((legs[0][0], rng.randint(1, 63), rng.randrange(2)))
            rng.shuffle(legs)
            word = model.order_word(NEW, legs, sent_price, 1, run.tag())
            leg_count += 1
        elif kind == "tick" and strategy.largest_ratio <= 31:
            word = strategy.word(side, mid, 1, run.tag(), 2, rng) ^ (1 << 112)
        elif kind == "price":
            price = rng.choice((model.PRICE_MAX + 1 + rng.getrandbits(10),
                                model.PRICE_MIN - 1 - rng.getrandbits(10)))
            word = strategy.word(side, price, 1, run.tag(), 1, rng)
        elif kind == "quantity":
            scale = self.scale(strategy)
            quantity = 0 if scale == 1 else model.QUANTITY_MAX // scale + 1
            word = strategy.word(side, mid, quantity, run.tag(), scale, rng)
        elif kind == "stale" and run.dead:
            resting = rng.choice(run.dead[-200:])
            return self.send(cancel_of(resting.word, resting.handle), resting.strategy)
        elif kind == "tag" and run.live:
            resting = run.live[rng.choice(list(run.live))]
            word = with_tag(cancel_of(resting.word, resting.handle), run.tag())
            return self.send(word, resting.strategy)
        elif kind == "unknown":
            stranger = Strategy([(0xFFF00 + rng.randrange(200), 1, 0)])
            word = stranger.word(side, mid, 1, run.tag(), opcode=CANCEL,
                                 handle=rng.getrandbits(10))
        elif kind == "set":
            word = self.orphan.word(side, mid, 1, run.tag(), 1, rng)
        else:
            return None
        return self.send(word, strategy, leg_count)


# ----------------------------------------------------------------------------
#  Latency run
# ----------------------------------------------------------------------------

def run_latency(run):
    simple = Strategy([(0x01010, 1, 0)])
    spread = Strategy([(0x01020, 1, 0), (0x01021, 2, 1)])

    run.isolated = True

    # Rests, fills and multi-fills
    run.new(simple, BID, 100, 10)
    run.new(simple, BID, 100, 5)
    run.expect(run.new(simple, ASK, 100, 4), model.ACK_DONE, fills=1)
    run.expect(run.new(simple, ASK, 99, 11), model.ACK_DONE, fills=2)
    run.new(simple, ASK, 101, 3)
    run.expect(run.new(simple, BID, 102, 10), model.ACK_REST, fills=1)
    run.new(spread, BID, -40, 6, scale=2)
    run.expect(run.new(spread, ASK, -40, 12), model.ACK_DONE, fills=1)

    # Cancels of head, middle and tail
    handles = []
    for quantity in (3, 4, 5):
        report = run.new(simple, BID, 97, quantity)[-1]
        handles.append(report["handle"])
    run.expect(run.cancel(handles[1]), model.ACK_CANCEL)
    run.expect(run.cancel(handles[2]), model.ACK_CANCEL)
    run.expect(run.cancel(handles[0]), model.ACK_CANCEL)

    # Multi-fill across two levels
    run.new(simple, ASK, 103, 2)
    run.new(simple, ASK, 103, 1)
    run.new(simple, ASK, 104, 2)
    run.expect(run.new(simple, BID, 104, 5), model.ACK_DONE, fills=3)

    # Four legs
    quad = Strategy([(0x01050, 1, 0), (0x01052, 3, 1), (0x01054, 2, 0), (0x01056, 5, 1)])
    run.expect(run.new(quad, ASK, 7, 4, rng=random.Random(1)), model.ACK_REST)
    run.expect(run.new(quad, BID, 8, 3, rng=random.Random(2)), model.ACK_DONE, fills=1)
    handle = run.live_handles(quad)[0]
    run.expect(run.cancel(handle), model.ACK_CANCEL)

    # Early rejects
    legs = simple.legs_for(BID)
    malformed = [
        model.order_word(2, legs, 100, 1, run.tag()),
        model.order_word(3, legs, 100, 1, run.tag()),
        model.order_word(NEW, [(0x01030, 0, 0)], 100, 1, run.tag()),
        model.order_word(NEW, [(0x01031, 1, 0), (0x01031, 2, 1)], 100, 1, run.tag()),
    ]
    for word in malformed:
        run.expect(run.order(word), model.REJECT, model.MALFORMED)
    off_tick = spread.word(BID, 0, 1, run.tag(), 2) + (1 << 112)
    run.expect(run.order(off_tick), model.REJECT, model.OFF_TICK)
    run.expect(run.new(simple, BID, 1 << 23, 1), model.REJECT, model.PRICE_RANGE)
    run.expect(run.new(simple, BID, 100, 0), model.REJECT, model.QUANTITY_RANGE)
    run.expect(run.new(spread, BID, 100, 1 << 19, scale=2),
               model.REJECT, model.QUANTITY_RANGE)

    crowded = find_strategies(7, 5, 0x01100)
    for strategy in crowded[:4]:
        run.new(strategy, BID, 50, 1)
    run.expect(run.new(crowded[4], BID, 50, 1), model.REJECT, model.SET_FULL)

    # Later rejects
    run.new(simple, BID, 90, 600000)
    run.expect(run.new(simple, BID, 90, 600000), model.REJECT, model.AGGREGATE)
    stale = run.dead[0]
    run.expect(run.order(cancel_of(stale.word, stale.handle)),
               model.REJECT, model.UNKNOWN_HANDLE)
    resting = next(iter(run.live.values()))
    wrong_tag = with_tag(cancel_of(resting.word, resting.handle), run.tag())
    run.expect(run.order(wrong_tag), model.REJECT, model.TAG_MISMATCH)
    unknown = Strategy([(0x01040, 1, 0)])
    run.expect(run.order(unknown.word(BID, 5, 1, run.tag(), opcode=CANCEL)),
               model.REJECT, model.UNKNOWN_HANDLE)

    # Cancel-only rejects, crossing or not
    run.drain()
    run.ctl_write(model.ADDRESS_MODE, 1)
    run.expect(run.new(simple, BID, 110, 5), model.REJECT, model.CANCEL_ONLY)
    run.expect(run.new(quad, ASK, 7, 4, rng=random.Random(7)), model.REJECT, model.CANCEL_ONLY)
    run.expect(run.new(crowded[4], BID, 50, 1), model.REJECT, model.CANCEL_ONLY)
    run.expect(run.new(simple, BID, 90, 1), model.REJECT, model.CANCEL_ONLY)
    resting = next(iter(run.live.values()))
    run.expect(run.order(cancel_of(resting.word, resting.handle)), model.ACK_CANCEL)
    run.drain()
    run.ctl_write(model.ADDRESS_MODE, 0)
    run.drain()


# ----------------------------------------------------------------------------
#  Directed run
# ----------------------------------------------------------------------------

# Two new strategies of one set, two cycles apart
def block_r2(run):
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


# Same-signature pairs at full rate
def block_r3(run):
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


# Pool reads after writes of the previous order
def block_r5(run):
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


# Level aggregate at the quantity limit
def block_r7(run):
    strategy = Strategy([(0x02400, 1, 0), (0x02401, 3, 0)])
    run.new(strategy, BID, 80, 600000)
    run.expect(run.new(strategy, BID, 80, 600000), model.REJECT, model.AGGREGATE)
    run.expect(run.new(strategy, ASK, 80, 1000000), model.ACK_REST, fills=1)
    run.new(strategy, BID, 79, 524288)
    run.expect(run.new(strategy, BID, 79, 524288), model.REJECT, model.AGGREGATE)
    run.expect(run.new(strategy, BID, 79, 524287), model.ACK_REST)
    run.drain()


# Quantity scaled by the ratio divisor
def block_r8(run):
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


# Late cancels of reused and free handles
def block_c1(run):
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


# Append followed at once by an order that takes both
def block_c2(run):
    strategy = Strategy([(0x02700, 2, 0), (0x02710, 1, 1)])
    run.new(strategy, ASK, 40, 3)
    run.drain()
    run.new(strategy, ASK, 40, 4)
    reports = run.new(strategy, BID, 40, 7)
    run.expect(reports, model.ACK_DONE, fills=2)
    run.drain()


# Directory clear keeps ways with resting orders
def block_c3(run):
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


# Price range edges, ratio 63 and malformed legs
def block_edges(run):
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


# Cancel checks in their order
def block_cancels(run):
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


# A fifth strategy of one set
def block_set_full(run):
    crowded = find_strategies(33, 5, 0x02B00, leg_count=2)
    for strategy in crowded[:4]:
        run.new(strategy, BID, 5, 1)
    reports = run.new(crowded[4], BID, 5, 1)
    run.expect(reports, model.REJECT, model.SET_FULL)
    run.expect(run.order(crowded[4].word(BID, 5, 1, run.tag(), opcode=CANCEL)),
               model.REJECT, model.UNKNOWN_HANDLE)
    run.drain()


# Every level of one side taken
def block_row_full(run):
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


# The last free entry lies in the tail's macro
def block_c6(run):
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


# Every way of every set, cleared with every book live and then empty
def block_directory_full(run):
    by_set = [[] for _ in range(model.SETS)]
    instrument = 0x03000
    while min(len(strategies) for strategies in by_set) < model.WAYS + 1:
        strategy = Strategy([(instrument, 1, 0)])
        if len(by_set[strategy.set]) < model.WAYS + 1:
            by_set[strategy.set].append(strategy)
        instrument += 1
    members = [strategy for strategies in by_set for strategy in strategies[:model.WAYS]]
    newcomers = [strategies[model.WAYS] for strategies in by_set]

    # Aliased rows show as misses, and live books keep their ways
    for strategy in members:
        run.expect(run.new(strategy, BID, 10, 1), model.ACK_REST)
    run.drain()
    run.ctl_write(model.ADDRESS_CONTROL, 1)
    run.drain()
    for strategy in newcomers:
        run.expect(run.new(strategy, BID, 10, 1), model.REJECT, model.SET_FULL)
    for strategy in members:
        run.expect(run.new(strategy, ASK, 10, 1), model.ACK_DONE, fills=1)
    run.drain()

    # Empty books give their ways up
    run.ctl_write(model.ADDRESS_CONTROL, 1)
    run.drain()
    for strategy in newcomers:
        run.expect(run.new(strategy, BID, 20, 1), model.ACK_REST)
        assert run.signature(strategy) % model.WAYS == 0
    for strategy in reversed(newcomers):
        run.expect(run.new(strategy, ASK, 20, 1), model.ACK_DONE, fills=1)
    run.drain()
    run.ctl_write(model.ADDRESS_CONTROL, 1)
    run.drain()


# Canonical prices at the range edges and far beyond, for every divisor
def block_price_range(run):
    rng = random.Random(701)
    limit = 1 << 31
    for divisor in range(1, 64):
        quotients = {model.PRICE_MAX, model.PRICE_MAX + 1, model.PRICE_MAX + 2,
                     (limit - 1) // divisor, limit // divisor}
        for power in range(24, 32):
            base = 1 << power
            quotients.update((base - 1, base, base + 1, base + rng.randrange(base)))
        instrument = 0x02F00 + divisor
        for quotient in sorted(quotients):
            magnitude = quotient * divisor
            cases = [(magnitude, 0), (magnitude, 1)]
            if divisor > 1:
                cases.append((magnitude + rng.randrange(1, divisor), rng.randrange(2)))

            # The canonical sign is the sent sign flipped by a selling leg
            for sent, negative in cases:
                if sent > limit:
                    continue
                sign = 1 if sent == limit else rng.randrange(2)
                legs = [(instrument, divisor, sign ^ negative)]
                price = -sent if sign else sent
                reports = run.order(model.order_word(NEW, legs, price, 1, run.tag()))
                if reports[-1]["kind"] == model.ACK_REST:
                    run.cancel(reports[-1]["handle"])
    run.drain()
    run.ctl_write(model.ADDRESS_CONTROL, 1)
    run.drain()


# Rows of every depth, inserts at every position and sweeps to each depth
def block_deep_rows(run):
    rng = random.Random(702)
    levels = run.levels
    for side in (BID, ASK):
        strategy = Strategy([(0x02E00 + side, 1, 0), (0x02E10 + side, 3, 1)])
        opposite = side ^ 1
        direction = -1 if side == BID else 1
        grid = [1000 + direction * 2 * step for step in range(3 * levels)]

        def fill_row():
            book = run.book(strategy)
            taken = set(level.price for level in book.rows[side]) if book else set()
            prices = [price for price in grid if price not in taken]
            rng.shuffle(prices)
            for price in prices[:levels - len(taken)]:
                run.expect(run.new(strategy, side, price, rng.randint(1, 5)), model.ACK_REST)
            return run.book(strategy).rows[side]

        for depth in list(range(1, levels + 1)) * 2:
            row = fill_row()
            for level in rng.sample(row, 4):
                run.new(strategy, side, level.price, rng.randint(1, 5))

            # Levels removed at depth
            for level in rng.sample(row[levels // 2:], rng.randint(1, 3)):
                for handle in list(level.handles):
                    run.cancel(handle)
            row = fill_row()

            # Sweep to the depth
            target = row[depth - 1]
            quantity = sum(level.aggregate for level in row[:depth])
            shape = rng.randrange(3)
            if shape == 1 and target.aggregate > 1:
                quantity -= rng.randint(1, target.aggregate - 1)
            elif shape == 2:
                quantity += rng.randint(1, 5)
            reports = run.new(strategy, opposite, target.price, quantity)
            if reports[-1]["kind"] == model.ACK_REST:
                run.cancel(reports[-1]["handle"])
    run.drain()


# Full-width prices one bit apart, instruments that share their upper
# bits, and ratios of every divisor with unused legs
def block_wide_values(run):
    rng = random.Random(703)

    # Levels one bit apart, then orders that cross part of them
    for round_index in range(8):
        strategy = Strategy([(0x03000 + round_index, 1, 0)])
        centre = rng.randrange(1 << 24)
        for side in (BID, ASK):
            prices = []
            for bit in rng.sample(range(24), 14):
                prices.append(model.signed(centre ^ (1 << bit), 24))
            prices.append(model.signed(centre, 24))
            for price in prices:
                run.new(strategy, side, price, rng.randint(1, 4))
                run.new(strategy, side, price + rng.choice((-1, 1)), 1)
            book = run.book(strategy)
            row = book.rows[side]
            if row:
                target = row[rng.randrange(len(row))]
                quantity = sum(level.aggregate for level in row) + 1
                reports = run.new(strategy, side ^ 1, target.price, quantity)
                if reports[-1]["kind"] == model.ACK_REST:
                    run.cancel(reports[-1]["handle"])
            for handle in run.live_handles(strategy):
                run.cancel(handle)
        run.drain()

    # Instruments equal in their upper or lower ten bits
    for _ in range(40):
        base = rng.randrange(1 << 20)
        count = rng.randint(2, 4)
        instruments = {base}
        while len(instruments) < count:
            half = rng.randrange(2)
            bit = rng.randrange(10) + 10 * half
            instruments.add(base ^ (1 << bit) ^ (rng.randrange(1 << 10) << (10 * (1 - half))))
        legs = [(instrument, rng.randint(1, 9), rng.randrange(2)) for instrument in instruments]
        price = rng.randint(-500, 500) * 9 * 8 * 7 * 5
        reports = run.order(model.order_word(NEW, legs, price, 1, run.tag()))
        if reports[-1]["kind"] == model.ACK_REST:
            run.cancel(reports[-1]["handle"])
    run.drain()

    # Every divisor, with one to four legs
    for divisor in range(1, 64):
        for count in (1, 2, 3, 4):
            multipliers = [rng.randint(1, 63 // divisor) for _ in range(count)]
            legs = [(0x03100 + 8 * divisor + leg, divisor * multiplier, rng.randrange(2))
                    for leg, multiplier in enumerate(multipliers)]
            price = divisor * rng.randint(-3000, 3000)
            reports = run.order(model.order_word(NEW, legs, price, rng.randint(1, 9), run.tag()))
            if reports[-1]["kind"] == model.ACK_REST:
                run.cancel(reports[-1]["handle"])
    run.drain()
    run.ctl_write(model.ADDRESS_CONTROL, 1)
    run.drain()


# Price pairs that first differ at each bit, against each of the first
# three levels of either row, inserted and crossed. The probing order waits
# until the row is written, so that the compare reads the level from the row
# and not from the update in flight.
def block_price_bits(run):
    rng = random.Random(704)
    strategy = Strategy([(0x03200, 1, 0)])
    offset = 1 << 23
    for side in (BID, ASK):
        opposite = side ^ 1
        direction = 1 if side == BID else -1
        for depth in range(3):
            for bit in range(24):
                for order_bit in (0, 1):

                    # The larger value has the smaller low part
                    while True:
                        upper = rng.getrandbits(24) >> (bit + 1) << (bit + 1)
                        lows = sorted((rng.randrange(1 << bit), rng.randrange(1 << bit)))
                        order_price = (upper | order_bit << bit | lows[1 - order_bit]) - offset
                        level_price = (upper | (order_bit ^ 1) << bit | lows[order_bit]) - offset
                        if side == BID:
                            edge = max(order_price, level_price)
                        else:
                            edge = min(order_price, level_price)
                        ahead = [edge + direction * (step + 1) for step in range(depth)]
                        if all(model.PRICE_MIN <= price <= model.PRICE_MAX for price in ahead):
                            break
                    order_better = model.better(side, order_price, level_price)

                    # Insert beside the level
                    for price in ahead + [level_price]:
                        run.expect(run.new(strategy, side, price, 1), model.ACK_REST)
                    run.expect(run.new(strategy, side, order_price, 1, gap=8), model.ACK_REST)
                    worst = level_price if order_better else order_price
                    run.expect(run.new(strategy, opposite, worst, depth + 2), model.ACK_DONE,
                               fills=depth + 2)

                    # Cross against the level
                    for price in ahead + [level_price]:
                        run.expect(run.new(strategy, side, price, 1), model.ACK_REST)
                    fills = depth if order_better else depth + 1
                    reports = run.new(strategy, opposite, order_price, depth + 1, gap=8)
                    run.expect(reports, model.ACK_DONE if fills > depth else model.ACK_REST,
                               fills=fills)
                    for handle in run.live_handles(strategy):
                        run.cancel(handle)
        run.drain()


# Two instruments that first differ at each bit, or share their upper half,
# in every pair of leg positions. The same strategy is sent in three leg
# orders, and all three must meet in one book.
def block_leg_order(run):
    rng = random.Random(705)
    pairs = [(first, second) for first in range(4) for second in range(first + 1, 4)]
    cases = [(bit, None) for bit in range(20)] + [(bit, value) for bit in range(10, 20)
                                                   for value in (0, 1)]
    count = 0
    for first, second in pairs:
        for bit, value in cases:
            if value is None:
                upper = rng.getrandbits(20) >> (bit + 1) << (bit + 1)
                lows = sorted((rng.randrange(1 << bit), rng.randrange(1 << bit)))
                lower_instrument = upper | lows[1]
                higher_instrument = upper | 1 << bit | lows[0]
            else:
                upper = rng.getrandbits(10) << 10 & ~(1 << bit) | value << bit
                lows = sorted(rng.sample(range(1 << 10), 2))
                lower_instrument = upper | lows[0]
                higher_instrument = upper | lows[1]
            others = set()
            while len(others) < 2:
                other = rng.getrandbits(20)
                if other >> 10 not in (lower_instrument >> 10, higher_instrument >> 10):
                    others.add(other)
            instruments = [lower_instrument, higher_instrument] + sorted(others)
            ratios = [1] + [rng.randint(1, 9) for _ in range(3)]
            legs = [(instrument, ratio, rng.randrange(2))
                    for instrument, ratio in zip(instruments, ratios)]
            lowest = min(legs)
            legs = [(instrument, ratio, leg_side ^ lowest[2])
                    for instrument, ratio, leg_side in legs]
            strategy = Strategy(legs)
            price = rng.randint(-5000, 5000)

            # Word positions of the two instruments in each order
            reference = rng.choice([pair for pair in pairs if pair != (first, second)])
            layouts = [(BID, 2, model.ACK_REST, first, second),
                       (ASK, 1, model.ACK_DONE, second, first),
                       (ASK, 1, model.ACK_DONE) + reference]
            for side, quantity, kind, lower_position, higher_position in layouts:
                sent = strategy.legs_for(side)
                by_instrument = {leg[0]: leg for leg in sent}
                word_legs = [None] * 4
                word_legs[lower_position] = by_instrument[lower_instrument]
                word_legs[higher_position] = by_instrument[higher_instrument]
                free = [position for position in range(4) if word_legs[position] is None]
                rng.shuffle(free)
                for position, instrument in zip(free, sorted(others)):
                    word_legs[position] = by_instrument[instrument]
                sent_price = price if side == BID else -price
                word = model.order_word(NEW, word_legs, sent_price, quantity, run.tag())
                run.expect(run.order(word, strategy=strategy), kind,
                           fills=0 if side == BID else 1)

            count += 1
            if count % 16 == 0:
                run.drain()
                run.ctl_write(model.ADDRESS_CONTROL, 1)
        run.drain()
    run.ctl_write(model.ADDRESS_CONTROL, 1)
    run.drain()


# Every divisor with ratios in unused legs that it does not divide,
# crossed by the same strategy with those legs zero
def block_unused_ratios(run):
    rng = random.Random(706)
    count = 0
    for divisor in range(2, 64):
        for used in (1, 2, 3):
            largest = 63 // divisor
            while True:
                multipliers = [rng.randint(1, largest) for _ in range(used)]
                if gcd(*multipliers) == 1:
                    break
            instruments = sorted(rng.sample(range(0x03300, 0x03400), used))
            legs = [(instrument, multiplier, rng.randrange(2))
                    for instrument, multiplier in zip(instruments, multipliers)]
            legs = [(instrument, ratio, leg_side ^ legs[0][2])
                    for instrument, ratio, leg_side in legs]
            strategy = Strategy(legs)
            price = rng.randint(-3000, 3000)
            quantity = rng.randint(1, 9)

            unused = []
            for _ in range(4 - used):
                ratio = rng.choice([ratio for ratio in range(1, 64) if ratio % divisor])
                unused.append((rng.getrandbits(20), ratio, rng.randrange(2)))
            word = model.order_word(NEW, strategy.legs_for(BID, divisor) + unused,
                                    price * divisor, quantity, run.tag(), leg_count=used)
            run.expect(run.order(word, strategy=strategy), model.ACK_REST)
            run.expect(run.new(strategy, ASK, price, quantity, divisor), model.ACK_DONE, fills=1)

            count += 1
            if count % 16 == 0:
                run.drain()
                run.ctl_write(model.ADDRESS_CONTROL, 1)
    run.drain()
    run.ctl_write(model.ADDRESS_CONTROL, 1)
    run.drain()


# Every multiple of every divisor in every leg position, crossed by the
# same strategy sent already reduced
def block_ratio_multiples(run):
    rng = random.Random(707)
    count = 0
    for divisor in range(2, 64):
        largest = 63 // divisor
        for start in range(largest):
            multipliers = [(start + leg) % largest + 1 for leg in range(4)]
            instruments = sorted(rng.sample(range(0x03400, 0x03500), 4))
            legs = [(instrument, multiplier, rng.randrange(2))
                    for instrument, multiplier in zip(instruments, multipliers)]
            legs = [(instrument, ratio, leg_side ^ legs[0][2])
                    for instrument, ratio, leg_side in legs]
            strategy = Strategy(legs)
            price = rng.randint(-3000, 3000)
            quantity = rng.randint(1, 9)
            run.expect(run.new(strategy, BID, price, quantity, divisor), model.ACK_REST)
            run.expect(run.new(strategy, ASK, price, quantity * divisor), model.ACK_DONE, fills=1)

            count += 1
            if count % 16 == 0:
                run.drain()
                run.ctl_write(model.ADDRESS_CONTROL, 1)
    run.drain()
    run.ctl_write(model.ADDRESS_CONTROL, 1)
    run.drain()


# Resting and incoming quantities that differ in one bit, filled at the
# tail of a level and ahead of another order
def block_quantity_bits(run):
    rng = random.Random(708)
    strategy = Strategy([(0x03500, 1, 0)])
    for side in (BID, ASK):
        opposite = side ^ 1
        for bit in range(20):
            for resting_bit in (0, 1):
                for behind in (0, 1):
                    common = rng.randrange(1, 1 << 19) & ~(1 << bit)
                    resting = common | resting_bit << bit
                    incoming = common | (resting_bit ^ 1) << bit
                    price = rng.randint(-2000, 2000)
                    run.expect(run.new(strategy, side, price, resting), model.ACK_REST)
                    if behind:
                        run.expect(run.new(strategy, side, price, 1), model.ACK_REST)
                    run.new(strategy, opposite, price, incoming, gap=8)
                    for handle in run.live_handles(strategy):
                        run.cancel(handle)
        run.drain()


def crowded_levels(run, rng, strategies, count, depth):
    """One level on a random side of each of the first strategies, each with several orders."""
    levels = []
    for strategy in strategies[:count]:
        side = rng.choice((BID, ASK))
        levels.append((strategy, side, 99 if side == BID else 101))
    for _ in range(depth):
        for strategy, side, price in levels:
            run.new(strategy, side, price, rng.randint(2, 6))
    return levels


def sweep_levels(run, levels):
    for strategy, side, price in levels:
        row = run.book(strategy).rows[side]
        if row:
            run.new(strategy, side ^ 1, row[-1].price, sum(level.aggregate for level in row))


def patch_bursts(run, rng, strategies, count, depth):
    """Middle cancels on every level, then fills that end inside the next order."""
    levels = crowded_levels(run, rng, strategies, count, depth)
    gaps = (0, 0, 0, 1, 2)
    for _ in range(2):
        rng.shuffle(levels)
        for strategy, side, price in levels:
            handles = list(run.book(strategy).level(side, price).handles)
            if len(handles) >= 3:
                run.cancel(handles[rng.randint(1, len(handles) - 2)], gap=rng.choice(gaps))

        rng.shuffle(levels)
        for strategy, side, price in levels:
            handles = list(run.book(strategy).level(side, price).handles)
            if len(handles) >= 3:
                first = run.model.pool[handles[0]].quantity
                second = run.model.pool[handles[1]].quantity
                kind = rng.random()
                if kind < 0.5:
                    quantity = first + rng.randint(1, second - 1)
                elif kind < 0.8:
                    quantity = rng.randint(1, first - 1) if first > 1 else first
                elif len(handles) > 3 and run.model.pool[handles[2]].quantity > 1:
                    quantity = first + second + 1
                else:
                    quantity = first
                run.new(strategy, side ^ 1, price, quantity, gap=rng.choice(gaps))

        for strategy, side, price in levels:
            run.new(strategy, side, price, rng.randint(2, 6), gap=rng.choice((0, 0, 1)))
    sweep_levels(run, levels)


def patch_steps(run, rng, strategies, count, depth):
    """Random appends, cancels of middle and last orders and partial fills, back to back."""
    levels = crowded_levels(run, rng, strategies, count, depth)

    def gap():
        return rng.choice((0, 0, 0, 1, 2))

    for _ in range(40):
        strategy, side, price = rng.choice(levels)
        level = run.book(strategy).level(side, price)
        handles = list(level.handles) if level else []
        action = rng.random()
        if len(handles) < 4:
            run.new(strategy, side, price, rng.randint(2, 6), gap=gap())
        elif action < 0.3:
            run.cancel(handles[rng.randint(1, len(handles) - 2)], gap=gap())
        elif action < 0.45:
            run.new(strategy, side, price, rng.randint(2, 6), gap=gap())
            run.cancel(handles[-1], gap=gap())
        elif action < 0.55:
            run.cancel(handles[-1], gap=gap())
        elif action < 0.8:
            first = run.model.pool[handles[0]].quantity
            second = run.model.pool[handles[1]].quantity
            if rng.random() < 0.6:
                quantity = first + rng.randint(1, second - 1)
            else:
                quantity = max(1, first - 1)
            run.new(strategy, side ^ 1, price, quantity, gap=gap())
        else:
            run.new(strategy, side, price, rng.randint(2, 6), gap=gap())
    sweep_levels(run, levels)


def patch_runs(run, rng, strategies, count, depth):
    """Middle cancels that fill the patch queue, then cancels of the orders after one entry."""
    levels = crowded_levels(run, rng, strategies, count, depth)

    def gap():
        return rng.choice((0, 0, 0, 1, 2, 3))

    for _ in range(12):
        for _ in range(rng.randint(1, 3)):
            strategy, side, price = rng.choice(levels)
            handles = list(run.book(strategy).level(side, price).handles)
            if len(handles) >= 3:
                run.cancel(handles[rng.randint(1, len(handles) - 2)], gap=gap())

        # Successive next links of one entry
        strategy, side, price = rng.choice(levels)
        handles = list(run.book(strategy).level(side, price).handles)
        if len(handles) >= 6:
            entry = rng.randint(0, len(handles) - 5)
            for step in range(1, rng.randint(2, 4) + 1):
                if entry + step < len(handles) - 1:
                    run.cancel(handles[entry + step], gap=gap())

        for strategy, side, price in levels:
            if len(run.book(strategy).level(side, price).handles) < 6:
                run.new(strategy, side, price, rng.randint(2, 6), gap=gap())
    sweep_levels(run, levels)


# Link patches that meet entries in a write buffer while the patch queue is
# deep. Each pass starts from a core reset, so its timing does not depend on
# the blocks before it. The seeds were chosen by running mutated builds of
# the RTL, so that the passes apply patches from queue entries 4 and 5 to
# slots of the buffers of macros 1, 2 and 3, and return a refill in the
# cycle in which a new patch of the same entry arrives.
def block_buffered_patches(run):
    filler = Strategy([(0x04600, 1, 0)])
    strategies = [Strategy([(0x04900 + index, 1, 0)]) for index in range(8)]
    passes = ((166, patch_bursts), (120, patch_bursts), (34, patch_steps),
              (6, patch_bursts), (73, patch_steps))
    for seed, episode in passes:
        run.core_reset(8)
        rng = random.Random(seed)
        for macro in (1, 2, 3):
            leave_free(run, filler, (macro,))
            for _ in range(4):
                count = rng.randint(3, 8)
                depth = rng.randint(4, 8)
                episode(run, rng, strategies, count, depth)

    # Refill returns that meet a new patch of the same entry
    run.core_reset(8)
    rng = random.Random(0)
    for _ in range(6):
        count = rng.randint(3, 8)
        depth = rng.randint(6, 10)
        patch_runs(run, rng, strategies, count, depth)
    run.drain()


# A late cancel of a filled order whose entry and tag a new order took, sent
# back to back with that order, once it is answered, or after other traffic.
# The second order rests in another level of the same book or in a book of
# another strategy with the same pool macro. One or two orders stay at the
# cancel's price, so either the row or the key rejects the cancel. In the
# last cases the second order has the first's key in the other book, and
# only the row of one order rejects the cancel.
def block_late_cancel(run):
    first = Strategy([(0x0C200, 1, 0)])
    others = [Strategy([(0x0C210 + index, 1, 0)]) for index in range(4)]
    other = next(strategy for strategy in others if strategy.set != first.set)
    bystander = next(strategy for strategy in others
                     if strategy.set not in (first.set, other.set))
    price = 300
    timings = ("back to back", "answered", "later")
    cases = [(reuse, timing, behind) for behind in (1, 2) for reuse in ("price", "strategy")
             for timing in timings]
    cases += [("key", timing, 1) for timing in timings]
    for reuse, timing, behind in cases:
        run.core_reset(8)
        run.isolated = True
        if reuse == "key":
            placed = run.new(other, BID, price, 1)
            run.expect(placed, model.ACK_REST)
            run.expect(run.cancel(placed[-1]["handle"]), model.ACK_CANCEL)
        tag = run.tag()
        original = first.word(BID, price, 5, tag)
        handle = run.expect(run.order(original, strategy=first), model.ACK_REST)["handle"]
        signature = run.signature(first)
        assert handle == (signature % 4) << 8
        run.expect(run.new(first, BID, price, 2), model.ACK_REST)
        if behind == 2:
            run.expect(run.new(first, BID, price, 3), model.ACK_REST)
        fill = run.new(first, ASK, price, 5)
        run.expect(fill, model.ACK_DONE, fills=1)
        assert fill[0]["handle"] == handle and fill[0]["filled"]

        if reuse == "price":
            strategy, reused = first, first.word(BID, price - 1, 8, tag)
        elif reuse == "strategy":
            strategy, reused = other, other.word(BID, price, 8, tag)
        else:
            # The same key in the other book, which only the row of one
            # order tells apart.
            shifted = price ^ (signature ^ run.signature(other)) << 16
            assert model.level_key(run.signature(other), shifted) == model.level_key(signature, price)
            strategy, reused = other, other.word(BID, shifted, 8, tag)
        ack = run.expect(run.order(reused, strategy=strategy), model.ACK_REST)
        assert ack["handle"] == handle and ack["signature"] % 4 == signature % 4

        if timing == "back to back":
            run.isolated = False
        elif timing == "later":
            handles = [run.new(bystander, ASK, 20 + index, 3)[-1]["handle"]
                       for index in range(4)]
            for extra in handles:
                run.cancel(extra)
            run.wait(200)
        late = cancel_of(original, handle)
        reject = run.expect(run.order(late), model.REJECT, model.TAG_MISMATCH)
        assert (reject["signature"], reject["side"], reject["price"], reject["handle"]) \
            == (signature, BID, price, handle)

        run.isolated = True
        cancelled = run.expect(run.cancel(handle), model.ACK_CANCEL)
        assert cancelled["quantity"] == 8
        rest = run.new(first, ASK, price, 5 if behind == 2 else 2)
        run.expect(rest, model.ACK_DONE, fills=behind)
        assert rest[0]["quantity"] == 2 and rest[0]["filled"]
        run.isolated = False
        run.drain()


def run_directed(run):
    block_directory_full(run)
    block_price_range(run)
    block_wide_values(run)
    block_price_bits(run)
    block_leg_order(run)
    block_unused_ratios(run)
    block_ratio_multiples(run)
    block_quantity_bits(run)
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
    block_deep_rows(run)
    block_c6(run)
    block_buffered_patches(run)
    block_late_cancel(run)


# ----------------------------------------------------------------------------
#  Workload run
# ----------------------------------------------------------------------------

def run_workload(run):
    rng = random.Random(100)
    strategies = random_strategies(rng, 56, 0x10000)
    crowded = find_strategies(unused_set(strategies), 5, 0x30000, leg_count=2)
    strategies += crowded[:4]
    market = Market(run, rng, strategies, orphan=crowded[4])
    run.rpt_mode(0)
    run.set_tob_mode(0)

    # Build-up
    for strategy in crowded[:4]:
        market.step(strategy, "rest")
    market.weights.update(rest=60, cancel=8, reject=2)
    for _ in range(296):
        market.step()

    # Mixed flow
    market.weights.update(rest=30, cancel=22, reject=5)
    for _ in range(900):
        market.step()

    # Cancel-only period
    for mode in (1, 0):
        steady_switch(run, market, mode)
        for _ in range(300 if mode else 200):
            market.step()

    # One signature
    single = strategies[1]
    for _ in range(300):
        market.step(single)

    # Appends behind existing tails
    for _ in range(200):
        market.step(action="append")

    # Row full and aggregate overflow once each
    deep = Strategy([(0x31000, 1, 0), (0x31001, 2, 1)])
    for level in range(run.levels):
        run.new(deep, BID, 500 - level, 2)
    run.expect(run.new(deep, BID, 400, 2), model.REJECT, model.ROW_FULL)
    run.new(deep, ASK, 520, 700000)
    run.expect(run.new(deep, ASK, 520, 400000), model.REJECT, model.AGGREGATE)
    run.expect(run.new(deep, BID, 520, 700000), model.ACK_DONE, fills=1)
    run.expect(run.new(deep, ASK, 500 - run.levels + 1, 2 * run.levels),
               model.ACK_DONE, fills=run.levels)

    # Mixed flow
    for _ in range(250):
        market.step()

    run.drain()


# The write runs while the bench feeds the orders queued before it, so the
# link stays busy through the switch. The feed outlasts the write.
def steady_switch(run, market, mode, lead=20, fed=110):
    run.open_window(mode)
    for _ in range(lead):
        market.steady()
    market.detached = True
    for _ in range(fed):
        market.steady()
    market.detached = False
    run.ctl_write(model.ADDRESS_MODE, mode)
    assert run.window is None


# ----------------------------------------------------------------------------
#  Fills run
# ----------------------------------------------------------------------------

# Every entry of a full pool freed and taken again, then one chain through all
def block_every_entry(run, rng):
    strategy = Strategy([(0x04400, 1, 0)])
    while run.model.free_entries():
        run.expect(run.new(strategy, BID, 70, 1), model.ACK_REST)
    handles = run.live_handles(strategy)
    rng.shuffle(handles)
    for handle in handles:
        run.cancel(handle)
        ack = run.expect(run.new(strategy, BID, 70, 1), model.ACK_REST)
        assert ack["handle"] == handle
    run.expect(run.new(strategy, ASK, 70, model.POOL_ENTRIES), model.ACK_DONE,
               fills=model.POOL_ENTRIES)
    run.drain()


class Storm:
    """Back-to-back appends, fills and cancels on the four levels of eight books."""

    def __init__(self, run, rng, strategies):
        self.run    = run
        self.rng    = rng
        self.levels = [(strategy, side, price) for strategy in strategies
                       for side, prices in ((BID, (99, 98)), (ASK, (101, 102)))
                       for price in prices]

    def step(self, weights):
        run = self.run
        rng = self.rng
        strategy, side, price = rng.choice(self.levels)
        book = run.book(strategy)
        level = book.level(side, price) if book else None
        if level is None or len(level.handles) < 4:
            action = "append"
        elif run.model.free_entries() < 60:
            action = "fill"
        else:
            names = sorted(weights)
            action = rng.choices(names, [weights[name] for name in names])[0]

        if action == "append":
            run.new(strategy, side, price, rng.randint(1, 4))
        elif action == "wedge":
            first = run.new(strategy, side, price, rng.randint(1, 4))[-1]["handle"]
            run.new(strategy, side, price, rng.randint(1, 4))
            run.cancel(first)
        elif action == "blink":
            run.cancel(run.new(strategy, side, price, rng.randint(1, 4))[-1]["handle"])
        elif action == "cancel":
            run.cancel(rng.choice(level.handles[1:-1]))
        else:
            self.fill(strategy, side)

    def fill(self, strategy, side):
        """One to four fills of the best level of a side, the last one often partial."""
        level = self.run.book(strategy).rows[side][0]
        quantities = [self.run.model.pool[handle].quantity for handle in level.handles]
        count = self.rng.randint(1, min(4, len(quantities)))
        quantity = sum(quantities[:count])
        if quantities[count - 1] > 1 and self.rng.random() < 0.6:
            quantity -= self.rng.randint(1, quantities[count - 1] - 1)
        self.run.new(strategy, side ^ 1, level.price, quantity)


def leave_free(run, filler, macros):
    """Rests filler orders until the pool is full, then frees the given macros."""
    while run.model.free_entries():
        run.new(filler, BID, 10, 1)
    for handle in run.live_handles(filler):
        if handle >> 8 in macros:
            run.cancel(handle)


# Appends and middle cancels over many levels, all in one pool macro
def block_patch_pileup(run, rng, filler, strategies):
    levels = [(strategy, side, price) for strategy in strategies
              for side, prices in ((BID, (99, 98)), (ASK, (101, 102))) for price in prices]
    for macro in range(model.POOL_MACROS):
        leave_free(run, filler, (macro,))
        for _ in range(2):
            for strategy, side, price in levels:
                run.new(strategy, side, price, rng.randint(1, 4))
        for _ in range(3):
            rng.shuffle(levels)
            for strategy, side, price in levels:
                run.new(strategy, side, price, rng.randint(1, 4))
            for strategy, side, price in levels:
                first = run.new(strategy, side, price, rng.randint(1, 4))[-1]["handle"]
                run.new(strategy, side, price, rng.randint(1, 4))
                run.cancel(first)
            for strategy, side, price in levels:
                handles = run.book(strategy).level(side, price).handles
                run.cancel(rng.choice(handles[1:-1]))
            for strategy, side, price in levels:
                level = run.book(strategy).level(side, price)
                head = run.model.pool[level.handles[0]].quantity
                if head > 1 and level is run.book(strategy).rows[side][0]:
                    run.new(strategy, side ^ 1, price, rng.randint(1, head - 1))

        # Tails cancelled back along the previous links, appends, then sweeps
        for strategy, side, price in levels:
            handles = run.book(strategy).level(side, price).handles
            for handle in reversed(handles[len(handles) // 2:]):
                run.cancel(handle)
            for _ in range(2):
                run.new(strategy, side, price, rng.randint(1, 4))
        for strategy in strategies:
            for side in (BID, ASK):
                row = run.book(strategy).rows[side]
                quantity = sum(level.aggregate for level in row)
                run.expect(run.new(strategy, side ^ 1, row[-1].price, quantity), model.ACK_DONE)


# Dense traffic whose link patches meet reads in the write buffers
def block_pool_storm(run, rng):
    strategies = [Strategy([(0x04700 + index, 1, 0)]) for index in range(8)]
    filler = Strategy([(0x04600, 1, 0)])
    storm = Storm(run, rng, strategies)
    even = dict(append=3, wedge=2, blink=1, cancel=2, fill=2)
    crowded = dict(append=1, wedge=4, cancel=3, fill=1)

    # Every macro free
    for weights, probability in ((even, 0), (even, 128), (crowded, 0)):
        if probability:
            run.rpt_mode(1, probability=probability, seed=0x2A2A)
        for _ in range(1500):
            storm.step(weights)
        run.rpt_mode(0)

    # One macro free
    for macro in range(model.POOL_MACROS):
        leave_free(run, filler, (macro,))
        if macro % 2:
            run.rpt_mode(1, probability=96, seed=0x5151 + macro)
        for _ in range(600):
            storm.step(crowded)
        run.rpt_mode(0)
    run.drain()

    # Every level emptied, then one macro free at a time
    for strategy in strategies:
        for side in (BID, ASK):
            row = run.book(strategy).rows[side]
            if row:
                quantity = sum(level.aggregate for level in row)
                run.expect(run.new(strategy, side ^ 1, row[-1].price, quantity), model.ACK_DONE)
    block_patch_pileup(run, rng, filler, strategies)
    run.drain()


def run_fills(run):
    rng = random.Random(200)

    # Three fills on consecutive edges
    strategy = Strategy([(0x04000, 1, 0), (0x04001, 1, 1)])
    run.new(strategy, ASK, 10, 2)
    run.new(strategy, ASK, 10, 3)
    run.new(strategy, ASK, 11, 4)
    run.drain()
    run.expect(run.new(strategy, BID, 11, 9), model.ACK_DONE, fills=3)
    run.drain()
    for _ in range(20):
        sizes = [rng.randint(1, 30) for _ in range(3)]
        price = rng.randint(5, 15)
        for size in sizes:
            run.new(strategy, ASK, price, size)
        run.expect(run.new(strategy, BID, price, sum(sizes)), model.ACK_DONE, fills=3)
    run.drain()

    # Place and cancel behind one resting bid
    anchor = Strategy([(0x04100, 1, 0)])
    run.new(anchor, BID, 50, 1)
    for _ in range(1100):
        handle = run.expect(run.new(anchor, BID, 50, 1), model.ACK_REST)["handle"]
        run.cancel(handle)
    run.drain()
    assert run.model.free_entries() == model.POOL_ENTRIES - 1
    for _ in range(model.POOL_ENTRIES - 1):
        run.expect(run.new(anchor, BID, 50, 1), model.ACK_REST)
    run.expect(run.new(anchor, BID, 50, 1), model.REJECT, model.POOL_FULL)
    run.drain()

    # Free pool macros 0 and 1
    for handle in sorted(run.live):
        if handle >> 8 < 2:
            run.cancel(handle)
    run.drain()

    # A level alternating two macros
    column = find_strategies(run.signature(anchor) // 4 ^ 9, 1, 0x04200)[0]
    handles = [run.new(column, ASK, 60, 2)[-1]["handle"] for _ in range(200)]
    assert [handle >> 8 for handle in handles] == [0, 1] * 100
    for handle in handles:
        if handle >> 8 == 0:
            run.cancel(handle)
    run.expect(run.new(column, BID, 60, 200), model.ACK_DONE, fills=100)
    run.drain()

    # Every entry, then dense traffic on few levels
    run.core_reset(8)
    block_every_entry(run, rng)
    block_pool_storm(run, rng)


# ----------------------------------------------------------------------------
#  Backpressure run
# ----------------------------------------------------------------------------

def run_backpressure(run):
    rng = random.Random(300)
    market = Market(run, rng, random_strategies(rng, 20, 0x50000), live_limit=300)
    market.weights.update(multi=16, sweep=8)
    for _ in range(100):
        market.step()

    # Random report ready
    run.rpt_mode(1, probability=96, seed=0x5EED)
    for _ in range(300):
        market.step()

    # Long report stall
    run.rpt_mode(2, cycles=3000)
    for _ in range(200):
        market.step()
    run.rpt_mode(0)
    run.drain()

    # Credits withheld then released
    run.set_tob_mode(1)
    while run.model.tob_backlog == 0:
        market.step()
    run.set_tob_mode(2)
    run.set_tob_mode(0)
    for _ in range(100):
        market.step()
    run.drain()

    # Random report ready with credits withheld
    run.rpt_mode(1, probability=160, seed=0xC0FFEE)
    run.set_tob_mode(1)
    while run.model.tob_backlog == 0:
        market.step()
    run.set_tob_mode(2)
    run.set_tob_mode(0)
    for _ in range(100):
        market.step()
    run.rpt_mode(0)
    run.drain()


# ----------------------------------------------------------------------------
#  Reset runs
# ----------------------------------------------------------------------------

def counters(run):
    for address in (model.ADDRESS_ORDERS, model.ADDRESS_STATUS, model.ADDRESS_TOB_CREDITS):
        run.ctl_read(address)
    for kind in range(model.FILL, model.REJECT + 1):
        run.ctl_read(model.address_reports(kind))
    for reason in range(model.MALFORMED, model.CANCEL_ONLY + 1):
        run.ctl_read(model.address_rejects(reason))


def run_core_reset(run):
    rng = random.Random(400)
    strategies = random_strategies(rng, 16, 0x60000)
    market = Market(run, rng, strategies, live_limit=200)
    market.weights.update(multi=14)

    # Reset in traffic, then an order at once
    for _ in range(150):
        market.step()
    run.core_reset(8)
    run.new(strategies[0], BID, 10, 5)
    for _ in range(150):
        market.step()
    run.core_reset(4)
    run.new(strategies[0], ASK, 10, 5)
    for _ in range(100):
        market.step()
    run.drain()
    counters(run)

    # Reset in a long fill chain
    for _ in range(40):
        run.new(strategies[1], BID, 20, 1)
    run.new(strategies[1], ASK, 20, 40)
    run.core_reset(6)
    run.ctl_read(model.ADDRESS_ID)
    counters(run)
    for _ in range(100):
        market.step()
    run.drain()

    # Credits held by the receiver through a reset
    run.set_tob_mode(1)
    for i in range(model.CREDITS):
        run.new(Strategy([(0x61000 + i, 1, 0)]), BID, 30, 1)
    run.drain()
    assert run.held == model.CREDITS
    run.core_reset(8)
    run.extra_credit(model.CREDITS)
    run.set_tob_mode(2)
    run.set_tob_mode(0)
    run.wait(50)
    run.ctl_read(model.ADDRESS_TOB_CREDITS)
    assert run.ctl_read(model.ADDRESS_STATUS) == model.STATUS_CREDIT_ERROR
    run.ctl_write(model.ADDRESS_STATUS, model.STATUS_CREDIT_ERROR)
    run.ctl_read(model.ADDRESS_STATUS)
    for _ in range(100):
        market.step()
    run.drain()
    counters(run)

    # A write acknowledged before a reset, its request held through it
    run.core_reset_held_write(model.ADDRESS_ENABLE, 0)
    run.ctl_read(model.ADDRESS_ENABLE)
    run.expect(run.new(strategies[2], BID, 40, 3), model.ACK_REST)
    run.drain()

    # A reject first after a reset, then the book that the engine held
    run.core_reset(8)
    held = Strategy([(0x62000, 1, 0)])
    run.new(held, BID, 100, 5)
    run.new(held, BID, 99, 5)
    run.drain()
    run.core_reset(8)
    run.order(model.order_word(2, held.legs, 100, 1, run.tag()))
    run.expect(run.new(held, BID, 90, 5), model.ACK_REST)
    run.expect(run.new(held, ASK, 95, 5), model.ACK_REST)
    run.expect(run.new(held, ASK, 90, 10), model.ACK_REST, fills=1)
    run.drain()

    # Cancel-only mode set through a core reset in traffic
    run.ctl_write(model.ADDRESS_MODE, 1)
    run.ctl_read(model.ADDRESS_MODE)
    for _ in range(40):
        market.step()
    run.core_reset(6)
    run.ctl_read(model.ADDRESS_MODE)
    run.expect(run.new(held, BID, 80, 5), model.ACK_REST)
    run.drain()
    counters(run)


def run_ctl_reset(run):
    rng = random.Random(500)
    market = Market(run, rng, random_strategies(rng, 16, 0x70000), live_limit=200)

    # Reset between accesses
    run.ctl_read(model.ADDRESS_ID)
    for _ in range(50):
        market.step()
    run.ctl_reset(4)
    run.ctl_read(model.ADDRESS_ID)
    for _ in range(50):
        market.step()

    # Reset in the middle of accesses, in traffic
    run.ctl_read(model.ADDRESS_ORDERS, mask=0)
    run.ctl_reset(3, in_access=True)
    run.ctl_write(model.ADDRESS_ENABLE, 1)
    run.ctl_read(model.ADDRESS_ENABLE)
    for _ in range(50):
        market.step()
    run.ctl_reset(5, in_access=True)
    run.ctl_read(model.ADDRESS_ID)
    run.ctl_read(model.ADDRESS_ID)
    for _ in range(50):
        market.step()
    run.drain()

    # Reset in the middle of a directory clear
    run.ctl_reset(4, in_access=True)
    run.ctl_write(model.ADDRESS_CONTROL, 1)
    run.drain()
    run.ctl_read(model.ADDRESS_STATUS)
    for _ in range(50):
        market.step()
    run.drain()

    # Reset in the middle of a counter read
    run.ctl_reset(2, in_access=True)
    run.ctl_read(model.ADDRESS_ORDERS)
    counters(run)
    run.ctl_reset(6)
    run.ctl_write(model.ADDRESS_ENABLE, 1)
    run.ctl_read(model.ADDRESS_ENABLE)

    # Cancel-only mode kept through a control reset in traffic
    run.drain()
    run.ctl_write(model.ADDRESS_MODE, 1)
    for _ in range(30):
        market.step()
    run.ctl_reset(4)
    run.ctl_read(model.ADDRESS_MODE)
    for _ in range(30):
        market.step()
    run.ctl_reset(2, in_access=True)
    run.ctl_read(model.ADDRESS_MODE)
    run.drain()
    counters(run)
    run.ctl_write(model.ADDRESS_MODE, 0)
    run.ctl_read(model.ADDRESS_MODE)


# ----------------------------------------------------------------------------
#  Control run
# ----------------------------------------------------------------------------

def run_control(run):
    rng = random.Random(600)

    # Reset values and unmapped addresses
    run.ctl_read(model.ADDRESS_ID)
    run.ctl_read(model.ADDRESS_ID | 3)
    run.ctl_read(model.ADDRESS_ENABLE)
    run.ctl_read(model.ADDRESS_CONTROL)
    counters(run)
    run.ctl_read(model.ADDRESS_MODE)
    run.ctl_read(model.ADDRESS_MODE | 1)
    for address in (0x01C, 0x020, 0x038, 0x040, 0x070, 0x100, 0xFFC):
        run.ctl_read(address)

    # Writes to read-only and unmapped addresses
    run.ctl_write(model.ADDRESS_ID, 0x12345678)
    run.ctl_write(model.ADDRESS_ORDERS, 0x5)
    run.ctl_write(model.ADDRESS_TOB_CREDITS, 0x3)
    run.ctl_write(0x01C, 0xFFFFFFFF)
    run.ctl_write(model.address_rejects(model.CANCEL_ONLY), 0xFFFFFFFF)
    run.ctl_read(model.ADDRESS_ID)
    run.ctl_read(model.ADDRESS_ORDERS)
    run.ctl_read(model.ADDRESS_TOB_CREDITS)
    run.ctl_read(0x01C)
    run.ctl_read(model.address_rejects(model.CANCEL_ONLY))
    run.ctl_read(model.ADDRESS_MODE)

    # Mode bit alone, and ENABLE writes that leave it set
    run.ctl_write(model.ADDRESS_MODE, 0xFFFFFFFE)
    run.ctl_read(model.ADDRESS_MODE)
    run.ctl_write(model.ADDRESS_MODE | 2, 0xFFFFFFFF)
    run.ctl_read(model.ADDRESS_MODE)
    run.ctl_read(model.ADDRESS_ENABLE)
    run.ctl_write(model.ADDRESS_ENABLE, 1)
    run.ctl_read(model.ADDRESS_MODE)
    run.ctl_write(model.ADDRESS_ENABLE, 0)
    run.ctl_read(model.ADDRESS_MODE)
    run.ctl_write(model.ADDRESS_ENABLE, 0xFFFFFFFF)
    run.ctl_read(model.ADDRESS_MODE)
    run.ctl_read(model.ADDRESS_ENABLE)
    run.ctl_write(model.ADDRESS_MODE, 0x80000000)
    run.ctl_read(model.ADDRESS_MODE)
    run.ctl_read(model.ADDRESS_ENABLE)

    # Intake off and on
    run.ctl_write(model.ADDRESS_ENABLE, 0)
    run.ctl_read(model.ADDRESS_ENABLE)
    run.ctl_read(model.ADDRESS_STATUS)
    run.ctl_write(model.ADDRESS_ENABLE, 1)
    run.ctl_read(model.ADDRESS_ENABLE)

    # Known traffic with accesses in flight
    strategy = Strategy([(0x08000, 1, 0), (0x08001, 1, 1)])
    run.new(strategy, BID, 10, 5)
    run.new(strategy, BID, 10, 5)
    run.ctl_read(model.ADDRESS_ID)
    run.ctl_read(model.ADDRESS_ORDERS, mask=0)
    run.new(strategy, ASK, 9, 7)
    handle = run.new(strategy, ASK, 12, 4)[-1]["handle"]
    run.cancel(handle)
    run.ctl_read(model.address_reports(model.FILL), mask=0)
    run.order(model.order_word(2, strategy.legs, 10, 1, run.tag()))
    run.new(strategy, BID, 1 << 23, 1)
    run.order(cancel_of(strategy.word(BID, 10, 1, run.tag()), 0x3FF))
    run.drain()
    counters(run)

    market = Market(run, rng, random_strategies(rng, 12, 0x08100), live_limit=150)
    market.weights.update(reject=15)
    for _ in range(200):
        market.step()
        if rng.random() < 0.05:
            run.ctl_read(model.ADDRESS_ENABLE)
    run.drain()
    counters(run)

    # Directory clear
    first, second = find_strategies(40, 2, 0x08200)
    run.new(first, BID, 5, 1)
    run.expect(run.new(first, ASK, 5, 1), model.ACK_DONE, fills=1)
    run.drain()
    run.ctl_write(model.ADDRESS_CONTROL, 0)
    run.expect(run.new(second, BID, 5, 1), model.ACK_REST)
    assert run.signature(second) % 4 == 1
    run.drain()
    run.ctl_write(model.ADDRESS_CONTROL, 1)
    run.drain()
    run.ctl_read(model.ADDRESS_STATUS)
    run.expect(run.new(first, BID, 6, 1), model.ACK_REST)
    assert run.signature(first) % 4 == 0
    run.drain()

    # Credits
    run.set_tob_mode(1)
    for level in range(3):
        run.new(first, BID, 10 + level, 1)
    run.drain()
    run.ctl_read(model.ADDRESS_TOB_CREDITS)
    run.set_tob_mode(2)
    run.set_tob_mode(0)
    run.drain()
    run.ctl_read(model.ADDRESS_TOB_CREDITS)
    run.extra_credit(1)
    run.wait(20)
    run.ctl_read(model.ADDRESS_STATUS)
    run.ctl_read(model.ADDRESS_TOB_CREDITS)
    run.ctl_write(model.ADDRESS_STATUS, 0)
    run.ctl_read(model.ADDRESS_STATUS)
    run.ctl_write(model.ADDRESS_STATUS, 0xFFFFFFFF)
    run.ctl_read(model.ADDRESS_STATUS)
    counters(run)


# ----------------------------------------------------------------------------
#  Random runs
# ----------------------------------------------------------------------------

def run_random(run, seed):
    rng = random.Random(seed)
    strategies = random_strategies(rng, 24, 0x90000 + 0x1000 * seed)
    crowded = find_strategies(unused_set(strategies), 5, 0xA0000 + 0x1000 * seed, leg_count=3)
    strategies += crowded[:4]
    run.next_tag = rng.getrandbits(16) << 8
    market = Market(run, rng, strategies, live_limit=400, gaps=(0, 0, 0, 0, 1, 2, 5),
                    noise=True, orphan=crowded[4])
    market.weights.update(reject=15, multi=10)
    run.rpt_mode(1, probability=rng.randint(96, 224), seed=rng.getrandbits(32))
    for strategy in crowded[:4]:
        market.step(strategy, "rest")
    for _ in range(1196):
        market.step()
    run.rpt_mode(0)
    run.drain()
    counters(run)


# ----------------------------------------------------------------------------
#  Cancel-only run
# ----------------------------------------------------------------------------

# New orders refused with the fields of reason 5, and cancels and early
# rejects as without the mode
def block_mode_rows(run):
    simple = Strategy([(0x0B000, 1, 0)])
    spread = Strategy([(0x0B010, 1, 0), (0x0B011, 2, 1)])
    quad = Strategy([(0x0B020, 1, 0), (0x0B022, 3, 1), (0x0B024, 2, 0), (0x0B026, 5, 1)])
    wide = Strategy([(0x0B030, 1, 0), (0x0B031, 1, 1)])
    run.ctl_read(model.ADDRESS_ID)
    run.ctl_read(model.ADDRESS_MODE)
    bids = [run.new(simple, BID, 100, 5 + i)[-1]["handle"] for i in range(4)]
    run.new(simple, ASK, 103, 4)
    run.new(spread, ASK, -40, 6, scale=2)
    run.drain()
    run.ctl_write(model.ADDRESS_MODE, 1)
    run.ctl_read(model.ADDRESS_MODE)

    # Crossing, resting, inverse and scaled orders, two cycles apart
    run.expect(run.new(simple, BID, 103, 4), model.REJECT, model.CANCEL_ONLY)
    run.expect(run.new(simple, ASK, 100, 20), model.REJECT, model.CANCEL_ONLY)
    run.expect(run.new(simple, BID, 100, 3), model.REJECT, model.CANCEL_ONLY)
    run.expect(run.new(spread, BID, -40, 6, scale=2, rng=random.Random(4)),
               model.REJECT, model.CANCEL_ONLY)
    run.expect(run.new(quad, ASK, 7, 4, rng=random.Random(5)), model.REJECT, model.CANCEL_ONLY)
    run.expect(run.new(quad, BID, -7, 4, scale=3, rng=random.Random(6)),
               model.REJECT, model.CANCEL_ONLY)
    run.expect(run.new(simple, BID, model.PRICE_MAX, 1), model.REJECT, model.CANCEL_ONLY)
    run.expect(run.new(simple, ASK, model.PRICE_MIN, model.QUANTITY_MAX),
               model.REJECT, model.CANCEL_ONLY)
    run.expect(run.new(wide, BID, 2, 16644, scale=63), model.REJECT, model.CANCEL_ONLY)

    # Handle field, unused legs and reserved bits of a new order
    garbage = [(0x0B040, 1, 1), (0x0B041, 0, 1), (0x0B040, 63, 1), (0xFFFFF, 7, 1)]
    word = model.order_word(NEW, garbage, -10, 2, run.tag(), handle=0x3FF, leg_count=1,
                            reserved=(1 << 58) - 1)
    run.expect(run.order(word), model.REJECT, model.CANCEL_ONLY)

    # Early rejects keep their reasons
    legs = simple.legs_for(BID)
    run.expect(run.order(model.order_word(2, legs, 100, 1, run.tag())),
               model.REJECT, model.MALFORMED)
    run.expect(run.order(model.order_word(3, legs, 100, 1, run.tag())),
               model.REJECT, model.MALFORMED)
    run.expect(run.order(model.order_word(NEW, [(0x0B050, 0, 0)], 100, 1, run.tag())),
               model.REJECT, model.MALFORMED)
    run.expect(run.order(model.order_word(NEW, [(0x0B051, 1, 0), (0x0B051, 2, 1)], 100, 1,
                                          run.tag())),
               model.REJECT, model.MALFORMED)
    run.expect(run.order(spread.word(BID, 0, 1, run.tag(), 2) + (1 << 112)),
               model.REJECT, model.OFF_TICK)
    run.expect(run.new(simple, BID, 1 << 23, 1), model.REJECT, model.PRICE_RANGE)
    run.expect(run.new(simple, BID, 100, 0), model.REJECT, model.QUANTITY_RANGE)
    run.expect(run.new(spread, BID, 100, 1 << 19, scale=2), model.REJECT, model.QUANTITY_RANGE)

    # Cancels of middle, tail and head, each right after a refused order
    run.expect(run.cancel(bids[1]), model.ACK_CANCEL)
    run.expect(run.new(simple, ASK, 100, 9), model.REJECT, model.CANCEL_ONLY)
    run.expect(run.cancel(bids[3]), model.ACK_CANCEL)
    run.expect(run.new(simple, BID, 101, 9), model.REJECT, model.CANCEL_ONLY)
    run.expect(run.cancel(bids[0]), model.ACK_CANCEL)
    stale = run.dead[-1]
    run.expect(run.order(cancel_of(stale.word, stale.handle)), model.REJECT, model.UNKNOWN_HANDLE)
    resting = run.live[bids[2]]
    run.expect(run.order(with_tag(cancel_of(resting.word, bids[2]), run.tag())),
               model.REJECT, model.TAG_MISMATCH)
    missing = Strategy([(0x0B060, 1, 0)])
    run.expect(run.order(missing.word(BID, 100, 1, run.tag(), opcode=CANCEL, handle=bids[2])),
               model.REJECT, model.UNKNOWN_HANDLE)
    run.expect(run.order(cancel_of(resting.word, bids[2]) ^ (1 << 112)),
               model.REJECT, model.UNKNOWN_HANDLE)
    run.drain()
    counters(run)

    # The books stand as before
    run.ctl_write(model.ADDRESS_MODE, 0)
    run.ctl_read(model.ADDRESS_MODE)
    run.expect(run.new(simple, BID, 103, 4), model.ACK_DONE, fills=1)
    run.expect(run.new(spread, BID, -40, 6, scale=2), model.ACK_DONE, fills=1)
    run.expect(run.new(simple, ASK, 100, 7), model.ACK_DONE, fills=1)
    run.drain()
    counters(run)


# Reasons 5 to 8 give way to 11, and 1 to 4 come first
def block_mode_precedence(run):
    crowded = find_strategies(45, 5, 0x0B100, leg_count=2)
    deep = Strategy([(0x0B200, 1, 0), (0x0B201, 1, 1)])
    for strategy in crowded[:4]:
        run.new(strategy, BID, 5, 1)
    for level in range(run.levels):
        run.new(deep, ASK, 100 + level, 1)
    run.new(deep, BID, 50, 600000)
    run.expect(run.new(crowded[4], BID, 5, 1), model.REJECT, model.SET_FULL)
    run.expect(run.new(deep, ASK, 200, 1), model.REJECT, model.ROW_FULL)
    run.expect(run.new(deep, BID, 50, 600000), model.REJECT, model.AGGREGATE)
    run.drain()

    run.ctl_write(model.ADDRESS_MODE, 1)
    run.expect(run.new(crowded[4], BID, 5, 1), model.REJECT, model.CANCEL_ONLY)
    run.expect(run.new(crowded[4], ASK, 5, 1), model.REJECT, model.CANCEL_ONLY)
    run.expect(run.new(deep, ASK, 200, 1), model.REJECT, model.CANCEL_ONLY)
    run.expect(run.new(deep, BID, 50, 600000), model.REJECT, model.CANCEL_ONLY)
    run.expect(run.new(deep, BID, 120, 30), model.REJECT, model.CANCEL_ONLY)
    run.expect(run.order(crowded[4].word(BID, 5, 1, run.tag(), opcode=CANCEL)),
               model.REJECT, model.UNKNOWN_HANDLE)

    # Off-tick, price and quantity first, new orders and cancels alike
    run.expect(run.order(crowded[4].word(BID, 5, 1, run.tag(), scale=2) + (1 << 112)),
               model.REJECT, model.OFF_TICK)
    run.expect(run.order(deep.word(ASK, 100, 1, run.tag(), scale=3) - (1 << 112)),
               model.REJECT, model.OFF_TICK)
    run.expect(run.order(deep.word(ASK, 100, 1, run.tag(), scale=2, opcode=CANCEL) + (1 << 112)),
               model.REJECT, model.OFF_TICK)
    run.expect(run.new(deep, ASK, model.PRICE_MIN - 1, 1), model.REJECT, model.PRICE_RANGE)
    run.expect(run.new(deep, ASK, 100, model.QUANTITY_MAX // 2 + 1, scale=2),
               model.REJECT, model.QUANTITY_RANGE)
    run.drain()
    counters(run)

    run.ctl_write(model.ADDRESS_MODE, 0)
    run.expect(run.new(crowded[4], BID, 5, 1), model.REJECT, model.SET_FULL)
    run.expect(run.new(deep, ASK, 200, 1), model.REJECT, model.ROW_FULL)
    run.expect(run.new(deep, BID, 120, 30), model.ACK_REST, fills=run.levels)
    run.drain()


# A new strategy refused in the mode takes no way, and takes the next free
# way once the mode is cleared
def block_mode_new_strategy(run):
    first, second, newcomer = find_strategies(50, 3, 0x0B400, leg_count=3)
    run.new(first, BID, 20, 1)
    run.new(second, BID, 20, 1)
    run.drain()
    run.ctl_write(model.ADDRESS_MODE, 1)
    run.expect(run.new(newcomer, ASK, 30, 2), model.REJECT, model.CANCEL_ONLY)
    run.expect(run.new(newcomer, BID, 30, 2), model.REJECT, model.CANCEL_ONLY)
    run.expect(run.order(newcomer.word(ASK, 30, 2, run.tag(), opcode=CANCEL)),
               model.REJECT, model.UNKNOWN_HANDLE)
    assert run.signature(newcomer) is None
    run.drain()
    run.ctl_write(model.ADDRESS_MODE, 0)
    run.expect(run.new(newcomer, ASK, 30, 2), model.ACK_REST)
    assert run.signature(newcomer) % model.WAYS == 2
    run.expect(run.new(newcomer, BID, 30, 2), model.ACK_DONE, fills=1)
    run.drain()


# Intake stopped while the mode is set and words are in flight. The report
# link is stalled first, so that the last words wait in the input stage.
def block_intake_stopped(run):
    strategy = Strategy([(0x0B500, 1, 0), (0x0B501, 1, 1)])
    run.new(strategy, ASK, 60, 50)
    asks = [run.new(strategy, ASK, 70, 1 + index)[-1]["handle"] for index in range(6)]
    run.drain()
    run.ctl_write(model.ADDRESS_MODE, 1)

    run.rpt_mode(2, cycles=600)
    for index in range(40):
        run.new(strategy, BID, 60 + index % 3, 5, detached=True)
    run.wait(100)
    run.ctl_write(model.ADDRESS_ENABLE, 0)
    run.wait(600)
    run.drain()
    run.ctl_read(model.ADDRESS_ENABLE)
    run.ctl_read(model.ADDRESS_MODE)
    run.ctl_write(model.ADDRESS_ENABLE, 1)
    run.ctl_read(model.ADDRESS_MODE)
    run.expect(run.new(strategy, BID, 60, 5), model.REJECT, model.CANCEL_ONLY)
    run.drain()
    counters(run)

    # At full rate, with cancels among the words in flight
    for index in range(30):
        if index % 5 == 4:
            run.cancel(asks.pop(), detached=True, quantity=index)
        else:
            run.new(strategy, BID, 61, 7, detached=True)
    run.ctl_write(model.ADDRESS_ENABLE, 0)
    run.drain()
    run.ctl_read(model.ADDRESS_ENABLE)
    run.ctl_write(model.ADDRESS_ENABLE, 1)
    run.ctl_read(model.ADDRESS_MODE)
    run.expect(run.new(strategy, BID, 61, 7), model.REJECT, model.CANCEL_ONLY)
    run.drain()
    counters(run)

    run.ctl_write(model.ADDRESS_MODE, 0)
    run.expect(run.new(strategy, BID, 60, 50), model.ACK_DONE, fills=1)
    run.drain()


# A full pool: 11 ahead of 8, and cancels still free entries
def block_mode_pool_full(run):
    filler = Strategy([(0x0B300, 1, 0)])
    while run.model.free_entries():
        run.new(filler, BID, 10, 1)
    run.expect(run.new(filler, BID, 10, 1), model.REJECT, model.POOL_FULL)
    run.drain()
    run.ctl_write(model.ADDRESS_MODE, 1)
    run.expect(run.new(filler, BID, 10, 1), model.REJECT, model.CANCEL_ONLY)
    run.expect(run.new(filler, ASK, 10, 5), model.REJECT, model.CANCEL_ONLY)
    for handle in run.live_handles(filler)[100:103]:
        run.expect(run.cancel(handle), model.ACK_CANCEL)
    run.drain()
    counters(run)
    run.ctl_write(model.ADDRESS_MODE, 0)
    run.expect(run.new(filler, BID, 10, 1), model.ACK_REST)
    run.expect(run.new(filler, ASK, 10, 5), model.ACK_DONE, fills=5)
    run.drain()


# Resets alone with the mode set: a core reset clears it, a control reset
# does not, and a write held through a core reset does not act again
def block_mode_resets(run):
    rng = random.Random(802)
    strategies = random_strategies(rng, 8, 0x0B600)
    market = Market(run, rng, strategies, live_limit=100)
    for _ in range(60):
        market.step()
    run.drain()
    run.ctl_write(model.ADDRESS_MODE, 1)
    for _ in range(40):
        market.step()
    run.core_reset(8)
    run.expect(run.new(strategies[0], BID, 10, 5), model.ACK_REST)
    run.ctl_read(model.ADDRESS_MODE)
    for _ in range(40):
        market.step()
    run.drain()
    counters(run)

    run.ctl_write(model.ADDRESS_MODE, 1)
    for _ in range(30):
        market.step()
    run.ctl_reset(4)
    run.ctl_read(model.ADDRESS_MODE)
    for _ in range(30):
        market.step()
    run.ctl_reset(3, in_access=True)
    run.ctl_read(model.ADDRESS_MODE)
    run.expect(run.new(strategies[1], BID, 10, 5), model.REJECT, model.CANCEL_ONLY)
    run.drain()
    counters(run)

    run.ctl_write(model.ADDRESS_MODE, 0)
    run.core_reset_held_write(model.ADDRESS_MODE, 1)
    run.ctl_read(model.ADDRESS_MODE)
    run.expect(run.new(strategies[2], BID, 10, 5), model.ACK_REST)
    run.drain()
    counters(run)


# The mode switched in traffic of new orders, cancels and malformed words.
# The books that the words leave depend on the switch point, so every
# branch is followed to the core reset that ends the block.
def block_switch(run, seed, mode, probability=0):
    rng = random.Random(seed)
    run.core_reset(8)
    strategies = random_strategies(rng, 10, 0x0C000 + 0x400 * (seed - 900))
    market = Market(run, rng, strategies, live_limit=120, gaps=(0, 0, 0, 1, 2))
    market.weights.update(cross=25, multi=12, cancel=25, reject=15)
    for _ in range(150):
        market.step()
    if mode == 0:
        run.drain()
        run.ctl_write(model.ADDRESS_MODE, 1)
        for _ in range(30):
            market.step()

    # The first orders of the window cover those still in flight before it
    if probability:
        run.rpt_mode(1, probability=probability, seed=rng.getrandbits(32))
    run.open_window(mode)
    for _ in range(24):
        market.step()
    market.detached = True
    for _ in range(50):
        market.step()
    market.detached = False
    run.ctl_write(model.ADDRESS_MODE, mode)
    for _ in range(30):
        market.step()
    run.rpt_mode(0)
    run.drain()
    run.ctl_read(model.ADDRESS_MODE)
    counters(run)

    # Back to the other mode with no word in flight
    run.ctl_write(model.ADDRESS_MODE, mode ^ 1)
    for _ in range(40):
        market.step()
    run.drain()
    counters(run)
    run.core_reset(8)


# Switches whose words leave the same books in either mode, so that the
# counters are read exactly after them
def block_switch_steady(run, seed):
    rng = random.Random(seed)
    run.core_reset(8)
    strategies = random_strategies(rng, 12, 0x0E000)
    crowded = find_strategies(unused_set(strategies), 5, 0x0E800, leg_count=2)
    strategies += crowded[:4]
    market = Market(run, rng, strategies, live_limit=150, orphan=crowded[4])
    for strategy in crowded[:4]:
        market.step(strategy, "rest")
    for _ in range(100):
        market.step()
    run.rpt_mode(1, probability=128, seed=rng.getrandbits(32))
    steady_switch(run, market, 1, lead=24, fed=60)
    for _ in range(60):
        market.step()
    steady_switch(run, market, 0, lead=24, fed=60)
    for _ in range(40):
        market.step()
    run.rpt_mode(0)
    run.drain()
    run.ctl_read(model.ADDRESS_MODE)
    counters(run)


def run_cancel_only(run):
    block_mode_rows(run)
    block_mode_precedence(run)
    block_mode_new_strategy(run)
    block_intake_stopped(run)
    block_mode_pool_full(run)
    block_mode_resets(run)
    block_switch(run, 901, 1)
    block_switch(run, 902, 0)
    block_switch(run, 903, 1, probability=160)
    block_switch(run, 904, 0, probability=112)
    block_switch_steady(run, 905)


# ----------------------------------------------------------------------------
#  Pool rate run
# ----------------------------------------------------------------------------

def pool_books(run, rng, first_instrument):
    """The pool filled by eight books that do not trade, one unit an order.

    Bids rest at the book's mid and below and asks above it, at random
    depths within the row.
    """
    strategies = [Strategy([(first_instrument + index, 1, 0)]) for index in range(8)]
    mids = [rng.randrange(-3000, 3000) for _ in strategies]
    owners = [index for index in range(len(strategies))
              for _ in range(model.POOL_ENTRIES // len(strategies))]
    rng.shuffle(owners)
    for index in owners:
        depth = rng.randrange(run.levels)
        if rng.randrange(2):
            run.expect(run.new(strategies[index], BID, mids[index] - depth, 1), model.ACK_REST)
        else:
            run.expect(run.new(strategies[index], ASK, mids[index] + 1 + depth, 1), model.ACK_REST)
    assert run.model.free_entries() == 0
    return strategies, mids


def free_in_macro(run, rng, macro, count):
    """Cancels entries of one macro, never the last order of a level."""
    victims = [handle for handle in run.live if handle >> 8 == macro]
    rng.shuffle(victims)
    freed = 0
    for handle in victims:
        resting = run.live[handle]
        level = run.model.books[resting.signature].level(resting.side, resting.price)
        if freed < count and len(level.handles) > 1:
            run.expect(run.cancel(handle), model.ACK_CANCEL)
            freed += 1
    assert freed == count
    run.drain()


def book_with_levels(run, rng, strategies, mids, depth):
    """A book whose levels stand to the given depth on both sides of its mid."""
    def levels_stand(index):
        book = run.book(strategies[index])
        return all(book.level(BID, mids[index] - step) is not None
                   and book.level(ASK, mids[index] + 1 + step) is not None
                   for step in range(depth))

    index = rng.randrange(len(strategies))
    for _ in strategies:
        if levels_stand(index):
            return index
        index = (index + 1) % len(strategies)
    raise AssertionError("no book has %d levels a side" % depth)


# Appends at full rate while every free entry lies in one pool macro. The
# pool is filled by eight books that do not trade, and most entries of the
# macro are then cancelled, never the last order of a level. The appends go
# to six or ten levels of one book.
def rate_one_macro(run, macro, seed, inner=3):
    rng = random.Random(seed)
    strategies, mids = pool_books(run, rng, 0x0C400 + 0x20 * macro)
    free_in_macro(run, rng, macro, model.POOL_DEPTH * 4 // 5)

    # Appends to the inner levels of one book, three or five a side
    index = book_with_levels(run, rng, strategies, mids, inner)
    strategy = strategies[index]
    run.rate_window(True)
    for _ in range(190):
        if rng.randrange(2):
            side, price = BID, mids[index] - rng.randrange(inner)
        else:
            side, price = ASK, mids[index] + 1 + rng.randrange(inner)
        assert run.book(strategy).level(side, price) is not None
        ack = run.expect(run.new(strategy, side, price, 1), model.ACK_REST, fills=0)
        assert ack["handle"] >> 8 == macro
    run.rate_window(False)
    run.drain()


# Partial fills of one large ask, each pair followed by a middle cancel and
# an append on the bid level below it
def rate_partial_fills(run, seed):
    rng = random.Random(seed)
    strategy = Strategy([(0x0C500, 1, 0), (0x0C501, 2, 1)])
    offer = 700
    bid = 690
    run.expect(run.new(strategy, ASK, offer, 900000), model.ACK_REST)
    for _ in range(40):
        run.expect(run.new(strategy, BID, bid, rng.randint(1, 3)), model.ACK_REST)
    run.drain()

    run.rate_window(True)
    for _ in range(300):
        for _ in range(2):
            run.expect(run.new(strategy, BID, offer, rng.randint(1, 7)), model.ACK_DONE, fills=1)
        second = run.book(strategy).level(BID, bid).handles[1]
        run.expect(run.cancel(second), model.ACK_CANCEL)
        run.expect(run.new(strategy, BID, bid, rng.randint(1, 3)), model.ACK_REST)
    run.rate_window(False)
    run.drain()


def run_pool_rate(run):
    for macro in range(model.POOL_MACROS):
        if macro:
            run.core_reset(8)
        rate_one_macro(run, macro, 700 + macro)
    run.core_reset(8)
    rate_partial_fills(run, 710)

    # Ten levels in turn
    for macro in range(model.POOL_MACROS):
        run.core_reset(8)
        rate_one_macro(run, macro, 720 + macro, inner=5)


# ----------------------------------------------------------------------------
#  Open faults
# ----------------------------------------------------------------------------

# The three runs below hold the expected words of the specification, and the
# RTL fails them. They are kept out of the sign-off's bench and run by make
# open-faults, whose script lists each miss.

LATE_CANCEL_CASES = ("bid one tick below", "ask six ticks above", "bid in another book")
APPEND_WINDOWS    = ("12 levels in turn", "16 levels in turn", "16 levels at random")
CANCEL_WINDOWS    = ("inner cancels", "inner cancel and append", "second order cancel and append")


def fault_windows(name):
    """Labels of a fault run's rate windows, in the order that the bench numbers them."""
    patterns = {"fault_rate_appends": APPEND_WINDOWS, "fault_rate_cancels": CANCEL_WINDOWS}[name]
    return ["macro %d, %s" % (macro, pattern)
            for macro in range(model.POOL_MACROS) for pattern in patterns]


def signature_taken(run, strategy):
    """Signature of a strategy, or the one that its first new order will take."""
    signature = run.signature(strategy)
    if signature is None:
        signature = 4 * strategy.set + run.model.directory[strategy.set].index(None)
    return signature


# A filled order's handle is taken by a new order at another level whose tag
# is the filled order's tag XOR the keys of the two levels, so both entries
# hold one stored tag. The cancel's level keeps two orders. A late cancel of
# the filled order must then be rejected with reason 10, and the new order
# and the level must stand. Each case starts on an empty slice, and every
# word waits for the answer to the one before it.
def run_fault_late_cancel(run):
    # Sets 35 and 61 give signatures 140 and 244 on an empty directory, both
    # of pool macro 0.
    first = find_strategies(35, 1, 0x0D000)[0]
    other = find_strategies(61, 1, 0x0D000)[0]
    price = -2047
    tag = 0x3A2DFB
    places = ((first, BID, price - 1), (first, ASK, price + 6), (other, BID, -1005))
    assert len(places) == len(LATE_CANCEL_CASES)
    for strategy, side, reused_price in places:
        if run.index:
            run.core_reset(8)
        run.isolated = True
        original = first.word(BID, price, 5, tag)
        placed = run.expect(run.order(original, strategy=first), model.ACK_REST)
        signature, handle = placed["signature"], placed["handle"]
        tags = [tag]
        for quantity in (2, 3):
            tags.append(run.expect(run.new(first, BID, price, quantity), model.ACK_REST)["tag"])
        fill = run.new(first, ASK, price, 5)
        run.expect(fill, model.ACK_DONE, fills=1)
        assert fill[0]["handle"] == handle and fill[0]["filled"]
        tags.append(fill[-1]["tag"])

        reused_signature = signature_taken(run, strategy)
        assert reused_signature % 4 == signature % 4
        reused_tag = (tag ^ model.level_key(signature, price)
                      ^ model.level_key(reused_signature, reused_price))
        assert reused_tag not in tags
        reused = strategy.word(side, reused_price, 7, reused_tag)
        ack = run.expect(run.order(reused, strategy=strategy), model.ACK_REST)
        assert (ack["signature"], ack["handle"]) == (reused_signature, handle)
        assert reused_tag ^ model.level_key(reused_signature, reused_price) \
            == tag ^ model.level_key(signature, price)

        reject = run.expect(run.order(cancel_of(original, handle)), model.REJECT,
                            model.TAG_MISMATCH)
        assert (reject["signature"], reject["side"], reject["price"], reject["handle"]) \
            == (signature, BID, price, handle)

        # A cancel of the new order with another tag finds its handle live.
        # It sends no top-of-book word, so the drain ends whatever the slice
        # answers. The cancel's level is the best bid, so any change to it
        # would send one.
        probe = with_tag(cancel_of(reused, handle), run.tag())
        run.expect(run.order(probe, strategy=strategy), model.REJECT, model.TAG_MISMATCH)
        assert run.book(first).rows[BID][0].price == price
        run.isolated = False
        run.drain()


def fault_pool(run, macro, seed, freed):
    """Eight books fill the pool, and then every free entry lies in one macro."""
    rng = random.Random(seed)
    strategies, mids = pool_books(run, rng, 0x0D400 + 0x20 * macro)
    free_in_macro(run, rng, macro, freed)
    return rng, strategies, mids


# Appends of one unit at full rate to the existing levels of one book, while
# every free entry lies in one macro. The levels alternate between the
# sides, outward from the mid, and are taken in turn or at random. Each
# window has a pool of its own.
def run_fault_rate_appends(run):
    levels = min(16, 2 * run.levels)
    seed = 740
    for macro in range(model.POOL_MACROS):
        for pattern in APPEND_WINDOWS:
            if run.index:
                run.core_reset(8)
            rng, strategies, mids = fault_pool(run, macro, seed, model.POOL_DEPTH * 4 // 5)
            seed += 1
            index = book_with_levels(run, rng, strategies, mids, levels // 2)
            strategy = strategies[index]
            places = [place for depth in range(levels // 2)
                      for place in ((BID, mids[index] - depth), (ASK, mids[index] + 1 + depth))]
            places = places[:12 if pattern.startswith("12") else levels]

            run.rate_window(True)
            for number in range(192):
                if pattern.endswith("random"):
                    side, price = rng.choice(places)
                else:
                    side, price = places[number % len(places)]
                ack = run.expect(run.new(strategy, side, price, 1), model.ACK_REST, fills=0)
                assert ack["handle"] >> 8 == macro
            run.rate_window(False)
            run.drain()


# Cancels inside two long levels whose entries all lie in one macro, so that
# each cancel reads its entry and rewrites both neighbours there. The levels
# are taken in turn. The cancels come alone, each followed by an append to
# its level, or as cancels of a level's second order with the append.
def run_fault_rate_cancels(run):
    seed = 760
    for macro in range(model.POOL_MACROS):
        if macro:
            run.core_reset(8)
        rng, _, _ = fault_pool(run, macro, seed + macro, 200)
        strategy = Strategy([(0x0D480 + 0x20 * macro, 1, 0)])
        mid = rng.randrange(-3000, 3000)
        levels = ((ASK, mid + 1), (BID, mid - 1))
        for _ in range(95):
            for side, price in levels:
                ack = run.expect(run.new(strategy, side, price, 1), model.ACK_REST)
                assert ack["handle"] >> 8 == macro
        run.drain()

        for pattern in CANCEL_WINDOWS:
            pairs = 40 if pattern == "inner cancels" else 100
            run.rate_window(True)
            for _ in range(pairs):
                for side, price in levels:
                    handles = run.book(strategy).level(side, price).handles
                    if pattern.startswith("second"):
                        handle = handles[1]
                    else:
                        handle = rng.choice(handles[1:-1])
                    assert handle >> 8 == macro
                    run.expect(run.cancel(handle), model.ACK_CANCEL)
                    if pattern != "inner cancels":
                        ack = run.expect(run.new(strategy, side, price, 1), model.ACK_REST)
                        assert ack["handle"] >> 8 == macro
            run.rate_window(False)
            run.drain()


# ----------------------------------------------------------------------------
#  Main
# ----------------------------------------------------------------------------

RUNS = (
    ("workload",           run_workload),
    ("latency",            run_latency),
    ("directed",           run_directed),
    ("fills",              run_fills),
    ("backpressure",       run_backpressure),
    ("core_reset",         run_core_reset),
    ("ctl_reset",          run_ctl_reset),
    ("control",            run_control),
    ("random1",            lambda run: run_random(run, 1)),
    ("random2",            lambda run: run_random(run, 2)),
    ("cancel_only",        run_cancel_only),
    ("pool_rate",          run_pool_rate),
    ("fault_late_cancel",  run_fault_late_cancel),
    ("fault_rate_appends", run_fault_rate_appends),
    ("fault_rate_cancels", run_fault_rate_cancels),
)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case files.")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--levels", type=int, default=model.LEVELS, choices=(8, 16))
    parser.add_argument("--runs", nargs="+", choices=[name for name, _ in RUNS],
                        help="write these runs only")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    width = max(len(name) for name, _ in RUNS)
    for name, build in RUNS:
        if arguments.runs and name not in arguments.runs:
            continue
        run = Run(name, arguments.levels)
        build(run)
        run.write(arguments.out)
        print("%-*s %6d orders %6d reports %6d top-of-book %8d cycles"
              % (width, name, len(run.index), len(run.reports), len(run.tobs), run.cycles))


if __name__ == "__main__":
    main()
