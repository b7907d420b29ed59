import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import anatase_model as model
import rrc_tables


def pack(phases):
    return sum((value & 0xFFFF) << (16 * phase) for phase, value in enumerate(phases))


def flat(value):
    return [pack([value] * 4)] * 128


def tables(i0, i1, q0=None, q1=None, bank=0):
    q0 = i0 if q0 is None else q0
    q1 = i1 if q1 is None else q1
    return {(bank, model.RAIL_I, 0): i0, (bank, model.RAIL_I, 1): i1,
            (bank, model.RAIL_Q, 0): q0, (bank, model.RAIL_Q, 1): q1}


def data(edge, value, frame=False):
    return model.Word(edge, 2 if frame else 0, 0, value)


def register(edge, address, value):
    return model.Word(edge, 1, 0, (0x01 << 56) | (address << 40) | (value & 0xFFFF))


def table_half(edge, high, rail, window, entry, half, last=0):
    opcode = 0x03 if high else 0x02
    return model.Word(edge, 1, last, (opcode << 56) | (rail << 49) | (window << 48) | (entry << 40) | half)


def swap(edge):
    return model.Word(edge, 1, 0, 0x04 << 56)


def pairs(*pattern):
    word = 0
    for index, (bit_i, bit_q) in enumerate(pattern):
        word |= (bit_i << (2 * index)) | (bit_q << (2 * index + 1))
    return word


def settled(result, edge):
    clock = result.clocks[edge - 1]
    assert clock.edge == edge
    assert not clock.uncertain, "clock %d may use old register values" % edge
    return clock


# SIGNAL PATH
def test_unit_impulse_pass_through():
    ramp_i = [pack([16 * (4 * address + phase) for phase in range(4)]) for address in range(128)]
    ramp_q = [pack([-16 * (4 * address + phase) for phase in range(4)]) for address in range(128)]
    word = pairs((1, 0), (0, 1), (1, 1), (1, 0))
    result = model.Modulator(tables(ramp_i, flat(0), ramp_q, flat(0))).run([data(1, word, frame=True)])
    pins_i = result.pin_samples(model.RAIL_I)
    pins_q = result.pin_samples(model.RAIL_Q)
    first = result.first_window[0]
    assert first == 6
    reference = 2

    # window addresses 1, 2, 5, 11 on I and 0, 1, 3, 6 on Q
    for clock, address_i, address_q in ((0, 1, 0), (1, 2, 1), (2, 5, 3), (3, 11, 6)):
        for phase in range(4):
            pin = 4 * (first + clock) + phase + reference
            assert pins_i[pin] == 4 * address_i + phase, (clock, phase, pins_i[pin])
            assert pins_q[pin + 2] == -(4 * address_q + phase), (clock, phase, pins_q[pin + 2])

    # the frame symbol leaves at pin clock 16 from lane 2
    assert result.frame_clocks() == [(16, 2)]
    assert settled(result, 16).dac_i[2:] == [4, 5]
    assert settled(result, 17).dac_i[:2] == [6, 7]


def test_window_sum_saturates():
    result = model.Modulator(tables(flat(20000), flat(20000), flat(-20000), flat(-20000))).run([])
    assert set(result.x[model.RAIL_I]) == {32767}
    assert set(result.x[model.RAIL_Q]) == {-32768}
    clock = settled(result, 20)
    assert clock.dac_i == [2047] * 4
    assert clock.dac_q == [-2048] * 4


def test_output_saturates():
    words = [register(1, 0x10, 2047), register(2, 0x13, -2048 & 0xFFF), register(3, 0x14, 100),
             register(4, 0x15, -100 & 0xFFF)]
    result = model.Modulator(tables(flat(30000), flat(0), flat(30000), flat(0))).run(words, tail_clocks=40)
    clock = settled(result, 40)
    assert clock.dac_i == [2047] * 4, clock.dac_i
    assert clock.dac_q == [-2048] * 4, clock.dac_q

    # the same sums through unit gains stay in range: round(30000 / 16) = 1875
    result = model.Modulator(tables(flat(30000), flat(0), flat(-30000), flat(0))).run([], tail_clocks=40)
    assert settled(result, 40).dac_i == [1875] * 4
    assert settled(result, 40).dac_q == [-1875] * 4


