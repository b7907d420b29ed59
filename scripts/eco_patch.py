#!/usr/bin/env python3
import argparse
import collections
import gzip
import hashlib
import random
import re
import sys

BLOCK = 512
BIASES = (1, 1, -2, 2, -3, 3, -4, 4)   # each block: ones with 1/2, 1/4, 3/4, 1/8, 7/8, 1/16 or 15/16
WIDTH = BLOCK * len(BIASES)
MASK = (1 << WIDTH) - 1
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")


def canonical(token):
    """Name as the database holds it: escaped names lose the backslash and
    keep their brackets escaped, bus bits stay as written."""
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def source_word(name):
    """Random word of a source, in blocks of several densities of ones, so that
    wide AND and OR terms are exercised too."""
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    word = 0
    for index, bias in enumerate(BIASES):
        block = generator.getrandbits(BLOCK)
        for _ in range(abs(bias) - 1):
            other = generator.getrandbits(BLOCK)
            block = block & other if bias < 0 else block | other
        word |= block << (index * BLOCK)
    return word


def informative(word):
    """A word that random runs set in every block can name a net. Words that
    stay at one value over a block, such as comparator outputs, cannot."""
    for index in range(len(BIASES)):
        block = (word >> (index * BLOCK)) & ((1 << BLOCK) - 1)
        if block == 0 or block == (1 << BLOCK) - 1:
            return False
    return True


