# ============================================================================
#  test_model.py  Hand-worked cases for the reference model
# ============================================================================

import cob_model as model

BUY  = 0
SELL = 1

# Single-leg instruments of directory set 1, ratio 1, first leg buying
SET_ONE = (0x00005, 0x000C6, 0x00044, 0x00087, 0x01004)

A = 0x00100
B = 0x00200


def order(legs, price, quantity=0, tag=0, opcode=0, handle=0, count=None, reserved=0):
    """Order word packed from the field table of the specification."""
    word = opcode | ((count or len(legs)) - 1) << 2
    for i, (instrument, ratio, side) in enumerate(legs):
        word |= (instrument | ratio << 20 | side << 26) << (4 + 27 * i)
    word |= (price & 0xFFFFFFFF) << 112
    word |= quantity << 144
    word |= tag << 164
    word |= handle << 188
    word |= reserved << 198
    return word


def bid(instrument, price, quantity, tag):
    return order([(instrument, 1, BUY)], price, quantity, tag)


def ask(instrument, price, quantity, tag):
    return order([(instrument, 1, SELL)], -price, quantity, tag)


def cancel(instrument, side, price, handle, tag):
    sent = price if side == BUY else -price
    return order([(instrument, 1, side)], sent, 0, tag, opcode=1, handle=handle)


# ----------------------------------------------------------------------------
#  Rests, fills and the folded inverse
# ----------------------------------------------------------------------------

def test_rest_then_inverse_fill():
    core = model.Slice()
    assert core.order(bid(0x5, 100, 10, 0x11)) == (
        [0x00000000001100000028000190040002],
        [0x0040002800019004])
    assert core.order(ask(0x5, 98, 4, 0x22)) == (
        [0x00001100002200000010000191040101,
         0x00000000002200000010000189040103],
        [0x0080001800019004])


def test_ratio_divisor_scales_quantity():
    core = model.Slice()
    offer = order([(A, 1, SELL), (B, 1, BUY)], -15, 20, 1)
    assert core.order(offer) == (
        [0x0000000000010000005000003d000002],
        [0x0040005000003d00])
    double = order([(B, 2, SELL), (A, 2, BUY)], 30, 10, 2)
    assert core.order(double) == (
        [0x0000010000020000005000003e000101,
         0x0000000000020000005000003c000103],
        [0x0080000000000300])


def test_aggregate_overflow_and_remainder_handle():
    core = model.Slice()
    assert core.order(bid(0x5, 50, 600000, 1)) == (
        [0x00000000000100249f000000c8040002],
        [0x00649f000000c804])
    assert core.order(bid(0x5, 50, 600000, 2)) == (
        [0x00000000000200249f000000c8040175], [])
    assert core.order(ask(0x5, 50, 1000000, 3)) == (
        [0x00000100000300249f000000cb040201,
         0x00000000000300586a000000c9040202],
        [0x0080000000000204, 0x00586a000000c904])


def test_second_sell_sees_first_sells_quantity():
    core = model.Slice()
    core.order(bid(0x5, 70, 10, 1))
    core.order(bid(0x5, 70, 5, 2))
    core.order(ask(0x5, 70, 4, 3))
    assert core.order(ask(0x5, 70, 10, 4)) == (
        [0x0000010000040000001800011b040301,
         0x00000200000440000010000119040301,
         0x00000000000400000028000119040303],
        [0x0100000400011804])


def test_sweep_across_levels():
    core = model.Slice()
    core.order(ask(0x5, 101, 2, 1))
    core.order(ask(0x5, 101, 3, 2))
    core.order(ask(0x5, 102, 4, 3))
    core.order(ask(0x5, 104, 1, 4))
    assert core.order(bid(0x5, 102, 10, 5)) == (
        [0x00000100000500000008000196040401,
         0x0000020000054000000c000196040401,
         0x0000030000050040001000019a040401,
         0x00000000000500c00004000198040402],
        [0x0040000400019804, 0x00c000040001a104])


