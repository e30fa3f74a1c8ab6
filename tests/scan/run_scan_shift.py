#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time

from scan_chains import (Netlist, lane_chains, probe_points, read_report, rule_faults, rule_summary, top_chains,
                         write_probes, write_table)

HERE = os.path.dirname(os.path.abspath(__file__))
PASS_LINE = "SCAN SHIFT PASS"
FAIL_LINE = "SCAN SHIFT FAIL"
FAILED_CHAIN = re.compile(r"chain (\d+) does not shift")


def main():
    parser = argparse.ArgumentParser(description="Runs the scan shift testbench on a netlist and judges its log.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="chain report of the scan stitching")
    parser.add_argument("--lane-netlist", help="lane netlist, for a top whose lane chains are joined")
    parser.add_argument("--lane-report", help="chain report of the lane")
    parser.add_argument("--joins", nargs="*", default=[],
                        help="the stitching's join report, or placement logs, with the top's 'scan join:' lines")
    parser.add_argument("--testbench", default=os.path.join(HERE, "scan_shift_tb.sv"))
    parser.add_argument("--work", required=True, help="folder for the chain table, file list and log")
    parser.add_argument("--cells", nargs="+", required=True, help="cell models")
    parser.add_argument("--macros", nargs="*", default=[], help="SRAM models")
    parser.add_argument("--simulator", required=True, help="command that takes -f FILE and runs the testbench")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only when the testbench runs and reports a broken chain")
    parser.add_argument("--failing-chains", type=int, nargs="*",
                        help="with --expect-fail, the chains that must fail, and no others")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    table = os.path.join(args.work, "chains.txt")
    try:
        if args.lane_netlist:
            if not args.lane_report or not args.joins:
                sys.exit("scan shift: a top with lane chains needs --lane-report and --joins")
            chains, faults, summary = top_chains(args.netlist, args.lane_netlist, args.report, args.lane_report,
                                                 args.joins)
        else:
            chains = lane_chains(Netlist(args.netlist), read_report(args.report))
            groups = {"lane": sorted(chains)}
            faults, summary = rule_faults(chains, groups), rule_summary(chains, groups)
    except (OSError, ValueError) as error:
        sys.exit(f"scan shift: {error}")
    if sorted(chains) != list(range(len(chains))):
        sys.exit(f"scan shift: chains {sorted(chains)} are not numbered from 0 without a gap")
    faults += [f"chain {chain.index}: {fault}" for chain in chains.values() for fault in chain.faults]
    write_table(table, [chain.row() for chain in chains.values()])
    scope = os.path.splitext(os.path.basename(args.testbench))[0] + ".dut"
    write_probes(os.path.join(args.work, "scan_probes.svh"), probe_points(chains), scope)
    for index, chain in chains.items():
        print(f"scan chains: chain {index}: {chain.flops} flops, {chain.lockups} lockup latches, "
              f"{chain.link_inverters} inverters on links, {chain.inversions} inversions")
    for line in summary:
        print(f"scan chains: {line}")
    for fault in faults:
        print(f"scan chains: FAULT {fault}")

    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as out:
        out.write(f"+incdir+{os.path.abspath(args.work)}\n")
        out.write(f"+define+SCAN_CHAINS={len(chains)}\n")
        sources = [os.path.join(HERE, "scan_flush.sv"), args.testbench, args.netlist]
        if args.lane_netlist:
            sources.append(args.lane_netlist)
        for path in sources + args.cells + args.macros:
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
    if faults:
        print(f"scan shift: {len(faults)} faults in the chains' netlist")
        passed = False
    failed = status != 0 and any(line.startswith(FAIL_LINE) for line in lines)
    print(f"scan shift: simulator exit {status} after {seconds:.1f} s, log in {log_path}")

    if args.expect_fail:
        if not failed:
            sys.exit("scan shift: the broken netlist was not caught")
        caught = sorted({int(match.group(1)) for line in lines for match in [FAILED_CHAIN.search(line)] if match})
        if args.failing_chains is not None and caught != sorted(args.failing_chains):
            sys.exit(f"scan shift: chains {caught} fail, where the broken netlist should fail on "
                     f"{sorted(args.failing_chains)}")
        print(f"scan shift: the broken netlist fails on chains {caught}, as it must")
        return
    if not passed:
        sys.exit("scan shift: FAIL")


if __name__ == "__main__":
    main()
