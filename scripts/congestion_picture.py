import re
import sys

# usage: congestion_picture.py PLACED_DATA CONGESTION_REPORT OUT_DATA
# Macros and pins from the placement picture's data, and each overflowing
# gcell of global route's congestion report as a box whose shade grows with
# its overflow (ten tracks or more at the darkest).
placed_data, report, out_data = sys.argv[1:4]

lines = [line for line in open(placed_data) if line.split()[0] in ("die", "macro", "pin", "blockage")]
if not lines or lines[0].split()[0] != "die":
    sys.exit("congestion_picture: FAIL: no die line in %s" % placed_data)

boxes = []
overflow = None
total = {"Horizontal": 0, "Vertical": 0}
kind = None
for line in open(report):
    match = re.match(r"violation type: (Horizontal|Vertical) congestion", line)
    if match:
        kind = match.group(1)
        continue
    match = re.search(r"overflow:(\d+)", line)
    if match:
        overflow = int(match.group(1))
        continue
    match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
    if match:
        if overflow is None or kind is None:
            sys.exit("congestion_picture: FAIL: a bbox without its overflow in %s" % report)
        x0, y0, x1, y1 = (round(float(value) * 1000) for value in match.groups())
        boxes.append("box %d %d %d %d %.3f\n" % (x0, y0, x1, y1, min(1.0, overflow / 10.0)))
        total[kind] += overflow
        overflow = None
        kind = None

with open(out_data, "w") as stream:
    stream.writelines(lines)
    stream.writelines(boxes)
print("congestion_picture: %d overflowing gcells, overflow %d horizontal and %d vertical"
      % (len(boxes), total["Horizontal"], total["Vertical"]))
