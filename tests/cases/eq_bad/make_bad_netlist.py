# Makes a deliberately wrong copy of the placed lane netlist, with two inputs of one gate swapped.
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--port", help="take the gate nearest to this output, not the first in the file")
args = parser.parse_args()
text = open(args.source).read()

# INSTANCES
instance = re.compile(r"^\s*([\w$]+)\s+(\\\S+\s|[\w$]+)\s*\((.*?)\);\n", re.M | re.S)
connection = re.compile(r"\.(\w+)\(\s*(\{.*?\}|\\\S+\s|[^()\s]+)\s*\)", re.S)
output_pins = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out"}
scan_pins = {"SE", "SI"}  # constant in functional mode, so a change behind them is not seen
cells = []
drivers = {}
for match in instance.finditer(text):
    pins = {}
    for pin, value in connection.findall(match.group(3)):
        value = value.strip()
        nets = [net.strip() for net in value[1:-1].split(",")] if value.startswith("{") else [value]
        pins[pin] = nets
        if pin in output_pins:
            for net in nets:
                drivers[net] = len(cells)
    cells.append((match, pins))


# GATE TO CHANGE
# Y = A1 & A2 | B for AO21 (and its relatives), so exchanging A1 and B changes the function unless both
# pins carry one net.
def swappable(index):
    match, pins = cells[index]
    if not re.match(r"(AO|OA|AOI|OAI)21x", match.group(1)):
        return False
    return pins.get("A1") and pins.get("B") and pins["A1"] != pins["B"]


if args.port:
    seen = set()
    queue = [net for net in drivers if re.sub(r"\[\d+\]$", "", net) == args.port]
    chosen = None
    while queue and chosen is None:
        following = []
        for net in queue:
            index = drivers.get(net)
            if index is None or index in seen:
                continue
            seen.add(index)
            if swappable(index):
                chosen = index
                break
            for pin, nets in cells[index][1].items():
                if pin not in output_pins | scan_pins:
                    following.extend(nets)
        queue = following
else:
    chosen = next((index for index in range(len(cells)) if swappable(index)), None)
if chosen is None:
    raise SystemExit("make_bad_netlist: no gate to change")

# SWAP
match, pins = cells[chosen]
first, second = pins["A1"][0], pins["B"][0]
swap = {"A1": second, "B": first}


def rewire(pin):
    if pin.group(1) not in swap:
        return pin.group(0)
    net = swap[pin.group(1)]
    return ".%s(%s)" % (pin.group(1), net + " " if net.startswith("\\") else net)


body = connection.sub(rewire, match.group(3))
text = text[:match.start(3)] + body + text[match.end(3):]
open(args.target, "w").write(text)
print("swapped A1 (%s) and B (%s) of %s %s" % (first, second, match.group(1), match.group(2).strip()))