def test_append_then_order_taking_both():
    core = model.Slice()
    core.order(ask(0x5, 40, 3, 1))
    core.order(ask(0x5, 40, 4, 2))
    reports, _ = core.order(bid(0x5, 40, 7, 3))
    assert reports == [0x0000010000030000000c0000a2040201,
                       0x000002000003400000100000a2040201,
                       0x0000000000030000001c0000a0040203]


# ----------------------------------------------------------------------------
#  Directory and handles
# ----------------------------------------------------------------------------

def test_ways_and_handle_macros():
    core = model.Slice()
    core.order(bid(SET_ONE[0], 10, 1, 1))
    assert core.order(bid(SET_ONE[1], 20, 2, 2)) == (
        [0x00000000000240000008000050050102], [0x0040000800005005])
    assert core.order(bid(SET_ONE[0], 10, 3, 3)) == (
        [0x0000000000034040000c000028040202], [0x0080001000002804])
    assert core.order(bid(SET_ONE[0], 10, 1, 4)) == (
        [0x00000000000480000004000028040302], [0x00c0001400002804])


def test_directory_set_full():
    core = model.Slice()
    core.order(bid(SET_ONE[0], 10, 1, 1))
    core.order(bid(SET_ONE[1], 10, 1, 2))
    core.order(bid(SET_ONE[0], 10, 1, 3))
    core.order(bid(SET_ONE[0], 10, 1, 4))
    assert core.order(bid(SET_ONE[2], 7, 1, 5))[0] == [0x0000000000058040000400001c060402]
    assert core.order(bid(SET_ONE[3], 7, 1, 6))[0] == [0x000000000006c000000400001c070502]
    assert core.order(bid(SET_ONE[4], 7, 1, 7)) == ([0x0000000000070000000000001c000655], [])
    assert core.order(ask(SET_ONE[4], 7, 1, 8)) == ([0x0000000000080000000000001d000755], [])


def test_last_free_entry_in_tail_macro():
    core = model.Slice()
    for tag in range(1, 1025):
        core.order(bid(0x5, 20, 1, tag))
    assert core.free_entries() == 0
    assert core.order(cancel(0x5, BUY, 20, 0x305, 24))[0] == [0x000000000018c1400004000050040004]
    assert core.order(bid(0x5, 20, 1, 2000))[0] == [0x0000000007d0c1400004000050040102]
    assert core.order(bid(0x5, 20, 1, 2001)) == ([0x0000000007d100000004000050040285], [])


def test_pool_as_it_stood_before_fills():
    core = model.Slice()
    for tag in range(1, 1024):
        core.order(bid(SET_ONE[0], 20, 1, tag))
    core.order(bid(SET_ONE[1], 30, 1, 0x500))
    assert core.free_entries() == 0
    assert core.order(ask(SET_ONE[1], 30, 2, 0x501)) == (
        [0x000500000501ffc0000400007b050001,
         0x00000000050100000004000079050085],
        [0x0080000000000205])


def test_row_full_after_fills():
    core = model.Slice(levels=8)
    for level in range(8):
        core.order(ask(0x5, 100 + level, 1, 1 + level))
    core.order(bid(0x5, 90, 2, 9))
    assert core.order(ask(0x5, 89, 5, 10)) == (
        [0x00000900000a0200000800016b040901,
         0x00000000000a0000000c000165040965],
        [0x0080000000000204])


# ----------------------------------------------------------------------------
#  Cancels
# ----------------------------------------------------------------------------

