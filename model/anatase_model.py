import argparse
import os
from collections import namedtuple

RAIL_I = 0
RAIL_Q = 1
SLOT_CLOCKS = 32
WINDOW_SYMBOLS = 7
PIPELINE_CLOCKS = 10        # windows to DAC port register
REGISTER_LOAD_CLOCKS = 2
REGISTER_SETTLE_CLOCKS = 16
TABLE_WRITE_CLOCKS = 3      # acceptance to table write, and to the first window that a base swap reaches

Word = namedtuple("Word", "edge user last data")
Clock = namedtuple("Clock", "edge dac_i dac_q frame uncertain")

# REGISTER MAP
REGISTERS = {
    0x10: ("gain_ii", 12, True, 1024),
    0x11: ("gain_iq", 12, True, 0),
    0x12: ("gain_qi", 12, True, 0),
    0x13: ("gain_qq", 12, True, 1024),
    0x14: ("offset_i", 12, True, 0),
    0x15: ("offset_q", 12, True, 0),
    0x18: ("delay_i", 4, False, 0),
    0x19: ("delay_q", 4, False, 0),
}
ADDRESS = {spec[0]: address for address, spec in REGISTERS.items()}
COEFFICIENT_RANGE = 0x10
MAX_SKEW_TAPS = 8


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def reference_tap(skew_taps):
    return (skew_taps - 1) // 2


def reset_registers(skew_taps):
    values = {address: spec[3] for address, spec in REGISTERS.items()}
    for tap in range(skew_taps):
        values[tap] = 1024 if tap == reference_tap(skew_taps) else 0
    return values


def register_field(address, value, skew_taps):
    if address < COEFFICIENT_RANGE:
        if address >= skew_taps:
            return None
        return to_signed(value, 12)
    if address not in REGISTERS:
        return None
    _, width, signed, _ = REGISTERS[address]
    return to_signed(value, width) if signed else value & ((1 << width) - 1)


def entry_phases(entry):
    return [to_signed(entry >> (16 * phase), 16) for phase in range(4)]


def load_table(path):
    entries = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                entries.append(int(text, 16))
    if len(entries) != 128:
        raise ValueError("%s holds %d entries, not 128" % (path, len(entries)))
    return entries


def table_set(window0, window1, bank=0):
    return {(bank, rail, 0): list(window0) for rail in (RAIL_I, RAIL_Q)} | \
           {(bank, rail, 1): list(window1) for rail in (RAIL_I, RAIL_Q)}


class Result:
    def __init__(self):
        self.clocks = []
        self.x = ([], [])
        self.read_edges = []
        self.first_window = []
        self.frame_windows = []
        self.bank = []
        self.tables = {}
        self.commits = []
        self.dropped = []

    def pin_samples(self, rail):
        samples = {}
        for clock in self.clocks:
            lanes = clock.dac_i if rail == RAIL_I else clock.dac_q
            for lane, value in enumerate(lanes):
                samples[4 * (clock.edge - PIPELINE_CLOCKS) + lane] = value
        return samples

    def frame_clocks(self):
        return [(clock.edge, clock.frame) for clock in self.clocks if clock.frame is not None]


