# Makes a deliberately bad layout: a copy of a good placed lane DEF with exactly one defect.
import argparse
import re
import sys


def die_area(lines):
    for line in lines:
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            return [int(value) for value in match.groups()]
    sys.exit("no DIEAREA")


def cell_into_notch(lines, die):
    x = die[0] + (die[2] - die[0]) * 5 // 6
    y = die[1] + (die[3] - die[1]) * 5 // 6
    pattern = re.compile(r"^(\s*- \S+ (?!fakeram|TAPCELL)\S+ \+ PLACED \( )-?\d+ -?\d+( \).*)$")
    for index, line in enumerate(lines):
        match = pattern.match(line)
        if match:
            lines[index] = f"{match.group(1)}{x} {y}{match.group(2)}"
            return line.split()[1]
    sys.exit("no placed cell")


def macro_turned(lines, die):
    pattern = re.compile(r"^(\s*- \S+ fakeram\S* \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )\S+( ;.*)$")
    for index, line in enumerate(lines):
        match = pattern.match(line)
        if match:
            lines[index] = f"{match.group(1)}S{match.group(2)}"
            return line.split()[1]
    sys.exit("no macro")


def port_off_edge(lines, die):
    in_pins = False
    signal = False
    for index, line in enumerate(lines):
        if line.startswith("PINS "):
            in_pins = True
        elif line.startswith("END PINS"):
            break
        elif in_pins and line.lstrip().startswith("- "):
            name = line.split()[1]
            signal = "USE SIGNAL" in line
        elif in_pins and signal:
            match = re.match(r"^(.*\+ (?:PLACED|FIXED) \( )-?\d+ -?\d+( \).*)$", line)
            if match:
                lines[index] = f"{match.group(1)}{die[0] + 1000} {(die[1] + die[3]) // 4}{match.group(2)}"
                return name
    sys.exit("no placed pin")


def chain_broken(lines, die):
    pattern = re.compile(r" \( (\S+) SI \)")
    for index, line in enumerate(lines):
        if line.lstrip().startswith("- ") and pattern.search(line):
            flop = pattern.search(line).group(1)
            lines[index] = pattern.sub("", line, count=1)
            return flop
    sys.exit("no scan input")


DEFECTS = {
    "notch": cell_into_notch,
    "orient": macro_turned,
    "port": port_off_edge,
    "chain": chain_broken,
}

parser = argparse.ArgumentParser()
parser.add_argument("defect", choices=sorted(DEFECTS))
parser.add_argument("good_def")
parser.add_argument("bad_def")
arguments = parser.parse_args()

with open(arguments.good_def) as source:
    lines = source.read().split("\n")
changed = DEFECTS[arguments.defect](lines, die_area(lines))
with open(arguments.bad_def, "w") as target:
    target.write("\n".join(lines))
print(f"{arguments.defect}: {changed}")