def test_cancels_of_middle_tail_and_head():
    core = model.Slice()
    for tag in range(1, 5):
        core.order(bid(0x5, 40, tag, tag))
    assert core.order(cancel(0x5, BUY, 40, 0x100, 2)) == (
        [0x000000000002400000080000a0040404], [0x014000200000a004])
    assert core.order(cancel(0x5, BUY, 40, 0x300, 4)) == (
        [0x000000000004c00000100000a0040504], [0x018000100000a004])
    assert core.order(cancel(0x5, BUY, 40, 0x000, 1)) == (
        [0x000000000001000000040000a0040604], [0x01c0000c0000a004])
    assert core.order(cancel(0x5, BUY, 40, 0x100, 2)) == (
        [0x000000000002400000000000a0040795], [])
    assert core.order(cancel(0x5, BUY, 40, 0x200, 9)) == (
        [0x000000000009800000000000a00408a5], [])
    assert core.order(cancel(0x5, BUY, 41, 0x200, 3)) == (
        [0x000000000003800000000000a4040995], [])


def test_late_cancel_of_reused_handle():
    core = model.Slice()
    core.order(ask(0x5, 90, 4, 1))
    core.order(ask(0x5, 90, 6, 2))
    core.order(bid(0x5, 90, 4, 3))
    assert core.order(ask(0x5, 95, 7, 0x40))[0][0] >> 70 & 0x3FF == 0
    assert core.order(cancel(0x5, SELL, 90, 0x000, 1)) == (
        [0x000000000001000000000001690404a5], [])


def late_cancel_setup(core):
    """Order 0x77 rests at 0x000, is filled, and a second bid keeps the level."""
    assert core.order(bid(0x5, 40, 5, 0x77))[0][-1] >> 70 & 0x3FF == 0x000
    assert core.order(bid(0x5, 40, 2, 0x78))[0][-1] >> 70 & 0x3FF == 0x100
    assert core.order(ask(0x5, 40, 5, 0x79))[0][0] >> 25 & 1 == 1


def test_late_cancel_after_tag_reused_at_another_price():
    core = model.Slice()
    late_cancel_setup(core)
    assert core.order(bid(0x5, 39, 8, 0x77))[0] == [
        model.report_word(model.ACK_REST, 3, signature=4, price=39, quantity=8, handle=0x000,
                          tag=0x77)]
    assert core.order(cancel(0x5, BUY, 40, 0x000, 0x77)) == ([
        model.report_word(model.REJECT, 4, model.TAG_MISMATCH, signature=4, price=40,
                          handle=0x000, tag=0x77)], [])
    assert core.order(cancel(0x5, BUY, 39, 0x000, 0x77))[0] == [
        model.report_word(model.ACK_CANCEL, 5, signature=4, price=39, quantity=8, handle=0x000,
                          tag=0x77)]
    assert core.order(ask(0x5, 40, 2, 0x7A))[0] == [
        model.report_word(model.FILL, 6, signature=4, side=SELL, filled=1, price=40, quantity=2,
                          handle=0x100, tag=0x7A, resting_tag=0x78),
        model.report_word(model.ACK_DONE, 6, signature=4, side=SELL, price=40, quantity=2,
                          tag=0x7A)]


def test_late_cancel_after_tag_reused_by_another_strategy():
    core = model.Slice()
    late_cancel_setup(core)
    assert core.order(bid(0x6, 40, 8, 0x77))[0] == [
        model.report_word(model.ACK_REST, 3, signature=8, price=40, quantity=8, handle=0x000,
                          tag=0x77)]
    assert core.order(cancel(0x5, BUY, 40, 0x000, 0x77)) == ([
        model.report_word(model.REJECT, 4, model.TAG_MISMATCH, signature=4, price=40,
                          handle=0x000, tag=0x77)], [])
    assert core.order(cancel(0x6, BUY, 40, 0x000, 0x77))[0][0] >> 50 & 0xFFFFF == 8
    assert core.order(ask(0x5, 40, 2, 0x7A))[0][-1] == model.report_word(
        model.ACK_DONE, 6, signature=4, side=SELL, price=40, quantity=2, tag=0x7A)