class Modulator:
    def __init__(self, tables, skew_taps=6, revision="base"):
        if not 4 <= skew_taps <= MAX_SKEW_TAPS:
            raise ValueError("SKEW_TAPS must be 4 to 8")
        if revision not in ("base", "eco"):
            raise ValueError("revision is base or eco")
        self.tables = {key: None if table is None else list(table) for key, table in tables.items()}
        self.skew_taps = skew_taps
        self.reference = reference_tap(skew_taps)
        self.revision = revision

    # BUFFER AND READ SCHEDULING
    def schedule(self, data_words):
        reads = []
        written = 0
        running = False
        next_slot = None
        edge = 1
        while len(reads) < len(data_words):
            read_now = False
            available = written > len(reads)
            if running and edge == next_slot:
                if available:
                    read_now = True
                else:
                    running = False
            elif not running and available:
                read_now = True
            if read_now:
                reads.append(edge)
                running = True
                next_slot = edge + SLOT_CLOCKS

            # A write due in a read clock waits one clock, because the read has priority.
            if not read_now and written < len(data_words) and data_words[written].edge + 2 <= edge:
                written += 1
            edge += 1
        return reads

    # CONFIGURATION DECODE
    def decode(self, words, read_edges):
        register_writes = []
        table_events = []
        commits = []
        dropped = []
        swaps_seen = 0          # swaps that table writes see, by acceptance (base) or commit (eco)
        pending_low = None
        armed = None            # acceptance edge a of the armed swap request
        commit_read = None      # edge f of the committing frame start's buffer read
        data_index = 0

        for order, word in enumerate(words):
            # An armed swap ends with its commit at edge f + 2.
            if commit_read is not None and word.edge >= commit_read + 2:
                commits.append((armed, commit_read))
                swaps_seen += 1
                armed = None
                commit_read = None

            if not word.user & 1:
                if armed is not None and commit_read is None and word.user & 2:
                    commit_read = read_edges[data_index]
                    table_events.append((commit_read + 2, order, "swap", None))
                data_index += 1
                pending_low = None
                continue

            opcode = word.data >> 56
            previous_low = pending_low
            pending_low = None
            if opcode == 1:
                address = (word.data >> 40) & 0xFF
                value = register_field(address, word.data & 0xFFFF, self.skew_taps)
                if value is not None:
                    register_writes.append((word.edge, address, value))
            elif opcode == 2:
                if not word.last:
                    key = ((word.data >> 49) & 1, (word.data >> 48) & 1, (word.data >> 40) & 0x7F)
                    pending_low = (key, word.data & 0xFFFFFFFF)
            elif opcode == 3 and armed is not None:
                dropped.append(word)
            elif opcode == 3:
                key = ((word.data >> 49) & 1, (word.data >> 48) & 1, (word.data >> 40) & 0x7F)
                if previous_low is not None and previous_low[0] == key:
                    rail, window, entry = key
                    value = ((word.data & 0xFFFFFFFF) << 32) | previous_low[1]
                    table_events.append((word.edge + TABLE_WRITE_CLOCKS, order, "write",
                                         (1 - swaps_seen % 2, rail, window, entry, value)))
            elif opcode == 4 and self.revision == "base":
                swaps_seen += 1
                table_events.append((word.edge + TABLE_WRITE_CLOCKS, order, "swap", None))
            elif opcode == 4 and armed is None:
                armed = word.edge
            elif opcode == 4:
                dropped.append(word)

        if commit_read is not None:
            commits.append((armed, commit_read))
        table_events.sort(key=lambda event: (event[0], event[1]))
        return register_writes, table_events, commits, dropped

    @staticmethod
    def matrix(values, rail, y_i, y_q):
        total = (values[ADDRESS["gain_%si" % rail]] * y_i + values[ADDRESS["gain_%sq" % rail]] * y_q
                 + values[ADDRESS["offset_%s" % rail]] * 16384 + 8192)
        return saturate(total >> 14, 12)

    # REGISTER VALUES AT A DAC CLOCK
    def registers_at(self, register_writes, edge):
        values = reset_registers(self.skew_taps)
        uncertain = False
        for accepted, address, value in register_writes:
            if edge >= accepted + REGISTER_LOAD_CLOCKS + REGISTER_SETTLE_CLOCKS:
                values[address] = value
            elif edge >= accepted + REGISTER_LOAD_CLOCKS and values[address] != value:
                uncertain = True
        return values, uncertain

    def run(self, words, tail_clocks=24):
        edges = [word.edge for word in words]
        if edges and (edges[0] < 1 or any(b <= a for a, b in zip(edges, edges[1:]))):
            raise ValueError("words need rising acceptance edges from 1")
        result = Result()

        # DATA WORDS INTO THE WINDOWS
        data_words = [word for word in words if not word.user & 1]
        result.read_edges = self.schedule(data_words)
        result.first_window = [edge + 2 for edge in result.read_edges]
        for earlier, later in zip(result.first_window, result.first_window[1:]):
            if later < earlier + SLOT_CLOCKS:
                raise AssertionError("words overlap in the windows")

        last_window = result.first_window[-1] + SLOT_CLOCKS - 1 if data_words else 0
        last_window = max(last_window, max(edges, default=0) + 4) + tail_clocks
        bits = [[0] * (last_window + 1), [0] * (last_window + 1)]
        frame_starts = set()
        for word, first in zip(data_words, result.first_window):
            for pair in range(SLOT_CLOCKS):
                bits[RAIL_I][first + pair] = (word.data >> (2 * pair)) & 1
                bits[RAIL_Q][first + pair] = (word.data >> (2 * pair + 1)) & 1
            if word.user & 2:
                frame_starts.add(4 * first)
                result.frame_windows.append(first)

        register_writes, table_events, result.commits, result.dropped = self.decode(words, result.read_edges)

        # WINDOW SUMS
        tables = {key: None if table is None else list(table) for key, table in self.tables.items()}
        active = 0
        pending = list(table_events)
        for clock in range(last_window + 1):
            while pending and pending[0][0] <= clock:
                _, _, kind, payload = pending.pop(0)
                if kind == "swap":
                    active ^= 1
                else:
                    bank, rail, window, entry, value = payload
                    if (bank, rail, window) not in tables or tables[(bank, rail, window)] is None:
                        tables[(bank, rail, window)] = [None] * 128
                    tables[(bank, rail, window)][entry] = value
            result.bank.append(active)

            for rail in (RAIL_I, RAIL_Q):
                history = [bits[rail][clock - j] if clock - j > 0 else 0 for j in range(2 * WINDOW_SYMBOLS)]
                addresses = [sum(history[WINDOW_SYMBOLS * window + j] << j for j in range(WINDOW_SYMBOLS))
                             for window in (0, 1)]
                partial = []
                for window in (0, 1):
                    table = tables.get((active, rail, window))
                    entry = None if table is None else table[addresses[window]]
                    if entry is None:
                        raise ValueError("clock %d reads an undefined entry of bank %d rail %d window %d"
                                         % (clock, active, rail, window))
                    partial.append(entry_phases(entry))
                for phase in range(4):
                    result.x[rail].append(saturate(partial[0][phase] + partial[1][phase], 16))
        result.tables = tables

        # DELAYS, SKEW FIR, MATRIX
        def sample(rail, index):
            return result.x[rail][index] if index >= 0 else 0

        for edge in range(1, last_window + PIPELINE_CLOCKS + 1):
            values, uncertain = self.registers_at(register_writes, edge)
            lanes_i = []
            lanes_q = []
            frame = None
            for lane in range(4):
                pin = 4 * (edge - PIPELINE_CLOCKS) + lane
                index_i = pin - self.reference - values[ADDRESS["delay_i"]]
                if index_i in frame_starts:
                    frame = lane
                y_i = sample(RAIL_I, index_i)
                index_q = pin - 2 - values[ADDRESS["delay_q"]]
                total = sum(values[tap] * sample(RAIL_Q, index_q - tap) for tap in range(self.skew_taps))
                y_q = saturate((total + 512) >> 10, 16)
                lanes_i.append(self.matrix(values, "i", y_i, y_q))
                lanes_q.append(self.matrix(values, "q", y_i, y_q))
            result.clocks.append(Clock(edge, lanes_i, lanes_q, frame, uncertain))

        return result


