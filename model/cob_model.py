# ============================================================================
#  cob_model.py  Reference model of the complex-order book slice
# ============================================================================

from math import gcd

# ----------------------------------------------------------------------------
#  Sizes and limits
# ----------------------------------------------------------------------------

LEVELS          = 16
QUANTITY_MAX    = (1 << 20) - 1
PRICE_MIN       = -(1 << 23)
PRICE_MAX       = (1 << 23) - 1
SETS            = 64
WAYS            = 4
SIGNATURES      = SETS * WAYS
POOL_MACROS     = 4
POOL_DEPTH      = 256
POOL_ENTRIES    = POOL_MACROS * POOL_DEPTH
CREDITS         = 8

# ----------------------------------------------------------------------------
#  Word codes
# ----------------------------------------------------------------------------

NEW             = 0
CANCEL          = 1

BID             = 0
ASK             = 1

FILL            = 1
ACK_REST        = 2
ACK_DONE        = 3
ACK_CANCEL      = 4
REJECT          = 5

MALFORMED       = 1
OFF_TICK        = 2
PRICE_RANGE     = 3
QUANTITY_RANGE  = 4
SET_FULL        = 5
ROW_FULL        = 6
AGGREGATE       = 7
POOL_FULL       = 8
UNKNOWN_HANDLE  = 9
TAG_MISMATCH    = 10
CANCEL_ONLY     = 11

# ----------------------------------------------------------------------------
#  Register map
# ----------------------------------------------------------------------------

IDENTITY        = 0x434F4202

ADDRESS_ID          = 0x000
ADDRESS_ENABLE      = 0x004
ADDRESS_CONTROL     = 0x008
ADDRESS_STATUS      = 0x00C
ADDRESS_TOB_CREDITS = 0x010
ADDRESS_ORDERS      = 0x014
ADDRESS_MODE        = 0x018


def address_reports(kind):
    return 0x020 + 4 * kind


def address_rejects(reason):
    return 0x040 + 4 * reason


STATUS_CREDIT_ERROR = 1 << 2

COUNTER_ADDRESSES = ([ADDRESS_ORDERS]
                     + [address_reports(kind) for kind in range(FILL, REJECT + 1)]
                     + [address_rejects(reason) for reason in range(MALFORMED, CANCEL_ONLY + 1)])


# ----------------------------------------------------------------------------
#  Field helpers
# ----------------------------------------------------------------------------

