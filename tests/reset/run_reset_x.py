#!/usr/bin/env python3
import argparse
import json
import os
import shlex
import subprocess
import sys
import time

PASS_LINE = "RESET X PASS"
FAIL_LINE = "RESET X FAIL"


def main():
    parser = argparse.ArgumentParser(description="Runs a four-state reset testbench on RTL or a netlist and judges its log.")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--design", help="design file whose RTL list is simulated")
    parser.add_argument("--netlist", nargs="*", default=[], help="netlists simulated in place of the RTL")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="an RTL file taken from elsewhere")
    parser.add_argument("--cells", nargs="*", default=[], help="cell models")
    parser.add_argument("--macros", nargs="*", default=[], help="SRAM models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command that takes -f FILE and runs the testbench")
    parser.add_argument("--expect-unknown", metavar="OUTPUT",
                        help="pass only when the testbench runs and finds this control output unknown")
    args = parser.parse_args()

    sources = list(args.netlist)
    if args.design:
        with open(args.design) as design:
            sources += json.load(design)["files"]
    if not sources:
        sys.exit("reset x: neither RTL nor a netlist was given")
    replacements = dict(item.split("=", 1) for item in args.replace)
    for original in replacements:
        if original not in sources:
            sys.exit(f"reset x: {original} is not a source of the design")
    sources = [replacements.get(path, path) for path in sources]

    os.makedirs(args.work, exist_ok=True)
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as out:
        for path in [args.testbench, *sources, *args.cells, *args.macros]:
            out.write(os.path.abspath(path) + "\n")

    log_path = os.path.join(args.work, "reset_x.log")
    command = shlex.split(args.simulator) + ["-f", file_list]
    start = time.monotonic()
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - start

    with open(log_path) as log:
        lines = log.read().splitlines()
    for line in lines:
        if "first known" in line or line.startswith(("ERROR", "reset ")) or "RESET X" in line or ": " in line[:20]:
            print(line)
    passed = status == 0 and PASS_LINE in lines and not any(line.startswith(FAIL_LINE) for line in lines)
    failed = status != 0 and any(line.startswith(FAIL_LINE) for line in lines)
    print(f"reset x: simulator exit {status} after {seconds:.1f} s, log in {log_path}")

    if args.expect_unknown:
        caught = any(line.endswith(f": {args.expect_unknown} is unknown after the reset") for line in lines)
        if failed and caught:
            print(f"reset x: the broken copy fails on {args.expect_unknown}, as it must")
            return
        sys.exit(f"reset x: the broken copy was not caught on {args.expect_unknown}")
    if not passed:
        sys.exit("reset x: FAIL")


if __name__ == "__main__":
    main()