def test_cancel_with_its_own_tag_and_level():
    core = model.Slice()
    core.order(bid(0x5, 40, 5, 0x31))
    core.order(bid(0x5, 40, 6, 0x32))
    assert core.order(cancel(0x5, BUY, 40, 0x100, 0x32)) == (
        [model.report_word(model.ACK_CANCEL, 2, signature=4, price=40, quantity=6, handle=0x100,
                           tag=0x32)],
        [model.tob_word(4, BUY, 0, 40, 5, 3)])


# A level of two orders leaves the key alone to tell a reused handle apart.
def test_late_cancel_rejected_by_the_key():
    core = model.Slice()
    core.order(bid(0x5, 40, 5, 0x77))
    core.order(bid(0x5, 40, 2, 0x78))
    core.order(bid(0x5, 40, 3, 0x7B))
    core.order(ask(0x5, 40, 5, 0x79))
    core.order(bid(0x5, 39, 8, 0x77))
    assert core.order(cancel(0x5, BUY, 40, 0x000, 0x77)) == ([
        model.report_word(model.REJECT, 5, model.TAG_MISMATCH, signature=4, price=40,
                          handle=0x000, tag=0x77)], [])


# Signatures 4 and 5 differ in bit 16 of the folded key, so a price 0x10000
# apart gives the same key in another book. The cancel's level holds two
# orders, so neither the key nor the row tells the handle apart.
def test_key_collision_in_another_book_rejected():
    core = model.Slice()
    core.order(bid(SET_ONE[0], 100, 1, 0x40))
    core.order(bid(SET_ONE[1], 100 + 0x10000, 1, 0x41))
    core.order(bid(SET_ONE[1], 100 + 0x10000, 1, 0x42))
    assert model.level_key(4, 100) == model.level_key(5, 100 + 0x10000)
    assert core.order(cancel(SET_ONE[1], BUY, 100 + 0x10000, 0x000, 0x40)) == ([
        model.report_word(model.REJECT, 3, model.TAG_MISMATCH, signature=5, price=100 + 0x10000,
                          handle=0x000, tag=0x40)], [])
    assert core.order(cancel(SET_ONE[0], BUY, 100, 0x000, 0x40))[0] == [
        model.report_word(model.ACK_CANCEL, 4, signature=4, price=100, quantity=1,
                          handle=0x000, tag=0x40)]


# Tags 1 and 4 differ by the same bits as prices 90 and 95, which the plain
# folded key would have matched. The rotations keep them apart.
def test_tag_difference_equal_to_price_difference():
    core = model.Slice()
    core.order(ask(0x5, 90, 4, 1))
    core.order(ask(0x5, 90, 6, 2))
    core.order(ask(0x5, 90, 3, 5))
    core.order(bid(0x5, 90, 4, 3))
    core.order(ask(0x5, 95, 7, 4))
    reports, _ = core.order(cancel(0x5, SELL, 90, 0x000, 1))
    fields = model.report_fields(reports[-1])
    assert (fields["kind"], fields["reason"]) == (model.REJECT, model.TAG_MISMATCH)


# Tags that differ by exactly the two levels' key difference give equal
# stored tags, and the cancel is still rejected. The level at 90 keeps its
# two orders.
def test_tag_difference_equal_to_key_difference():
    core = model.Slice()
    core.order(ask(0x5, 90, 4, 1))
    core.order(ask(0x5, 90, 6, 2))
    core.order(ask(0x5, 90, 3, 5))
    core.order(bid(0x5, 90, 4, 3))
    signature = 4
    reused_tag = 1 ^ model.level_key(signature, 90) ^ model.level_key(signature, 95)
    assert core.order(ask(0x5, 95, 7, reused_tag))[0][-1] >> 70 & 0x3FF == 0x000
    assert core.order(cancel(0x5, SELL, 90, 0x000, 1)) == ([
        model.report_word(model.REJECT, 5, model.TAG_MISMATCH, signature=4, side=SELL, price=90,
                          handle=0x000, tag=1)], [])
    assert core.order(cancel(0x5, SELL, 95, 0x000, reused_tag))[0][0] >> 50 & 0xFFFFF == 7
    assert core.order(bid(0x5, 90, 9, 7))[0][-1] == model.report_word(
        model.ACK_DONE, 7, signature=4, price=90, quantity=9, tag=7)