# TEST CASE
def splitmix64(seed):
    state = seed
    while True:
        state = (state + 0x9E3779B97F4A7C15) & 0xFFFFFFFFFFFFFFFF
        value = state
        value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & 0xFFFFFFFFFFFFFFFF
        value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & 0xFFFFFFFFFFFFFFFF
        yield value ^ (value >> 31)


def stream_case(out, tables_dir, skew_taps, count, seed):
    window0 = load_table(os.path.join(tables_dir, "rrc_a035_w0.hex"))
    window1 = load_table(os.path.join(tables_dir, "rrc_a035_w1.hex"))
    generator = splitmix64(seed)
    words = [Word(1 + index, 2 if index == 0 else 0, 0, next(generator)) for index in range(count)]

    modulator = Modulator(table_set(window0, window1), skew_taps=skew_taps)
    result = modulator.run(words)
    for earlier, later in zip(result.first_window, result.first_window[1:]):
        if later != earlier + SLOT_CLOCKS:
            raise AssertionError("the case must run without idle pairs between words")

    pins_i = result.pin_samples(RAIL_I)
    pins_q = result.pin_samples(RAIL_Q)
    start = 4 * result.frame_windows[0] + modulator.reference
    # Cover the last data symbol through both windows, the Q lag and the FIR.
    lines = 4 * (SLOT_CLOCKS * count + 2 * WINDOW_SYMBOLS + 2)

    with open(os.path.join(out, "stream_a035_words.hex"), "w", newline="\n") as handle:
        handle.write("// generated by model/anatase_model.py, %d data words, seed 0x%x\n" % (count, seed))
        for word in words:
            handle.write("%x %016x\n" % (word.user & 3, word.data))

    with open(os.path.join(out, "stream_a035_dac.hex"), "w", newline="\n") as handle:
        handle.write("// generated by model/anatase_model.py, rrc_a035 in bank 0 of both rails, reset registers, "
                     "SKEW_TAPS %d, first line at the I sample that dac_frame marks, Q of the same sample time\n"
                     % skew_taps)
        for pin in range(start, start + lines):
            handle.write("%03x %03x\n" % (pins_i[pin] & 0xFFF, pins_q[pin] & 0xFFF))


