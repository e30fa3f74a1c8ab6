#!/usr/bin/env python3
import argparse
import os
import shlex
import subprocess
import sys
import time

from scan_chains import chain_table, write_table

HERE = os.path.dirname(os.path.abspath(__file__))
PASS_LINE = "SCAN SHIFT PASS"
FAIL_LINE = "SCAN SHIFT FAIL"


def main():
    parser = argparse.ArgumentParser(description="Runs the scan shift testbench on a netlist and judges its log.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="chain report of the scan stitching")
    parser.add_argument("--work", required=True, help="folder for the chain table, file list and log")
    parser.add_argument("--cells", nargs="+", required=True, help="cell models")
    parser.add_argument("--macros", nargs="*", default=[], help="SRAM models")
    parser.add_argument("--simulator", required=True, help="command that takes -f FILE and runs the testbench")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only when the testbench runs and reports a broken chain")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    table = os.path.join(args.work, "chains.txt")
    try:
        rows = chain_table(args.netlist, args.report)
    except (OSError, ValueError) as error:
        sys.exit(f"scan shift: {error}")
    write_table(table, rows)

    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as out:
        for path in [os.path.join(HERE, "scan_shift_tb.sv"), args.netlist, *args.cells, *args.macros]:
            out.write(os.path.abspath(path) + "\n")
        out.write(f"+chains={os.path.abspath(table)}\n")

    log_path = os.path.join(args.work, "scan_shift.log")
    command = shlex.split(args.simulator) + ["-f", file_list]
    start = time.monotonic()
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - start

    with open(log_path) as log:
        lines = log.read().splitlines()
    for line in lines:
        if line.startswith("chain ") or line.startswith("ERROR") or "SCAN SHIFT" in line:
            print(line)
    passed = status == 0 and PASS_LINE in lines and not any(line.startswith(FAIL_LINE) for line in lines)
    failed = status != 0 and any(line.startswith(FAIL_LINE) for line in lines)
    print(f"scan shift: simulator exit {status} after {seconds:.1f} s, log in {log_path}")

    if args.expect_fail:
        if failed:
            print("scan shift: the broken netlist fails, as it must")
            return
        sys.exit("scan shift: the broken netlist was not caught")
    if not passed:
        sys.exit("scan shift: FAIL")


if __name__ == "__main__":
    main()
