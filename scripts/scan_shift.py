#!/usr/bin/env python3
import argparse
import re
import shlex
import sys
import time
from pathlib import Path

from simulation import run_logged

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tests/scan/scan_shift_tb.sv"
MODELS = sorted((ROOT / "models").glob("*.sv"))
CHAIN_CLOCKS = ["mod_clk"] * 8 + ["bus_clk"] * 2
CHAINS = len(CHAIN_CLOCKS)


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


# NETLIST
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
DIRECTION = re.compile(r"\b(input|output|inout)\b[^;,)]*?(\w+)\s*(?=[;,)])")


def pin_directions(paths):
    directions = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            directions[match.group(1)] = {pin: kind for kind, pin in DIRECTION.findall(match.group(2))}
    return directions


def read_netlist(path, directions):
    text = Path(path).read_text()
    header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not header:
        fail(f"no module in {path}")
    body = header.group(3)
    ports = {}
    instances = {}
    aliases = []
    for statement in body.split(";"):
        statement = statement.strip()
        declaration = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)$", statement)
        if declaration:
            kind, high, low, name = declaration.groups()
            if high is None:
                ports[name] = kind
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = kind
            continue
        alias = re.match(r"assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)$", statement)
        if alias:
            aliases.append(alias.groups())
            continue
        if not statement or statement.startswith(("wire", "assign")):
            continue
        match = STATEMENT.match(statement)
        if not match:
            continue
        master, name, connections = match.groups()
        instances[name.strip()] = (master, dict(CONNECTION.findall(connections)))

    loads = {}
    drivers = {}
    unknown = set()
    for name, (master, pins) in instances.items():
        if master not in directions:
            unknown.add(master)
            continue
        for pin, net in pins.items():
            kind = directions[master].get(pin)
            if kind == "input":
                loads.setdefault(net, []).append((name, pin))
            elif kind == "output":
                drivers[net] = (name, pin)
    if unknown:
        fail(f"no model for {', '.join(sorted(unknown)[:5])}")

    # An assign joins two nets like a buffer without a cell.
    for target, source in aliases:
        loads.setdefault(source, []).append((None, target))
        drivers[target] = (None, source)
    return ports, instances, loads, drivers


# CELL CLASSES
def is_scan_flop(master):
    return master.startswith("SDF")


def is_buffer(master):
    return re.match(r"(BUF|HB|INV|CKINV)", master) is not None


def is_inverter(master):
    return re.match(r"(INV|CKINV)", master) is not None


def is_clock_gate(master):
    return master.startswith("ICG")


# CHAIN TRACE
def scan_targets(net, loads, instances, ports):
    # Scan inputs and scan output ports that a net reaches through buffers and
    # inverters, each with the inversions on its way.
    targets = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inversions = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out[") and ports.get(net) == "output":
            targets.append(("port", net, inversions))
        for name, pin in loads.get(net, []):
            if name is None:
                stack.append((pin, inversions))
                continue
            master, pins = instances[name]
            if is_scan_flop(master) and pin == "SI":
                targets.append(("flop", name, inversions))
            elif is_buffer(master) and "Y" in pins:
                stack.append((pins["Y"], inversions + is_inverter(master)))
    return targets


def clock_port(name, instances, drivers, ports):
    net = instances[name][1].get("CLK")
    for _ in range(100):
        if net is None:
            return None
        if ports.get(net) == "input":
            return net
        if net not in drivers:
            return None
        driver, pin = drivers[net]
        if driver is None:
            net = pin
            continue
        master, pins = instances[driver]
        if is_clock_gate(master):
            net = pins.get("CLK")
        elif is_buffer(master):
            net = pins.get("A")
        else:
            return None
    return None


def trace_chains(ports, instances, loads, drivers):
    chains = []
    owner = {}
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        if ports.get(port) != "input":
            fail(f"no input port {port}")
        net = port
        flops = []
        inversions = 0
        while True:
            targets = scan_targets(net, loads, instances, ports)
            where = f"after {flops[-1]}" if flops else f"at {port}"
            if not targets:
                fail(f"chain {chain} stops {where}: no scan input or scan output follows")
            if len(targets) > 1:
                names = ", ".join(target[1] for target in targets[:4])
                fail(f"chain {chain} forks {where} into {names}")
            kind, name, path_inversions = targets[0]
            inversions += path_inversions
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    fail(f"chain {chain} ends at {name}")
                break
            if name in owner:
                fail(f"chain {chain} runs into {name}, already on chain {owner[name]}")
            owner[name] = chain
            flops.append(name)
            pins = instances[name][1]
            if "QN" in pins:
                inversions += 1
                net = pins["QN"]
            elif "Q" in pins:
                net = pins["Q"]
            else:
                fail(f"{name} drives no output")

        clocks = {clock_port(flop, instances, drivers, ports) for flop in flops}
        if clocks != {CHAIN_CLOCKS[chain]}:
            found = ", ".join(sorted(str(clock) for clock in clocks))
            fail(f"chain {chain} is clocked by {found or 'nothing'}, not {CHAIN_CLOCKS[chain]} alone")
        chains.append((len(flops), inversions % 2, CHAIN_CLOCKS[chain]))

    stray = [name for name, (master, pins) in instances.items() if is_scan_flop(master) and name not in owner]
    if stray:
        fail(f"{len(stray)} scan flops lie on no chain, such as {stray[0]}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--cells", required=True, help="cell models written from the Liberty")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command that reads WORK/files.f and runs the testbench")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    args = parser.parse_args()

    netlist = Path(args.netlist)
    cells = Path(args.cells)
    for path in [netlist, cells, TESTBENCH, *MODELS]:
        if not path.is_file():
            fail(f"{path} is missing")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "files.f"
    if str(file_list) not in args.simulator:
        fail(f"the simulator command does not read {file_list}")

    # TRACE
    start = time.monotonic()
    directions = pin_directions([cells, *MODELS])
    ports, instances, loads, drivers = read_netlist(netlist, directions)
    chains = trace_chains(ports, instances, loads, drivers)
    print(f"{netlist}: {len(instances)} instances, {sum(length for length, _, _ in chains)} scan flops "
          f"on {CHAINS} chains, traced in {time.monotonic() - start:.1f} s")

    # RUN
    file_list.write_text("".join(f"{path.resolve()}\n" for path in [cells, *MODELS, netlist, TESTBENCH]))
    plusargs = [f"+seed={args.seed}"]
    for chain, (length, inverts, clock) in enumerate(chains):
        plusargs += [f"+length{chain}={length}", f"+invert{chain}={inverts}",
                     f"+bus_clock{chain}={int(clock == 'bus_clk')}"]
    command = shlex.split(args.simulator) + plusargs
    (work / "command").write_text(shlex.join(command) + "\n")

    log = work / "scan_shift.log"
    status, seconds = run_logged(command, log, args.timeout, fail)

    # RESULT
    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        if re.match(r"chain \d+: ", line):
            print(line)
    passed = "SCAN SHIFT PASS" in lines and "SCAN SHIFT FAIL" not in lines
    if status != 0 or not passed:
        for line in [line for line in lines if not re.match(r"chain \d+: ", line)][-8:]:
            print(f"  {line}")
        fail(f"simulation exit {status}, see {log}")
    print(f"SCAN SHIFT PASS: {CHAINS} chains, simulation {seconds:.0f} s")


if __name__ == "__main__":
    main()