def test_level_key_rotations():
    assert model.level_key(0, 5) == 5 | 5 << 9 | 5 << 17
    assert model.level_key(1, 0) == (1 << 16 | 1 << 1 | 1 << 9) & 0xFFFFFF


# ----------------------------------------------------------------------------
#  Early rejects
# ----------------------------------------------------------------------------

def test_early_rejects():
    core = model.Slice()
    expected = [
        (order([(0x5, 1, BUY)], 100, 1, 0x33, opcode=2),
         0x00000000003300000000000000000015),
        (order([(A, 2, BUY), (B, 4, SELL)], 3, 1, 0x34),
         0x00000000003400000000000000000125),
        (bid(0x5, 1 << 23, 1, 0x35),
         0x00000000003500000000000000000235),
        (order([(A, 2, BUY), (B, 2, SELL)], 2, 1 << 19, 0x36),
         0x00000000003600000000000000000345),
        (order([(0x5, 1, SELL)], -(1 << 23), 1, 0x37),
         0x00000000003700000000000000000435),
        (cancel(0x5, BUY, 100, 0x2AB, 0x38),
         0x000000000038aac00000000190000595),
        (cancel(0x5, SELL, 100, 0x2AB, 0x39),
         0x000000000039aac00000000191000695),
    ]
    for word, report in expected:
        assert core.order(word) == ([report], [])


def test_lowest_reason_first():
    core = model.Slice()
    duplicate = [(A, 2, BUY), (A, 4, SELL)]
    pair = [(A, 2, BUY), (B, 4, SELL)]
    assert core.order(order(duplicate, 3, 1, 1))[0] == [0x00000000000100000000000000000015]
    assert core.order(order(pair, (1 << 24) + 1, 0, 2))[0] == [0x00000000000200000000000000000125]
    assert core.order(order(pair, 1 << 24, 0, 3))[0] == [0x00000000000300000000000000000235]
    assert core.order(order(pair, 2, 0, 4))[0] == [0x00000000000400000000000000000345]
    assert core.order(order(duplicate, 3, 0, 5, opcode=1))[0] == [0x00000000000500000000000000000415]


def test_price_range_edges():
    core = model.Slice()
    assert core.order(bid(SET_ONE[0], (1 << 23) - 1, 1, 1)) == (
        [0x00000000000100000005fffffc040002], [0x00400005fffffc04])
    assert core.order(order([(SET_ONE[1], 1, SELL)], 1 << 23, 1, 2)) == (
        [0x00000000000240000006000001050102], [0x0040000600000105])


def test_unused_legs_and_reserved_bits_ignored():
    core = model.Slice()
    legs = [(0x5, 1, BUY), (0x5, 0, SELL), (0xFFFFF, 63, SELL), (0x12345, 9, BUY)]
    word = order(legs, 100, 10, 0x11, handle=0x3FF, count=1, reserved=(1 << 58) - 1)
    assert core.order(word) == (
        [0x00000000001100000028000190040002],
        [0x0040002800019004])


# ----------------------------------------------------------------------------
#  Sequence numbers
# ----------------------------------------------------------------------------

def test_order_sequence_wraps():
    core = model.Slice()
    for tag in range(1, 257):
        core.order(order([(0x5, 1, BUY)], 0, 0, tag, opcode=3))
    assert core.order(order([(0x5, 1, BUY)], 0, 0, 257, opcode=3))[0] == \
        [0x00000000010100000000000000000015]
    assert core.order(order([(0x5, 1, BUY)], 0, 0, 258, opcode=3))[0] == \
        [0x00000000010200000000000000000115]


def test_top_of_book_sequence_wraps():
    core = model.Slice()
    for tag in range(1, 129):
        reports, _ = core.order(bid(0x5, 10, 1, tag))
        handle = reports[0] >> 70 & 0x3FF
        _, words = core.order(cancel(0x5, BUY, 10, handle, tag))
    assert words == [0x0000000000000204]


