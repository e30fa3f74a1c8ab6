#!/usr/bin/env python3
"""Proof behind the top's false path from the pocket lockup latches outside shift.

Outside shift, every mode holds scan_en at 0, so a scan flop takes D and its SI pin is never observed. The
path from a pocket lockup latch is false there if everything it reaches is such an SI pin. On the final
netlists this script shows, without simulation, that:

- each pocket lockup latch drives, through repeaters only, exactly one load: scan input k of a lane;
- inside the lane, each scan input reaches, through repeaters only, nothing but SI pins of scan flops;
- each of those flops takes its SE pin from the lane's scan_en port, through repeaters only.

Any other load, a missing latch or a flop whose SE comes from elsewhere fails the check.
"""
import argparse
import re
import sys

from scan_chains import REPEATER, Netlist

LATCH = re.compile(r"\.scan_lockup\.u_latch$")
LANE_SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
SCAN_FLOP = re.compile(r"^SDFH")
REPEATER_INPUT = "A"


def loads_by_net(netlist):
    """Every input pin on each net, as (instance, master, pin); block pins count by their direction."""
    loads = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if netlist.drivers.get(net, (None,))[0] == name and netlist.drivers[net][3] == pin:
                continue
            loads.setdefault(net, []).append((name, master, pin))
    return loads


def forward(netlist, loads, net):
    """The loads reached from a net through repeaters, and the repeaters passed."""
    reached = []
    passed = 0
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            raise ValueError(f"repeater loop at {net}")
        seen.add(net)
        for name, master, pin in loads.get(net, []):
            if REPEATER.match(master) and pin == REPEATER_INPUT:
                passed += 1
                outputs = [out for out_pin, out in netlist.instances[name][1].items() if out_pin != REPEATER_INPUT]
                pending.extend(outputs)
            else:
                reached.append((name, master, pin))
    return reached, passed


def back_to_port(netlist, net):
    """The net at the far end of a chain of repeaters behind a net."""
    for _ in range(10000):
        driver = netlist.drivers.get(net)
        if driver is None or not REPEATER.match(driver[1]) or driver[2] is None:
            return net
        net = driver[2]
    raise ValueError(f"repeater loop behind {net}")


def check_lane(lane, faults):
    loads = loads_by_net(lane)
    inputs = sorted((int(LANE_SCAN_IN.match(port).group(1)), port) for port in lane.ports
                    if LANE_SCAN_IN.match(port))
    bits = []
    for port, (direction, width) in lane.ports.items():
        if port == "scan_in" and width is not None:
            msb, lsb = width
            bits = [f"scan_in[{index}]" for index in range(min(msb, lsb), max(msb, lsb) + 1)]
    bits = bits or [port for _, port in inputs]
    if not bits:
        faults.append("lane: no scan_in port")
    flops = 0
    for port in bits:
        reached, passed = forward(lane, loads, port)
        if not reached:
            faults.append(f"lane: {port} reaches no load")
        for name, master, pin in reached:
            if not (SCAN_FLOP.match(master) and pin == "SI"):
                faults.append(f"lane: {port} reaches {name}/{pin} ({master}), not a scan flop's SI")
                continue
            source = back_to_port(lane, lane.instances[name][1].get("SE", ""))
            if source != "scan_en":
                faults.append(f"lane: {name} behind {port} takes SE from {source}, not scan_en")
            flops += 1
        print(f"scan join paths: lane {port} reaches {len(reached)} load(s) through {passed} repeater(s)")
    return len(bits), flops


def check_top(top, lane_cell, expected, faults):
    loads = loads_by_net(top)
    latches = [name for name, (master, _) in top.instances.items() if LATCH.search(name)]
    if len(latches) != expected:
        faults.append(f"top: {len(latches)} pocket lockup latches, expected {expected}")
    for name in sorted(latches):
        master, pins = top.instances[name]
        reached, passed = forward(top, loads, pins.get("Q", ""))
        targets = [f"{load}/{pin}" for load, load_master, pin in reached]
        if len(reached) != 1:
            faults.append(f"top: {name} reaches {len(reached)} loads: {' '.join(targets) or 'none'}")
            continue
        load, load_master, pin = reached[0]
        if load_master != lane_cell or not LANE_SCAN_IN.match(pin):
            faults.append(f"top: {name} reaches {load}/{pin} ({load_master}), not a lane scan input")
    return len(latches)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="the top's final netlist")
    parser.add_argument("--lane", required=True, help="the lane's final netlist")
    parser.add_argument("--latches", type=int, required=True, help="pocket lockup latches expected at the top")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the check finds a fault")
    args = parser.parse_args()

    faults = []
    try:
        lane = Netlist(args.lane)
        top = Netlist(args.top, blocks={lane.module: lane.ports})
        inputs, flops = check_lane(lane, faults)
        latches = check_top(top, lane.module, args.latches, faults)
    except (OSError, ValueError) as error:
        print(f"scan join paths: FAIL: {error}")
        return 1
    for fault in faults:
        print(f"scan join paths: {fault}")
    if faults:
        print(f"scan join paths: FAIL, {len(faults)} fault(s)")
        found = True
    else:
        print(f"scan join paths: PASS, {latches} pocket lockup latches each reach one lane scan input; "
              f"the lane's {inputs} scan inputs reach only SI pins of {flops} scan flops whose SE is scan_en")
        found = False
    if args.expect_fail:
        if found:
            print("scan join paths: the broken netlist fails, as expected")
            return 0
        print("scan join paths: FAIL, the broken netlist passed")
        return 1
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