def eco_case(out, tables_dir, skew_taps, seed):
    tables = table_set(load_table(os.path.join(tables_dir, "rrc_a035_w0.hex")),
                       load_table(os.path.join(tables_dir, "rrc_a035_w1.hex"))) | \
        table_set(load_table(os.path.join(tables_dir, "rrc_a025_w0.hex")),
                  load_table(os.path.join(tables_dir, "rrc_a025_w1.hex")), bank=1)
    generator = splitmix64(seed)

    def data(edge, frame=False, value=None):
        return Word(edge, 2 if frame else 0, 0, next(generator) if value is None else value)

    def half(edge, high, rail, window, entry, value=None):
        value = next(generator) & 0x7FFF7FFF if value is None else value
        return Word(edge, 1, 0, ((3 if high else 2) << 56) | (rail << 49) | (window << 48) | (entry << 40) | value)

    def request(edge):
        return Word(edge, 1, 1, 0x04 << 56)

    ones = (1 << 64) - 1

    # Two frame starts wait in the buffer when the request arrives at edge 24.
    # A table entry, a second request, and a packet right behind the committing
    # frame start at 31 meet the armed swap. Entries 127 and 0, which the
    # all-ones and all-zeros words read, show a dropped write that lands.
    words = [data(1, True), data(6), data(11, True), data(16), data(21), request(24),
             half(25, False, 0, 0, 127), half(26, True, 0, 0, 127), request(27),
             data(28), data(31, True), half(32, False, 1, 1, 0), half(33, True, 1, 1, 0),
             data(40, value=ones), data(45, value=0), data(50, True), data(55), data(60)]
    read_edges = Modulator(tables).schedule([word for word in words if not word.user & 1])
    commit_read = read_edges[6]

    # A pair at f + 1 and f + 2 goes to the old active bank, and so do the
    # entries loaded behind it. A second request then commits on the frame
    # start at f + 26, and a pair at f2 and f2 + 1 meets that swap. A third
    # request at f2 + 2 arms again and brings the first bank back.
    words += [half(commit_read + 1, False, 1, 0, 127), half(commit_read + 2, True, 1, 0, 127)]
    for index in range(8):
        edge = commit_read + 3 + 2 * index
        words += [half(edge, False, index % 2, index // 4, 42 + 43 * (index // 2 % 2)),
                  half(edge + 1, True, index % 2, index // 4, 42 + 43 * (index // 2 % 2))]
    words += [request(commit_read + 20), data(commit_read + 26, True), data(commit_read + 33, value=ones),
              data(commit_read + 38, value=0x3333333333333333), data(commit_read + 43)]
    second_read = Modulator(tables).schedule([word for word in words if not word.user & 1])[12]
    words += [half(second_read, False, 0, 1, 127), half(second_read + 1, True, 0, 1, 127), request(second_read + 2),
              data(second_read + 5, True), data(second_read + 10, value=ones)]

    modulator = Modulator(tables, skew_taps=skew_taps, revision="eco")
    result = modulator.run(words)
    if result.commits != [(24, commit_read), (commit_read + 20, second_read),
                          (second_read + 2, result.read_edges[-2])]:
        raise AssertionError("the ECO case commits at %s" % result.commits)
    if [word.edge for word in result.dropped] != [26, 27, 33, second_read + 1]:
        raise AssertionError("the ECO case drops the words of edges %s" % [word.edge for word in result.dropped])

    # A data word written in a read clock waits, and the port may then hold
    # back the next word, so no data word is accepted one to three clocks
    # before another word's read.
    data_words = [word for word in words if not word.user & 1]
    for word, own_read in zip(data_words, result.read_edges):
        if any(word.edge < read <= word.edge + 3 and read != own_read for read in result.read_edges):
            raise AssertionError("data word at edge %d meets a buffer read" % word.edge)

    pins_i = result.pin_samples(RAIL_I)
    pins_q = result.pin_samples(RAIL_Q)
    start = 4 * result.frame_windows[0] + modulator.reference
    lines = 4 * (result.first_window[-1] + SLOT_CLOCKS - result.frame_windows[0] + 2 * WINDOW_SYMBOLS + 2)

    with open(os.path.join(out, "stream_eco_words.hex"), "w", newline="\n") as handle:
        handle.write("// generated by model/anatase_model.py, ECO revision, %d words, seed 0x%x, "
                     "acceptance edge, tuser, tlast, tdata\n" % (len(words), seed))
        for word in words:
            handle.write("%03x %x %x %016x\n" % (word.edge, word.user & 3, word.last, word.data))

    with open(os.path.join(out, "stream_eco_dac.hex"), "w", newline="\n") as handle:
        handle.write("// generated by model/anatase_model.py, ECO revision, rrc_a035 active and rrc_a025 in the "
                     "shadow bank of both rails, reset registers, SKEW_TAPS %d, first line at the I sample that "
                     "dac_frame marks, Q of the same sample time\n" % skew_taps)
        for pin in range(start, start + lines):
            handle.write("%03x %03x\n" % (pins_i[pin] & 0xFFF, pins_q[pin] & 0xFFF))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--tables", help="folder of the rrc table files, default --out")
    parser.add_argument("--skew-taps", type=int, default=8)
    parser.add_argument("--words", type=int, default=40)
    parser.add_argument("--seed", type=lambda text: int(text, 0), default=0x5EED0A35)
    parser.add_argument("--eco-seed", type=lambda text: int(text, 0), default=0x5EED0EC0)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    stream_case(args.out, args.tables or args.out, args.skew_taps, args.words, args.seed)
    eco_case(args.out, args.tables or args.out, args.skew_taps, args.eco_seed)


if __name__ == "__main__":
    main()