# ----------------------------------------------------------------------------
#  Directory clear, registers and reset
# ----------------------------------------------------------------------------

def test_directory_clear_keeps_books_with_levels():
    core = model.Slice()
    core.order(bid(SET_ONE[0], 10, 1, 1))
    core.order(bid(SET_ONE[1], 10, 1, 2))
    core.order(ask(SET_ONE[1], 10, 1, 3))
    core.ctl_write(model.ADDRESS_CONTROL, 1)
    assert core.order(bid(SET_ONE[2], 12, 1, 4)) == (
        [0x00000000000440000004000030050302], [0x00c0000400003005])
    assert core.order(bid(SET_ONE[0], 9, 1, 5))[0][0] >> 16 & 0xFF == 4


def test_registers():
    core = model.Slice()
    reset_values = {0x000: 0x434F4202, 0x004: 1, 0x008: 0, 0x00C: 0, 0x010: 8, 0x014: 0}
    for address, value in reset_values.items():
        assert core.ctl_read(address) == value
    assert core.ctl_read(0x003) == 0x434F4202
    assert core.ctl_read(0xFFC) == 0

    core.order(bid(0x5, 100, 10, 1))
    core.order(ask(0x5, 98, 4, 2))
    core.order(order([(0x5, 1, BUY)], 0, 0, 3, opcode=2))
    core.order(cancel(0x5, BUY, 100, 0x2AB, 4))
    counts = {0x014: 4, 0x024: 1, 0x028: 1, 0x02C: 1, 0x030: 0, 0x034: 2,
              0x044: 1, 0x064: 1, 0x068: 0, 0x040: 0}
    for address, value in counts.items():
        assert core.ctl_read(address) == value

    core.ctl_write(0x000, 0)
    core.ctl_write(0x014, 7)
    assert core.ctl_read(0x000) == 0x434F4202
    assert core.ctl_read(0x014) == 4
    core.ctl_write(0x004, 0)
    assert core.ctl_read(0x004) == 0
    core.ctl_write(0x004, 1)
    assert core.ctl_read(0x004) == 1


def test_credit_cap_and_error_bit():
    core = model.Slice()
    core.order(bid(0x5, 100, 10, 1))
    assert core.send_tob() == 1
    assert core.ctl_read(0x010) == 7
    core.return_credits(2)
    assert core.ctl_read(0x010) == 8
    assert core.ctl_read(0x00C) == 4
    core.ctl_write(0x00C, 0)
    assert core.ctl_read(0x00C) == 4
    core.ctl_write(0x00C, 4)
    assert core.ctl_read(0x00C) == 0


def test_core_reset():
    core = model.Slice()
    core.order(bid(0x5, 100, 10, 0x11))
    core.order(ask(0x5, 98, 4, 0x22))
    core.return_credits(1)
    core.reset()
    assert core.ctl_read(0x014) == 0
    assert core.ctl_read(0x00C) == 0
    assert core.order(bid(0x5, 100, 10, 0x11)) == (
        [0x00000000001100000028000190040002],
        [0x0040002800019004])


# ----------------------------------------------------------------------------
#  Cancel-only mode
# ----------------------------------------------------------------------------

def test_cancel_only_reject_fields():
    core = model.Slice()
    core.ctl_write(0x018, 1)
    assert core.order(bid(0x5, 100, 10, 0x11)) == (
        [0x000000000011000000000001900000b5], [])
    inverse = order([(A, 2, SELL), (B, 2, BUY)], -30, 10, 0x22, handle=0x155)
    assert core.order(inverse) == (
        [0x0000000000220000000000003d0001b5], [])


