# Makes a deliberately bad layout: one cell of the first lane's notch is moved into that lane's L.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

lane = re.search(r"-\s+(\S*g_lane\\\[0\\\]\S*u_lane)\s+zdec_lane\s+\+\s+\w+\s+\(\s*(\d+)\s+(\d+)\s*\)\s+N\s*;", text)
if not lane:
    raise SystemExit("no upright lane 0 in " + source)
lane_x, lane_y = int(lane.group(2)), int(lane.group(3))

# A lane stage register lies in the notch. It moves 50 um east and 20 um north of the lane's corner
# (DEF units of 1 nm), into the lane's south bar.
cell = re.search(r"(-\s+\S*g_lane\\\[0\\\]\S*u_lane_stage\S*\s+\S+\s+\+\s+PLACED\s+\(\s*)(\d+)\s+(\d+)(\s*\))", text)
if not cell:
    raise SystemExit("no placed lane 0 stage register in " + source)
moved = f"{cell.group(1)}{lane_x + 50000} {lane_y + 20000}{cell.group(4)}"
open(target, "w").write(text[:cell.start()] + moved + text[cell.end():])
print(f"moved {cell.group(0).split()[1]} to ({lane_x + 50000}, {lane_y + 20000})")