# CELL LIBRARY
class Library:
    def __init__(self, liberty_paths, lef_paths):
        self.functions = collections.defaultdict(dict)   # master -> {output pin: code}
        self.outputs = collections.defaultdict(set)
        self.inputs = collections.defaultdict(set)
        for path in lef_paths:
            self.read_lef(path)
        for path in liberty_paths:
            self.read_liberty(path)

    def read_lef(self, path):
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    (self.outputs if words[1] == "OUTPUT" else self.inputs)[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None

    def read_liberty(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell and pin:
                    expression = found.group(1).strip()
                    if expression in ("IQ", "IQN") or expression.startswith("IQ"):
                        continue
                    self.functions[cell][pin] = self.compile(expression)

    @staticmethod
    def compile(expression):
        if expression in ("0", "1"):
            value = MASK if expression == "1" else 0
            return lambda values: value
        python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        if re.search(r"[^\w\s~&|^()]", python):
            sys.exit(f"eco_patch: cannot read the function {expression}")
        names = sorted(set(re.findall(r"[A-Za-z_]\w*", python)))
        code = compile(python, expression, "eval")
        return lambda values: eval(code, {}, {name: values[name] for name in names}) & MASK


# NETLIST
class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.cells = {}      # name -> (master, {pin: net})
        self.inputs = []
        self.outputs = []
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for statement in text.split(";"):
            statement = statement.strip()
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
            words = statement.split(None, 1)
            if not words or words[0] in ("module", "wire"):
                continue
            if words[0] in ("input", "output"):
                (self.inputs if words[0] == "input" else self.outputs).extend(self.expand(words[1]))
                continue
            if words[0] == "assign":
                sys.exit(f"eco_patch: {path} holds an assign, which is not handled: {statement[:80]}")
            match = STATEMENT.match(statement)
            if not match:
                sys.exit(f"eco_patch: {path}: cannot read {statement[:80]}")
            master, name, body = match.groups()
            if master not in library.outputs and master not in library.inputs:
                sys.exit(f"eco_patch: no pin directions for {master}")
            pins = {}
            for pin, net in CONNECTION.findall(body + " "):
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = canonical(bit)
                elif net.strip():
                    pins[pin] = canonical(net)
            self.cells[canonical(name)] = (master, pins)

        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in library.outputs[master]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    @staticmethod
    def expand(declaration):
        bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declaration.strip(), re.S)
        names = [canonical(name) for name in (bus.group(3) if bus else declaration).split(",")]
        if not bus:
            return names
        high, low = int(bus.group(1)), int(bus.group(2))
        return [f"{name}[{bit}]" for name in names for bit in range(min(high, low), max(high, low) + 1)]

    def kind(self, name):
        master = self.cells[name][0]
        if master.startswith("ICG"):
            return "gate"
        if master.startswith(("fakeram", "fakeregfile")):
            return "macro"
        if "CLK" in self.library.inputs[master]:
            return "register"
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            return "physical"
        return "logic"

    def simulate(self, held, quiet_sources):
        """Word of every net. held gives fixed port values; quiet_sources are
        ports whose fan-out may not serve the patch (clocks, scan)."""
        words = {}
        tainted = set()
        for port in self.inputs:
            words[port] = held.get(port, source_word("port " + port))
            if any(re.fullmatch(pattern, port) for pattern in quiet_sources):
                tainted.add(port)
        for name, (master, pins) in self.cells.items():
            if self.kind(name) == "logic":
                continue
            for pin in self.library.outputs[master]:
                if pin in pins:
                    words[pins[pin]] = source_word(f"cell {name} {pin}")
                    if self.kind(name) == "gate":
                        tainted.add(pins[pin])

        waiting = {}
        consumers = collections.defaultdict(list)
        ready = collections.deque()
        for name, (master, pins) in self.cells.items():
            if self.kind(name) != "logic":
                continue
            open_inputs = {net for pin, net in pins.items()
                           if pin in self.library.inputs[master] and net not in words}
            waiting[name] = len(open_inputs)
            for net in open_inputs:
                consumers[net].append(name)
            if not open_inputs:
                ready.append(name)
        while ready:
            name = ready.popleft()
            master, pins = self.cells[name]
            values = {pin: words.get(net, 0) for pin, net in pins.items() if pin in self.library.inputs[master]}
            for pin in self.library.inputs[master]:
                values.setdefault(pin, 0)
            taint = any(net in tainted for pin, net in pins.items() if pin in self.library.inputs[master])
            for pin, function in self.library.functions[master].items():
                if pin not in pins:
                    continue
                net = pins[pin]
                words[net] = function(values)
                if taint:
                    tainted.add(net)
                for consumer in consumers.pop(net, []):
                    waiting[consumer] -= 1
                    if waiting[consumer] == 0:
                        ready.append(consumer)
        stuck = [name for name, count in waiting.items() if count > 0]
        if stuck:
            sys.exit(f"eco_patch: {len(stuck)} gates never evaluated (a loop or an undriven net), first {stuck[0]}")
        return words, tainted


def reaching(netlist, sources):
    """Nets that the sources reach through logic alone"""
    reached = set(sources)
    stack = list(sources)
    while stack:
        net = stack.pop()
        for name, _ in netlist.loads.get(net, []):
            if netlist.kind(name) != "logic":
                continue
            master, pins = netlist.cells[name]
            for pin in netlist.library.outputs[master]:
                if pin in pins and pins[pin] not in reached:
                    reached.add(pins[pin])
                    stack.append(pins[pin])
    return reached


# The patched synthesis and the routed base netlist are simulated on the same
# random words, with registers, macro outputs and input ports as sources named
# alike in both. A changed register input gets its cone copied from the
# patched synthesis down to nets whose word a routed net already carries.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eco", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed base database")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1 held in function mode")
    parser.add_argument("--quiet", action="append", default=[],
                        help="ports (regular expressions) whose fan-out the patch may not use")
    parser.add_argument("--scan-output", action="append", default=[],
                        help="output ports that the layout's scan chains drive")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--spare", action="append", default=[],
                        help="routed cells (regular expressions) held in reserve, which the patch leaves alone")
    args = parser.parse_args()

    library = Library(args.liberty, args.lef)
    eco = Netlist(args.eco, library)
    routed = Netlist(args.routed, library)
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = MASK if value == "1" else 0
    eco_words, _ = eco.simulate(held, args.quiet)
    routed_words, routed_tainted = routed.simulate(held, args.quiet)

    # Routed nets by word, with nets that a register, gate or port drives first
    by_word = {}
    for net, word in routed_words.items():
        if net in routed_tainted or (net not in routed.driver and net not in routed.inputs):
            continue
        if not informative(word):
            continue
        by_word.setdefault(word, net)

    # ENDPOINTS
    # An input is rewired when its word differs, or when its cone reaches a
    # register that only one of the two designs has, since a word can miss a
    # rare term such as a comparator.
    spares = {name for name in routed.cells if any(re.fullmatch(pattern, name) for pattern in args.spare)}
    removed_registers = sorted(name for name in routed.cells
                               if routed.kind(name) == "register" and name not in eco.cells and name not in spares)
    new_registers = sorted(name for name in eco.cells
                           if eco.kind(name) == "register" and name not in routed.cells)
    eco_reach = reaching(eco, {eco.cells[name][1]["QN"] for name in new_registers})
    routed_reach = reaching(routed, {routed.cells[name][1]["QN"] for name in removed_registers})
    rewired = []   # (cell, pin, eco net)
    for name, (master, pins) in eco.cells.items():
        kind = eco.kind(name)
        if kind == "logic" or name not in routed.cells:
            continue
        routed_pins = routed.cells[name][1]
        for pin, net in pins.items():
            if pin not in library.inputs[master] or pin in ("CLK", "clk", "SE"):
                continue
            if pin not in routed_pins:
                sys.exit(f"eco_patch: {name} has no pin {pin} in the routed netlist")
            if eco_words[net] != routed_words.get(routed_pins[pin]) or net in eco_reach \
                    or routed_pins[pin] in routed_reach:
                rewired.append((name, pin, net))
    for port in eco.outputs:
        if port.split("[")[0] in args.scan_output:
            continue
        if eco_words.get(port) != routed_words.get(port):
            sys.exit(f"eco_patch: output port {port} changes its function, which the patch does not handle")
    for name in eco.cells:
        if eco.kind(name) in ("gate", "macro") and name not in routed.cells:
            sys.exit(f"eco_patch: new {eco.kind(name)} {name} cannot be added by the patch")

    # CONES
    cells = []          # (name, master)
    connections = []    # (cell, pin, net)
    net_of = {}         # eco net -> routed or new net

    def patch_net(eco_net):
        if eco_net in net_of:
            return net_of[eco_net]
        word = eco_words[eco_net]
        if eco_net in eco_reach:
            word = None
        if word in by_word:
            net_of[eco_net] = by_word[word]
            return net_of[eco_net]
        if word is not None and word ^ MASK in by_word:
            inverted = f"{args.prefix}net_{len(net_of)}"
            net_of[eco_net] = inverted
            name = f"{args.prefix}cell_{len(cells)}"
            cells.append((name, args.inverter))
            connections.append((name, "A", by_word[word ^ MASK]))
            connections.append((name, "Y", inverted))
            return inverted
        if eco_net not in eco.driver:
            sys.exit(f"eco_patch: eco net {eco_net} has no driver and no routed twin")
        driver, _ = eco.driver[eco_net]
        master, pins = eco.cells[driver]
        if eco.kind(driver) != "logic":
            sys.exit(f"eco_patch: eco net {eco_net} comes from {driver}, which the routed design lacks")
        name = f"{args.prefix}cell_{len(cells)}"
        for pin in library.outputs[master]:
            if pin in pins:
                net_of[pins[pin]] = f"{args.prefix}net_{len(net_of)}"
        cells.append((name, master))
        for pin, net in sorted(pins.items()):
            if pin in library.outputs[master]:
                connections.append((name, pin, net_of[net]))
        for pin, net in sorted(pins.items()):
            if pin not in library.outputs[master]:
                connections.append((name, pin, patch_net(net)))
        return net_of[eco_net]

    for name in new_registers:
        master, pins = eco.cells[name]
        scan = re.match(r"DFFHQNx(\d)(_ASAP7_75t_[A-Z]+)$", master)
        if not scan:
            sys.exit(f"eco_patch: register {name} is a {master}, which has no scan twin")
        net_of[pins["QN"]] = f"{args.prefix}net_{len(net_of)}"
        cells.append((name, f"SDFHx{scan.group(1)}{scan.group(2)}"))
        connections.append((name, "QN", net_of[pins["QN"]]))
    for name in new_registers:
        connections.append((name, "D", patch_net(eco.cells[name][1]["D"])))
    for name, pin, net in rewired:
        connections.append((name, pin, patch_net(net)))

    # SWEEP
    # Cells whose outputs reach no live load once the patch is in. Buffers on
    # the chain past a removed register feed a scan input and stay, since the
    # ECO stage bridges the chain through them. So do buffers into a removed
    # register's scan input, which the bridge then takes as its source.
    rewired_pins = {(name, pin) for name, pin, _ in rewired}
    used = {net for _, _, net in connections}
    removed = set(removed_registers)
    changed = True
    while changed:
        changed = False
        for name, (master, pins) in routed.cells.items():
            if name in removed or name in spares or routed.kind(name) != "logic":
                continue
            outputs = [net for pin, net in pins.items() if pin in library.outputs[master]]
            live = any(net in routed.outputs or net in used for net in outputs)
            for net in outputs:
                for load, pin in routed.loads.get(net, []):
                    if load not in removed and (load, pin) not in rewired_pins:
                        live = True
                    if load in removed_registers and pin == "SI":
                        live = True
            if outputs and not live:
                removed.add(name)
                changed = True
    swept = sorted(removed - set(removed_registers))
    for name in removed_registers:
        for load, pin in routed.loads.get(routed.cells[name][1].get("QN"), []):
            if load not in removed and (load, pin) not in rewired_pins and pin != "SI" \
                    and routed.kind(load) != "logic":
                sys.exit(f"eco_patch: removed register {name} still drives {load}/{pin}")
    for name in swept + removed_registers:
        for pin, net in routed.cells[name][1].items():
            if pin in library.outputs[routed.cells[name][0]] and net in used:
                sys.exit(f"eco_patch: the patch uses {net}, which a swept cell drives")

    # Registers on the ungated mod_clk tree, which new registers may join
    clock_peers = sorted(name for name, (master, pins) in routed.cells.items()
                         if routed.kind(name) == "register" and name in eco.cells
                         and eco.cells[name][1].get("CLK") == "mod_clk")

    def tcl_list(items):
        return " \\\n    ".join("{" + " ".join("{%s}" % field for field in item) + "}"
                               if isinstance(item, tuple) else "{%s}" % item for item in items)

    new_nets = sorted({net for _, _, net in connections if net.startswith(args.prefix + "net_")})
    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/eco_patch.py from {args.eco} and {args.routed}\n")
        for variable, items in (("eco_cells", cells), ("eco_new_nets", new_nets), ("eco_connections", connections),
                                ("eco_new_registers", new_registers), ("eco_removed_registers", removed_registers),
                                ("eco_swept", swept), ("eco_clock_peers", clock_peers)):
            out.write(f"set {variable} [list \\\n    {tcl_list(items)}]\n")

    print(f"rewired pins: {len(rewired)}")
    for name, pin, net in rewired:
        print(f"  rewired: {name}/{pin}")
    print(f"new registers: {len(new_registers)}")
    for name in removed_registers:
        print(f"  removed: {name}")
    print(f"cells added: {len(cells)} ({len(new_registers)} registers), removed: {len(removed_registers)} registers "
          f"and {len(swept)} swept cells")
    for name, master in cells:
        print(f"  added: {name} {master}")


if __name__ == "__main__":
    main()