def test_rounding_ties():
    entry_i = pack([8, -8, 24, -24])
    entry_q = pack([15, -17, 7, -9])
    words = [register(1, 0x02, 512)]
    result = model.Modulator(tables([entry_i] * 128, flat(0), [entry_q] * 128, flat(0))).run(words, tail_clocks=40)
    clock = settled(result, 40)

    # I: 0.5 -> 1, -0.5 -> 0, 1.5 -> 2, -1.5 -> -1 in lanes (phase + 2) mod 4
    assert clock.dac_i == [2, -1, 1, 0], clock.dac_i

    # Q: a half-weight tap gives 7.5 -> 8, -8.5 -> -8, 3.5 -> 4, -4.5 -> -4, then /16
    assert clock.dac_q == [1, 0, 0, 0], clock.dac_q


def test_q_two_samples_after_i():
    scale = rrc_tables.common_scale(rrc_tables.ROLL_OFFS)
    taps = rrc_tables.pulse(0.35)
    window0 = [pack(row) for row in rrc_tables.partial_sums(taps, 0, scale)[0]]
    window1 = [pack(row) for row in rrc_tables.partial_sums(taps, 1, scale)[0]]
    same = pairs(*[(bit, bit) for bit in (1, 0, 0, 1, 1, 1, 0, 1) * 4])
    words = [data(1, same, frame=True), data(2, same ^ 0xFFFFFFFFFFFFFFFF), data(3, same)]

    for skew_taps in (4, 6, 8):
        result = model.Modulator(tables(window0, window1), skew_taps=skew_taps).run(words)
        pins_i = result.pin_samples(model.RAIL_I)
        pins_q = result.pin_samples(model.RAIL_Q)
        assert len(set(pins_i.values())) > 100
        assert all(pins_q[pin] == pins_i[pin - 2] for pin in pins_i if pin - 2 in pins_i)

    # unequal integer delays move Q by their difference
    delayed = [register(1, 0x18, 3), register(2, 0x19, 7)] + [word._replace(edge=word.edge + 40) for word in words]
    result = model.Modulator(tables(window0, window1)).run(delayed)
    pins_i = result.pin_samples(model.RAIL_I)
    pins_q = result.pin_samples(model.RAIL_Q)
    assert all(pins_q[pin] == pins_i[pin - 6] for pin in pins_i if pin - 6 in pins_i and pin > 4 * 30)


def test_dac_frame_lane():
    for skew_taps in range(4, 9):
        reference = (skew_taps - 1) // 2
        for delay in (0, 1, 2, 3, 5, 13, 15):
            accepted = 40
            words = [register(1, 0x18, delay), data(accepted, 0x1, frame=True), data(accepted + 1, 0x3, frame=True)]
            result = model.Modulator(tables(flat(0), flat(0)), skew_taps=skew_taps).run(words)
            flagged = result.frame_clocks()
            lane = (reference + delay) % 4
            first = accepted + 15 + (reference + delay) // 4
            assert flagged == [(first, lane), (first + 32, lane)], (skew_taps, delay, flagged)


def test_latency_from_idle():
    for accepted in (1, 2, 33, 100):
        result = model.Modulator(tables(flat(0), flat(0))).run([data(accepted, 0, frame=True)])
        assert result.read_edges == [accepted + 3]
        assert result.frame_clocks() == [(accepted + 15, 2)]


# CONFIGURATION WORDS
def test_configuration_decode():
    words = [
        table_half(1, True, 0, 0, 5, 0x11111111),                 # high half alone
        table_half(2, False, 0, 0, 6, 0x22222222, last=1),        # low half with tlast
        table_half(3, True, 0, 0, 6, 0x33333333),
        table_half(4, False, 0, 0, 7, 0x44444444),
        data(5, 0),                                               # data word between halves
        table_half(6, True, 0, 0, 7, 0x55555555),
        table_half(7, False, 0, 0, 8, 0x66666666),
        table_half(8, True, 0, 0, 9, 0x77777777),                 # other entry
        table_half(9, False, 1, 1, 10, 0x89ABCDEF),
        table_half(10, True, 1, 1, 10, 0x01234567),               # written
        table_half(11, False, 0, 1, 11, 0x0000AAAA),
        table_half(12, False, 0, 1, 11, 0x0000BBBB),              # replaces the pending low
        table_half(13, True, 0, 1, 11, 0x0000CCCC, last=1),       # written, tlast on the high half
        register(14, 0x16, 5),                                    # unlisted address
        register(15, 0x06, 5),                                    # tap 6 of six
        model.Word(16, 1, 0, (0x05 << 56) | (0x10 << 40) | 7),    # unknown opcode
        register(17, 0x05, 0xF000 | 0x0123),                      # tap 5, upper bits ignored
    ]
    result = model.Modulator(tables(flat(0), flat(0))).run(words)
    shadow = {key: table for key, table in result.tables.items() if key[0] == 1}
    written = {(key, entry): value for key, table in shadow.items() for entry, value in enumerate(table)
               if value is not None}
    assert written == {((1, 1, 1), 10): 0x0123456789ABCDEF, ((1, 0, 1), 11): 0x0000CCCC0000BBBB}, written
    assert all(table == flat(0) for key, table in result.tables.items() if key[0] == 0)

    modulator = model.Modulator(tables(flat(0), flat(0)))
    register_writes = modulator.decode(words, result.read_edges)[0]
    assert register_writes == [(17, 0x05, 0x123)], register_writes


