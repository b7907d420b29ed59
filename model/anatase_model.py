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
        self.outside_guarantee = []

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
    def decode(self, words, first_windows):
        register_writes = []
        table_events = []
        swaps_accepted = 0
        pending_low = None
        armed = False
        commit_window = None
        data_index = 0

        for order, word in enumerate(words):
            # Table words are dropped up to three clocks before the commit window, the
            # last acceptance edge at which a base swap would still meet the old bank.
            if commit_window is not None and word.edge > commit_window - TABLE_WRITE_CLOCKS:
                armed = False

            if not word.user & 1:
                if armed and commit_window is None and word.user & 2:
                    commit_window = first_windows[data_index]
                    self.eco_commits.append(commit_window)
                    table_events.append((commit_window, order, "swap", None))
                data_index += 1
                pending_low = None
                continue

            opcode = word.data >> 56
            previous_low = pending_low
            pending_low = None
            if armed and opcode in (2, 3, 4):
                continue

            if opcode == 1:
                address = (word.data >> 40) & 0xFF
                value = register_field(address, word.data & 0xFFFF, self.skew_taps)
                if value is not None:
                    register_writes.append((word.edge, address, value))
            elif opcode in (2, 3):
                key = ((word.data >> 49) & 1, (word.data >> 48) & 1, (word.data >> 40) & 0x7F)
                half = word.data & 0xFFFFFFFF
                if opcode == 2 and not word.last:
                    pending_low = (key, half)
                elif opcode == 3 and previous_low is not None and previous_low[0] == key:
                    rail, window, entry = key
                    bank = 1 - swaps_accepted % 2
                    value = (half << 32) | previous_low[1]
                    table_events.append((word.edge + TABLE_WRITE_CLOCKS, order, "write",
                                         (bank, rail, window, entry, value)))
            elif opcode == 4:
                swaps_accepted += 1
                if self.revision == "eco":
                    armed = True
                    commit_window = None
                else:
                    table_events.append((word.edge + TABLE_WRITE_CLOCKS, order, "swap", None))

        table_events.sort(key=lambda event: (event[0], event[1]))
        return register_writes, table_events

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
        self.eco_commits = []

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

        register_writes, table_events = self.decode(words, result.first_window)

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

        # ECO WORDS OUTSIDE THE GUARANTEE
        # Only loads after the swap frame's dac_frame are promised to be kept. List the
        # table and swap words from six clocks before the commit window up to that clock,
        # because the decoder may sample the armed state anywhere in its pipeline.
        for commit in self.eco_commits:
            frame_edge = next(clock.edge for clock in result.clocks
                              if clock.frame is not None and clock.edge >= commit + PIPELINE_CLOCKS)
            for word in words:
                late = commit - 2 * TABLE_WRITE_CLOCKS < word.edge <= frame_edge
                if late and word.user & 1 and word.data >> 56 in (2, 3, 4):
                    result.outside_guarantee.append(word)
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--tables", help="folder of the rrc table files, default --out")
    parser.add_argument("--skew-taps", type=int, default=8)
    parser.add_argument("--words", type=int, default=40)
    parser.add_argument("--seed", type=lambda text: int(text, 0), default=0x5EED0A35)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    stream_case(args.out, args.tables or args.out, args.skew_taps, args.words, args.seed)


if __name__ == "__main__":
    main()