def test_cancel_only_crossing_order_does_not_trade():
    core = model.Slice()
    core.order(ask(0x5, 100, 10, 1))
    core.ctl_write(0x018, 1)
    assert core.order(bid(0x5, 101, 4, 2)) == (
        [0x000000000002000000000001940001b5], [])
    core.ctl_write(0x018, 0)
    assert core.order(bid(0x5, 101, 4, 3)) == (
        [0x00000100000300000010000190040201,
         0x00000000000300000010000194040203],
        [0x0080001800019104])


def test_cancel_only_keeps_cancels_and_malformed():
    core = model.Slice()
    core.order(bid(0x5, 40, 1, 1))
    core.order(bid(0x5, 40, 2, 2))
    core.ctl_write(0x018, 1)
    assert core.order(cancel(0x5, BUY, 40, 0x100, 2)) == (
        [0x000000000002400000080000a0040204], [0x00c000040000a004])
    assert core.order(cancel(0x5, BUY, 40, 0x100, 2)) == (
        [0x000000000002400000000000a0040395], [])
    assert core.order(cancel(0x5, BUY, 40, 0x000, 9)) == (
        [0x000000000009000000000000a00404a5], [])
    assert core.order(order([(0x5, 1, BUY)], 0, 1, 7, opcode=2)) == (
        [0x00000000000700000000000000000515], [])
    assert core.order(cancel(0x5, BUY, 40, 0x000, 1)) == (
        [0x000000000001000000040000a0040604], [0x0100000000000204])


def test_cancel_only_precedence():
    core = model.Slice()
    for tag, instrument in enumerate(SET_ONE[:4]):
        core.order(bid(instrument, 10, 1, tag + 1))
    core.ctl_write(0x018, 1)
    duplicate = [(A, 2, BUY), (A, 4, SELL)]
    pair = [(A, 2, BUY), (B, 4, SELL)]
    expected = [
        (order(duplicate, 3, 1, 0x31), 0x00000000003100000000000000000415),
        (order(pair, (1 << 24) + 1, 1, 0x32), 0x00000000003200000000000000000525),
        (order(pair, 1 << 24, 1, 0x33), 0x00000000003300000000000000000635),
        (order(pair, 2, 0, 0x34), 0x00000000003400000000000000000745),
        (bid(SET_ONE[4], 7, 1, 0x35), 0x0000000000350000000000001c0008b5),
        (bid(SET_ONE[0], 10, (1 << 20) - 1, 0x36), 0x000000000036000000000000280009b5),
        (cancel(0x5, BUY, 10, 0x3, 0x37), 0x00000000003700c00000000028040a95),
    ]
    for word, report in expected:
        assert core.order(word) == ([report], [])


def test_cancel_only_allocates_no_way():
    core = model.Slice()
    core.ctl_write(0x018, 1)
    core.order(bid(SET_ONE[1], 20, 2, 1))
    assert core.directory[1] == [None] * 4
    core.ctl_write(0x018, 0)
    assert core.order(bid(SET_ONE[1], 20, 2, 2)) == (
        [0x00000000000200000008000050040102], [0x0040000800005004])


def test_cancel_only_registers_and_reset():
    core = model.Slice()
    assert core.ctl_read(0x018) == 0
    assert core.ctl_read(0x000) == 0x434F4202
    core.ctl_write(0x018, 0xFFFFFFFF)
    assert core.ctl_read(0x018) == 1
    core.ctl_write(0x004, 1)
    assert core.ctl_read(0x018) == 1
    core.order(bid(0x5, 100, 10, 1))
    core.order(bid(0x5, 100, 0, 2))
    core.order(cancel(0x5, BUY, 100, 0x2AB, 3))
    counts = {0x014: 3, 0x034: 3, 0x044: 0, 0x050: 1, 0x064: 1, 0x06C: 1, 0x070: 0}
    for address, value in counts.items():
        assert core.ctl_read(address) == value
    core.ctl_write(0x018, 2)
    assert core.ctl_read(0x018) == 0
    core.ctl_write(0x018, 1)
    core.reset()
    assert core.ctl_read(0x018) == 0
    assert core.ctl_read(0x06C) == 0