def test_register_write_timing():
    result = model.Modulator(tables(flat(1600), flat(0))).run([register(20, 0x14, 5)])
    uncertain = [clock.edge for clock in result.clocks if clock.uncertain]
    assert uncertain == list(range(22, 38)), uncertain
    assert result.clocks[20].dac_i == [100] * 4
    assert result.clocks[37].dac_i == [105] * 4


# BANK SWAPS
def test_swap_at_symbol_boundary():
    bank_tables = tables(flat(1600), flat(0)) | tables(flat(0), flat(3200), bank=1)
    words = [data(1, 0x0123456789ABCDEF, frame=True), data(2, 0xFEDCBA9876543210), swap(17)]
    result = model.Modulator(bank_tables).run(words)
    assert result.bank.index(1) == 20
    pins_i = result.pin_samples(model.RAIL_I)
    pins_q = result.pin_samples(model.RAIL_Q)
    for clock in range(10, 40):
        expected = 100 if clock < 20 else 200
        for phase in range(4):
            pin = 4 * clock + phase + 2
            assert pins_i[pin] == expected, (clock, phase, pins_i[pin])
            assert pins_q[pin + 2] == expected, (clock, phase, pins_q[pin + 2])

    # a second swap returns bank 0
    result = model.Modulator(bank_tables).run(words + [swap(30)])
    assert result.bank[32] == 1 and result.bank[33] == 0


def test_write_then_swap_in_order():
    entry = pack([160, 320, 480, 640])
    words = [table_half(5, False, 0, 0, 0, entry & 0xFFFFFFFF), table_half(6, True, 0, 0, 0, entry >> 32), swap(7)]
    start = tables(flat(0), flat(0)) | tables(flat(0), flat(0), bank=1)
    result = model.Modulator(start).run(words)
    assert result.x[model.RAIL_I][4 * 9:4 * 10] == [0] * 4
    assert result.x[model.RAIL_I][4 * 10:4 * 11] == [160, 320, 480, 640]
    assert result.x[model.RAIL_Q][4 * 10:4 * 11] == [0] * 4


# BUFFER CADENCE
def test_idle_pairs_and_cadence():
    idle = pack([-160, -320, -480, -640])
    table = [idle] + [pack([1600] * 4)] * 127
    result = model.Modulator(tables(table, flat(0))).run([data(1, 1, frame=True), data(2, 1), data(3, 1)])
    assert result.first_window == [6, 38, 70]
    assert result.x[model.RAIL_I][:4] == [-160, -320, -480, -640]

    result = model.Modulator(tables(table, flat(0))).run([data(1, 1, frame=True), data(40, 1)])
    assert result.read_edges == [4, 43]
    assert result.first_window == [6, 45]
    assert result.x[model.RAIL_I][4 * 44:4 * 45] == [-160, -320, -480, -640]


# ECO REVISION
BANK_TABLES = tables(flat(1600), flat(0)) | tables(flat(0), flat(3200), bank=1)


def eco(words, revision="eco"):
    return model.Modulator(BANK_TABLES, revision=revision).run(words)


