#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

from stuck_model import write_stuck_model

HERE = os.path.dirname(os.path.abspath(__file__))
LANES = 6
MACROS = ["u_frame_ram", "u_huff_ram", "u_lit_ram", "u_hist_ram", "u_ll_ram", "u_ml_ram", "u_of_ram"]
MACRO_LINE = re.compile(r"^macro lane (\d+) bit (\d+) (\S+) +(PASS|FAIL)$")
SHOWN = ("IDCODE", "every lane", "session", "macro ", "stuck bit", "BIST ")
STUCK_LINE = re.compile(r"^stuck bit in (\S+) address (\d+) bit (\d+) at (\d)$")


def parse_stuck(text):
    fields = text.split(":")
    if len(fields) != 5 or fields[1] not in MACROS:
        sys.exit(f"bist: --stuck takes LANE:MACRO:ADDRESS:BIT:VALUE with MACRO one of {', '.join(MACROS)}")
    lane, address, bit, value = int(fields[0]), int(fields[2]), int(fields[3]), int(fields[4])
    if not (0 <= lane < LANES and 0 <= address < 256 and bit >= 0 and value in (0, 1)):
        sys.exit(f"bist: --stuck {text} is out of range")
    return lane, fields[1], address, bit, value


def main():
    parser = argparse.ArgumentParser(description="Runs the top's BIST testbench on RTL or netlists and judges the BIST map.")
    parser.add_argument("--design", help="design file whose RTL list is simulated")
    parser.add_argument("--netlist", nargs="*", default=[], help="netlists simulated in place of the RTL")
    parser.add_argument("--cells", nargs="*", default=[], help="cell models")
    parser.add_argument("--macros", nargs="+", required=True, help="SRAM models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command that takes -f FILE and runs the testbench")
    parser.add_argument("--stuck", metavar="LANE:MACRO:ADDRESS:BIT:VALUE",
                        help="hold one bit of one macro and pass only when exactly that macro fails")
    args = parser.parse_args()

    sources = list(args.netlist)
    if args.design:
        with open(args.design) as design:
            sources += json.load(design)["files"]
    if not sources:
        sys.exit("bist: neither RTL nor a netlist was given")
    missing = [path for path in [*sources, *args.cells, *args.macros] if not os.path.isfile(path)]
    if missing:
        sys.exit(f"bist: FAIL, missing inputs: {' '.join(missing)}")

    os.makedirs(args.work, exist_ok=True)
    macros = list(args.macros)
    plusargs = []
    if args.stuck:
        lane, macro, address, bit, value = parse_stuck(args.stuck)
        model_dir = os.path.join(args.work, "models")
        os.makedirs(model_dir, exist_ok=True)
        macros = [write_stuck_model(path, model_dir) for path in args.macros]
        stuck_path = f"g_lane[{lane}].g_present.u_lane.{macro}.u_macro"
        plusargs = [f"+bist_stuck_path={stuck_path}", f"+bist_stuck_address={address}", f"+bist_stuck_bit={bit}",
                    f"+bist_stuck_value={value}"]

    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as out:
        for path in [os.path.join(HERE, "bist_top_tb.sv"), *sources, *args.cells, *macros]:
            out.write(os.path.abspath(path) + "\n")
        for plusarg in plusargs:
            out.write(plusarg + "\n")

    log_path = os.path.join(args.work, "bist.log")
    command = shlex.split(args.simulator) + ["-f", file_list]
    start = time.monotonic()
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - start

    with open(log_path) as log:
        lines = log.read().splitlines()
    results = {}
    stuck_lines = []
    for line in lines:
        if "error" in line.lower()[:120] or line.startswith(SHOWN):
            print(line)
        # A result counts only where its bit and macro agree with the map's order.
        match = MACRO_LINE.match(line)
        if match and match.group(3) in MACROS and MACROS.index(match.group(3)) == int(match.group(2)):
            results[(int(match.group(1)), match.group(3))] = match.group(4)
        match = STUCK_LINE.match(line)
        if match:
            stuck_lines.append(match)
    print(f"bist: simulator exit {status} after {seconds:.1f} s, log in {log_path}")

    problems = []
    if any(line.startswith("BIST RUN FAIL") for line in lines):
        problems.append("the run itself failed")
    expected = {(index, name) for index in range(LANES) for name in MACROS}
    if set(results) != expected or len([line for line in lines if MACRO_LINE.match(line)]) != len(expected):
        problems.append(f"{len(results)} macro results, not one for each of the {len(expected)} macros")
    failing = {key for key, verdict in results.items() if verdict == "FAIL"}

    if args.stuck:
        target = (lane, macro)
        if len(stuck_lines) != 1 or not stuck_lines[0].group(1).endswith("." + stuck_path):
            problems.append(f"{len(stuck_lines)} stuck bits installed, not one in {stuck_path}")
        if failing != {target}:
            problems.append(f"failing macros {sorted(failing)}, not only {target}")
        if status == 0 or f"BIST FAIL: 1 of {len(expected)} macros fail" not in lines:
            problems.append("the testbench did not report exactly one failing macro")
        if problems:
            sys.exit("bist: FAIL, the stuck bit was not found as it must be: " + "; ".join(problems))
        print(f"bist: the stuck bit fails lane {lane} {macro} alone, as it must")
        return

    if stuck_lines:
        problems.append("a stuck bit was installed")
    if failing:
        problems.append(f"failing macros {sorted(failing)}")
    if status != 0 or f"BIST PASS: {len(expected)} of {len(expected)} macros pass" not in lines:
        problems.append("the testbench did not pass")
    if problems:
        sys.exit("bist: FAIL, " + "; ".join(problems))
    print(f"bist: PASS, {len(expected)} of {len(expected)} macros")


if __name__ == "__main__":
    main()