def bits(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def signed(value, width):
    if value >> (width - 1):
        return value - (1 << width)
    return value


def unsigned(value, width):
    return value & ((1 << width) - 1)


# ----------------------------------------------------------------------------
#  Order word
# ----------------------------------------------------------------------------

def leg_field(leg):
    instrument, ratio, side = leg
    return unsigned(instrument, 20) | unsigned(ratio, 6) << 20 | (side & 1) << 26


def order_word(opcode, legs, price, quantity=0, tag=0, handle=0,
               leg_count=None, reserved=0):
    """Legs beyond leg_count are placed in the word but unused."""
    if leg_count is None:
        leg_count = len(legs)
    word = unsigned(opcode, 2) | unsigned(leg_count - 1, 2) << 2
    for i, leg in enumerate(legs):
        word |= leg_field(leg) << (4 + 27 * i)
    word |= unsigned(price, 32) << 112
    word |= unsigned(quantity, 20) << 144
    word |= unsigned(tag, 24) << 164
    word |= unsigned(handle, 10) << 188
    word |= unsigned(reserved, 58) << 198
    return word


class Canonical:
    """An order word in canonical form, or its early reject reason."""

    def __init__(self, word):
        self.opcode   = bits(word, 1, 0)
        self.count    = bits(word, 3, 2) + 1
        self.price    = signed(bits(word, 143, 112), 32)
        self.quantity = bits(word, 163, 144)
        self.tag      = bits(word, 187, 164)
        self.handle   = bits(word, 197, 188)
        self.reason   = 0
        self.side     = BID
        self.key      = 0
        self.set      = 0

        legs = []
        for i in range(self.count):
            leg = bits(word, 30 + 27 * i, 4 + 27 * i)
            legs.append((bits(leg, 19, 0), bits(leg, 25, 20), bits(leg, 26, 26)))

        # Malformed
        instruments = [leg[0] for leg in legs]
        if (self.opcode > CANCEL
                or any(leg[1] == 0 for leg in legs)
                or len(set(instruments)) != len(instruments)):
            self.reason = MALFORMED
            return

        # Sort and reduce
        legs.sort()
        divisor = 0
        for leg in legs:
            divisor = gcd(divisor, leg[1])
        self.divisor = divisor

        if self.price % divisor:
            self.reason = OFF_TICK
            return
        price = self.price // divisor

        # Side flip
        if legs[0][2]:
            self.side = ASK
            price = -price
            legs = [(instrument, ratio, side ^ 1) for instrument, ratio, side in legs]
        self.legs = [(instrument, ratio // divisor, side) for instrument, ratio, side in legs]
        self.price = price

        if not PRICE_MIN <= price <= PRICE_MAX:
            self.reason = PRICE_RANGE
            return

        if self.opcode == NEW:
            self.quantity *= divisor
            if self.quantity == 0 or self.quantity > QUANTITY_MAX:
                self.reason = QUANTITY_RANGE
                return

        # Key and set
        key = (self.count - 1) << 108
        for i, leg in enumerate(self.legs):
            key |= leg_field(leg) << (27 * i)
        self.key = key
        hashed = 0
        for k in range(19):
            hashed ^= bits(key, 6 * k + 5, 6 * k)
        self.set = hashed


def directory_set(legs):
    word = order_word(NEW, legs, 0, 1)
    return Canonical(word).set


# ----------------------------------------------------------------------------
#  Report and top-of-book words
# ----------------------------------------------------------------------------

def report_word(kind, sequence, reason=0, signature=0, side=0, filled=0,
                price=0, quantity=0, handle=0, tag=0, resting_tag=0):
    return (kind
            | reason << 4
            | sequence << 8
            | signature << 16
            | side << 24
            | filled << 25
            | unsigned(price, 24) << 26
            | quantity << 50
            | handle << 70
            | tag << 80
            | resting_tag << 104)


def report_fields(word):
    return {
        "kind":        bits(word, 3, 0),
        "reason":      bits(word, 7, 4),
        "sequence":    bits(word, 15, 8),
        "signature":   bits(word, 23, 16),
        "side":        bits(word, 24, 24),
        "filled":      bits(word, 25, 25),
        "price":       signed(bits(word, 49, 26), 24),
        "quantity":    bits(word, 69, 50),
        "handle":      bits(word, 79, 70),
        "tag":         bits(word, 103, 80),
        "resting_tag": bits(word, 127, 104),
    }


def tob_word(signature, side, empty, price, quantity, sequence):
    return (signature
            | side << 8
            | empty << 9
            | unsigned(price, 24) << 10
            | quantity << 34
            | sequence << 54)


def tob_fields(word):
    return {
        "signature": bits(word, 7, 0),
        "side":      bits(word, 8, 8),
        "empty":     bits(word, 9, 9),
        "price":     signed(bits(word, 33, 10), 24),
        "quantity":  bits(word, 53, 34),
        "sequence":  bits(word, 61, 54),
    }


# ----------------------------------------------------------------------------
#  Book state
# ----------------------------------------------------------------------------

class Level:

    def __init__(self, price):
        self.price     = price
        self.aggregate = 0
        self.handles   = []


class Entry:

    def __init__(self, quantity, tag, signature, side, price):
        self.quantity  = quantity
        self.tag       = tag
        self.signature = signature
        self.side      = side
        self.price     = price


class Book:

    def __init__(self):
        self.rows     = ([], [])
        self.sequence = [0, 0]

    def best(self, side):
        row = self.rows[side]
        if not row:
            return (1, 0, 0)
        return (0, row[0].price, row[0].aggregate)

    def level(self, side, price):
        for level in self.rows[side]:
            if level.price == price:
                return level
        return None

    def insert(self, side, level):
        row = self.rows[side]
        position = 0
        while position < len(row) and better(side, row[position].price, level.price):
            position += 1
        row.insert(position, level)

    def empty(self):
        return not self.rows[BID] and not self.rows[ASK]


def better(side, first, second):
    if side == BID:
        return first > second
    return first < second


def crosses(side, order_price, level_price):
    if side == BID:
        return level_price <= order_price
    return level_price >= order_price


def rotate_left(value, count, width=24):
    mask = (1 << width) - 1
    return (value << count | value >> (width - count)) & mask


def level_key(signature, price):
    folded = unsigned(price, 24) ^ signature << 16
    return folded ^ rotate_left(folded, 9) ^ rotate_left(folded, 17)


# ----------------------------------------------------------------------------
#  Slice
# ----------------------------------------------------------------------------

class Slice:

    def __init__(self, levels=LEVELS):
        self.levels = levels
        self.reset()

    def reset(self):
        self.directory    = [[None] * WAYS for _ in range(SETS)]
        self.books        = [Book() for _ in range(SIGNATURES)]
        self.pool         = {}
        self.free         = [[True] * POOL_DEPTH for _ in range(POOL_MACROS)]
        self.sequence     = 0
        self.enable       = 1
        self.mode         = 0
        self.credits      = CREDITS
        self.credit_error = 0
        self.tob_backlog  = 0
        self.orders       = 0
        self.reports      = [0] * 6
        self.rejects      = [0] * 12

    def state(self):
        """Everything that a later order word or register can show, counters aside."""
        books = []
        for signature, book in enumerate(self.books):
            if book.rows[BID] or book.rows[ASK] or book.sequence != [0, 0]:
                rows = tuple(tuple((level.price, level.aggregate, tuple(level.handles))
                                   for level in row) for row in book.rows)
                books.append((signature, rows, tuple(book.sequence)))
        pool = tuple(sorted((handle, entry.quantity, entry.tag, entry.signature, entry.side,
                             entry.price) for handle, entry in self.pool.items()))
        return (tuple(tuple(ways) for ways in self.directory), tuple(books), pool,
                tuple(tuple(column) for column in self.free), self.sequence, self.enable,
                self.mode, self.credits, self.credit_error, self.tob_backlog)

    # ------------------------------------------------------------------------
    #  Order word
    # ------------------------------------------------------------------------

    def order(self, word):
        sequence = self.sequence
        self.sequence = (sequence + 1) & 0xFF
        self.orders += 1

        order = Canonical(word)
        if order.reason:
            reports = [report_word(REJECT, sequence, order.reason, tag=order.tag)]
            tobs = []
        elif order.opcode == NEW and self.mode:
            reports = [report_word(REJECT, sequence, CANCEL_ONLY, side=order.side,
                                   price=order.price, tag=order.tag)]
            tobs = []
        elif order.opcode == CANCEL:
            reports, tobs = self.cancel(order, sequence)
        else:
            reports, tobs = self.new(order, sequence)

        for report in reports:
            kind = bits(report, 3, 0)
            self.reports[kind] += 1
            if kind == REJECT:
                self.rejects[bits(report, 7, 4)] += 1
        self.tob_backlog += len(tobs)
        return reports, tobs

    def lookup(self, order):
        for way, key in enumerate(self.directory[order.set]):
            if key == order.key:
                return 4 * order.set + way
        return None

    def new(self, order, sequence):
        signature = self.lookup(order)
        if signature is None:
            ways = self.directory[order.set]
            if None not in ways:
                return [report_word(REJECT, sequence, SET_FULL, side=order.side,
                                    price=order.price, tag=order.tag)], []
            way = ways.index(None)
            ways[way] = order.key
            signature = 4 * order.set + way

        book = self.books[signature]
        before = (book.best(BID), book.best(ASK))
        side = order.side
        opposite = side ^ 1
        quantity = order.quantity
        filled_total = 0
        freed = set()
        reports = []

        # Fills
        row = book.rows[opposite]
        while quantity and row and crosses(side, order.price, row[0].price):
            level = row[0]
            handle = level.handles[0]
            entry = self.pool[handle]
            fill = min(quantity, entry.quantity)
            entry.quantity -= fill
            level.aggregate -= fill
            quantity -= fill
            filled_total += fill
            done = int(entry.quantity == 0)
            reports.append(report_word(FILL, sequence, signature=signature, side=side,
                                       filled=done, price=level.price, quantity=fill,
                                       handle=handle, tag=order.tag,
                                       resting_tag=entry.tag))
            if done:
                level.handles.pop(0)
                self.release(handle)
                freed.add(handle)
            if level.aggregate == 0:
                row.pop(0)

        # Remainder
        if quantity == 0:
            reports.append(report_word(ACK_DONE, sequence, signature=signature, side=side,
                                       price=order.price, quantity=filled_total,
                                       tag=order.tag))
        else:
            reason = 0
            level = book.level(side, order.price)
            if level is not None:
                if level.aggregate + quantity > QUANTITY_MAX:
                    reason = AGGREGATE
                else:
                    tail_macro = level.handles[-1] >> 8
                    macros = [(tail_macro + i) % POOL_MACROS for i in (1, 2, 3, 0)]
            elif len(book.rows[side]) >= self.levels:
                reason = ROW_FULL
            else:
                macros = [(signature + i) % POOL_MACROS for i in range(POOL_MACROS)]

            handle = None
            if not reason:
                handle = self.allocate(macros, freed)
                if handle is None:
                    reason = POOL_FULL

            if reason:
                reports.append(report_word(REJECT, sequence, reason, signature=signature,
                                           side=side, price=order.price,
                                           quantity=quantity, tag=order.tag))
            else:
                if level is None:
                    level = Level(order.price)
                    book.insert(side, level)
                level.handles.append(handle)
                level.aggregate += quantity
                self.pool[handle] = Entry(quantity, order.tag, signature, side, order.price)
                reports.append(report_word(ACK_REST, sequence, signature=signature, side=side,
                                           price=order.price, quantity=quantity,
                                           handle=handle, tag=order.tag))

        return reports, self.top_of_book(signature, before)

    def cancel(self, order, sequence):
        def reject(reason, signature=0):
            return [report_word(REJECT, sequence, reason, signature=signature,
                                side=order.side, price=order.price,
                                handle=order.handle, tag=order.tag)], []

        signature, level, reason = self.cancel_target(order)
        if reason:
            return reject(reason, signature or 0)

        book = self.books[signature]
        handle = order.handle
        entry = self.pool[handle]
        before = (book.best(BID), book.best(ASK))
        level.handles.remove(handle)
        level.aggregate -= entry.quantity
        if level.aggregate == 0:
            book.rows[order.side].remove(level)
        self.release(handle)
        reports = [report_word(ACK_CANCEL, sequence, signature=signature, side=order.side,
                               price=order.price, quantity=entry.quantity,
                               handle=handle, tag=order.tag)]
        return reports, self.top_of_book(signature, before)

    def cancel_target(self, order):
        """Signature and level of a cancel, or the reason that rejects it."""
        signature = self.lookup(order)
        if signature is None:
            return None, None, UNKNOWN_HANDLE
        level = self.books[signature].level(order.side, order.price)
        handle = order.handle
        if level is None or handle not in self.pool:
            return signature, None, UNKNOWN_HANDLE

        # A live handle of another level is rejected whatever its tag
        if handle not in level.handles or self.pool[handle].tag != order.tag:
            return signature, None, TAG_MISMATCH
        return signature, level, 0

    def top_of_book(self, signature, before):
        book = self.books[signature]
        words = []
        for side in (BID, ASK):
            after = book.best(side)
            if after != before[side]:
                book.sequence[side] = (book.sequence[side] + 1) & 0xFF
                empty, price, aggregate = after
                words.append(tob_word(signature, side, empty, price, aggregate,
                                      book.sequence[side]))
        return words

    # ------------------------------------------------------------------------
    #  Order pool
    # ------------------------------------------------------------------------

    def allocate(self, macros, freed):
        """Takes a handle from the pool as it stood before the order's fills."""
        for macro in macros:
            column = self.free[macro]
            for address in range(POOL_DEPTH):
                handle = macro << 8 | address
                if column[address] and handle not in freed:
                    column[address] = False
                    return handle
        return None

    def release(self, handle):
        del self.pool[handle]
        self.free[handle >> 8][handle & 0xFF] = True

    def free_entries(self):
        return sum(column.count(True) for column in self.free)

    # ------------------------------------------------------------------------
    #  Top-of-book credits
    # ------------------------------------------------------------------------

    def send_tob(self):
        """Sends what the credits allow and returns the number of words sent."""
        sent = min(self.tob_backlog, self.credits)
        self.tob_backlog -= sent
        self.credits -= sent
        return sent

    def return_credits(self, count):
        for _ in range(count):
            if self.credits == CREDITS:
                self.credit_error = 1
            else:
                self.credits += 1

    # ------------------------------------------------------------------------
    #  Control port
    # ------------------------------------------------------------------------

    def directory_clear(self):
        for index in range(SETS):
            for way in range(WAYS):
                if self.books[4 * index + way].empty():
                    self.directory[index][way] = None

    def ctl_write(self, address, data):
        address &= 0xFFC
        if address == ADDRESS_ENABLE:
            self.enable = data & 1
        elif address == ADDRESS_CONTROL:
            if data & 1:
                self.directory_clear()
        elif address == ADDRESS_STATUS:
            if data & STATUS_CREDIT_ERROR:
                self.credit_error = 0
        elif address == ADDRESS_MODE:
            self.mode = data & 1

    def ctl_read(self, address):
        """Register value once every order word has completed."""
        address &= 0xFFC
        if address == ADDRESS_ID:
            return IDENTITY
        if address == ADDRESS_ENABLE:
            return self.enable
        if address == ADDRESS_STATUS:
            return self.credit_error << 2
        if address == ADDRESS_TOB_CREDITS:
            return self.credits
        if address == ADDRESS_ORDERS:
            return self.orders & 0xFFFFFFFF
        if address == ADDRESS_MODE:
            return self.mode
        for kind in range(FILL, REJECT + 1):
            if address == address_reports(kind):
                return self.reports[kind] & 0xFFFFFFFF
        for reason in range(MALFORMED, CANCEL_ONLY + 1):
            if address == address_rejects(reason):
                return self.rejects[reason] & 0xFFFFFFFF
        return 0