def test_eco_commit_on_next_frame_start():
    # zero, one and three frame starts in the buffer when the swap request arrives
    for frames_before in (0, 1, 3):
        words = [data(edge, edge, frame=edge > 4 - frames_before) for edge in (1, 2, 3, 4)]
        words += [swap(5), data(6, 0), data(7, 0, frame=True), data(8, 0, frame=True)]
        result = eco(words)

        # reads at 4, then one slot of 32 clocks for each word ahead
        assert result.read_edges == [4, 36, 68, 100, 132, 164, 196], result.read_edges
        assert result.commits == [(5, 164)], result.commits
        assert result.bank[165] == 0 and result.bank[166] == 1
        assert result.bank.index(1) == 166 and all(bank == 1 for bank in result.bank[166:])
        for first in result.frame_windows[:frames_before]:
            assert result.bank[first] == 0

        # dac_frame after edge 166 + 10 in lane 2 marks the first sample of the new bank
        assert result.frame_clocks()[frames_before] == (176, 2), result.frame_clocks()
        pins_i = result.pin_samples(model.RAIL_I)
        pins_q = result.pin_samples(model.RAIL_Q)
        pin = 4 * 166 + 2
        assert [pins_i[pin + offset] for offset in (-4, -1, 0, 4)] == [100, 100, 200, 200]
        assert [pins_q[pin + offset] for offset in (-2, 1, 2, 6)] == [100, 100, 200, 200]

    # the base revision swaps three clocks after the request
    assert eco(words, revision="base").bank.index(1) == 8


def test_eco_drop_window_start():
    entry = pack([-16, -32, -48, -64])
    before = [table_half(8, False, 0, 0, 9, entry & 0xFFFFFFFF), table_half(9, True, 0, 0, 9, entry >> 32)]
    armed = [
        table_half(11, False, 1, 1, 5, 0x11111111),               # low half at a + 1
        table_half(12, True, 1, 1, 5, 0x22222222),                # dropped
        swap(13),                                                 # dropped
        register(15, 0x14, 3),
        data(16, 0, frame=True),
    ]
    words = [data(1, 0, frame=True)] + before + [swap(10)] + armed
    result = eco(words)
    assert result.commits == [(10, 36)], result.commits
    assert result.dropped == [armed[1], armed[2]], result.dropped

    # the write ahead of the request lands in the incoming bank, the dropped one nowhere
    assert result.tables[(1, 0, 0)][9] == entry
    assert result.tables[(1, 1, 1)][5] == pack([3200] * 4)
    assert result.tables[(0, 1, 1)][5] == pack([0] * 4)
    assert result.bank.index(1) == 38 and result.bank[-1] == 1

    # a register write acts as in the base revision
    base = model.Modulator(BANK_TABLES).decode(words, result.read_edges)[0]
    assert model.Modulator(BANK_TABLES, revision="eco").decode(words, result.read_edges)[0] == base == [(15, 0x14, 3)]


def test_eco_drop_window_end():
    # the committing frame start is read at f = 36, so words up to edge 37 meet the swap
    head = [data(1, 0, frame=True), swap(10), data(11, 0, frame=True)]
    high = pack([48, 48, 48, 48]) >> 32

    result = eco(head + [table_half(36, False, 0, 1, 7, 0x00300030), table_half(37, True, 0, 1, 7, high)])
    assert result.commits == [(10, 36)]
    assert len(result.dropped) == 1 and result.dropped[0].edge == 37
    assert result.tables[(0, 0, 1)][7] == 0 and result.tables[(1, 0, 1)][7] == pack([3200] * 4)

    # a low half at f + 1 stays pending, and its high half at f + 2 goes to the old active bank
    result = eco(head + [table_half(37, False, 0, 1, 7, 0x00300030), table_half(38, True, 0, 1, 7, high)])
    assert result.dropped == []
    assert result.tables[(0, 0, 1)][7] == pack([48] * 4)
    assert result.tables[(1, 0, 1)][7] == pack([3200] * 4)

    # a swap request at f + 1 is dropped, one at f + 2 arms the next swap
    result = eco(head + [swap(37), data(40, 0, frame=True)])
    assert result.commits == [(10, 36)] and result.bank[-1] == 1
    result = eco(head + [swap(38), data(40, 0, frame=True)])
    assert result.commits == [(10, 36), (38, 68)], result.commits
    assert result.bank.index(1) == 38 and result.bank.index(0, 38) == 70


def test_eco_second_request_while_armed():
    words = [swap(1), swap(2), data(3, 0), swap(4), data(5, 0, frame=True), data(6, 0, frame=True)]
    result = eco(words)
    assert result.read_edges[:2] == [6, 38]
    assert result.commits == [(1, 38)] and result.dropped == [words[1], words[3]]
    assert result.bank.index(1) == 40 and result.bank[-1] == 1

    # three requests in the base revision leave bank 1 active after three toggles
    assert eco(words, revision="base").bank.index(1) == 4


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            failed += 1
            print("FAIL %s" % name)
            traceback.print_exc(limit=2)
        else:
            print("ok   %s" % name)
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
