#!/usr/bin/env python3
import argparse
import re
import shlex
import sys
from pathlib import Path

from simulation import run_logged

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tests/xcheck/xcheck_tb.sv"


def fail(message):
    print(f"XCHECK FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sources", nargs="+", help="RTL files, or cell models, macro models and a netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command that reads WORK/files.f and runs the testbench")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    parser.add_argument("--testbench", type=Path, default=TESTBENCH)
    args = parser.parse_args()

    sources = [Path(source) for source in args.sources]
    for path in [*sources, args.testbench]:
        if not path.is_file():
            fail(f"{path} is missing")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "files.f"
    if str(file_list) not in args.simulator:
        fail(f"the simulator command does not read {file_list}")
    file_list.write_text("".join(f"{path.resolve()}\n" for path in [*sources, args.testbench]))
    command = shlex.split(args.simulator)
    (work / "command").write_text(shlex.join(command) + "\n")

    # RUN
    log = work / "xcheck.log"
    status, seconds = run_logged(command, log, args.timeout, fail)

    # RESULT
    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        if re.match(r"(ERROR edge|controls checked|dac_i or dac_q)", line):
            print(line)
    passed = "XCHECK PASS" in lines and "XCHECK FAIL" not in lines
    if status != 0 or not passed:
        for line in [line for line in lines if not line.startswith("ERROR edge")][-8:]:
            print(f"  {line}")
        fail(f"simulation exit {status}, see {log}")
    print(f"XCHECK PASS: {len(sources)} design files, simulation {seconds:.0f} s")


if __name__ == "__main__":
    main()
