"""Sums a global router's congestion report by region of the top: over the slices, the north and
south bands, the channel between the rows, the column channels and the side margins.

usage: congestion_regions.py REPORT OUTLINES [KEEPOUT_X1 KEEPOUT_X2]

OUTLINES is the file of flow/common/slice_outlines.tcl. The south band's figures are split into
the part above the sensor keep-out and the rest. The keep-out's x range is given, or else taken as
the specification's 25 um square centred on the south edge. A report in which no
congested gcell can be read fails, as does a line that names a bbox without an overflow before it.
"""
import re
import sys

if len(sys.argv) not in (3, 5):
    sys.exit(__doc__)
report_path, outlines_path = sys.argv[1], sys.argv[2]
keepout = (float(sys.argv[3]), float(sys.argv[4])) if len(sys.argv) == 5 else None

slices = []
die_width = None
with open(outlines_path) as outlines:
    for line in outlines:
        fields = line.split()
        if fields and fields[0] == "SLICE":
            slices.append(tuple(float(value) for value in fields[1:5]))
        elif fields and fields[0] == "DIE":
            die_width = float(fields[1])
if len(slices) != 8:
    sys.exit(f"congestion regions: {len(slices)} slices in {outlines_path}, not 8")
if keepout is None:
    if die_width is None:
        sys.exit(f"congestion regions: no DIE line in {outlines_path}")
    keepout = (die_width / 2 - 12.5, die_width / 2 + 12.5)

array_x1 = min(box[0] for box in slices)
array_x2 = max(box[2] for box in slices)
array_y1 = min(box[1] for box in slices)
array_y2 = max(box[3] for box in slices)
lower_top = min(box[3] for box in slices)
upper_bottom = max(box[1] for box in slices)


def region(x, y):
    for box in slices:
        if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
            return "over the slices"
    if y > array_y2:
        return "north band"
    if y < array_y1:
        if keepout and keepout[0] - 5 <= x <= keepout[1] + 5:
            return "south band, above the keep-out"
        return "south band"
    if x < array_x1 or x > array_x2:
        return "side margins"
    if lower_top < y < upper_bottom:
        return "channel between the rows"
    return "column channels"


totals = {}
direction = "unknown"
amount = None
cells = 0
with open(report_path) as report:
    for number, line in enumerate(report, 1):
        match = re.search(r"violation type:\s*(\w+)", line)
        if match:
            direction = match.group(1).lower()
            amount = None
            continue
        match = re.search(r"overflow:\s*(\d+)", line)
        if match:
            amount = int(match.group(1))
            continue
        match = re.search(r"bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - \(\s*([\d.]+),\s*([\d.]+)\s*\)", line)
        if match:
            if amount is None:
                sys.exit(f"congestion regions: {report_path}:{number}: bbox without an overflow before it")
            x1, y1, x2, y2 = (float(value) for value in match.groups())
            key = (region((x1 + x2) / 2, (y1 + y2) / 2), direction)
            count, overflow = totals.get(key, (0, 0))
            totals[key] = (count + 1, overflow + amount)
            cells += 1
            amount = None
if not cells:
    sys.exit(f"congestion regions: no congested gcell in {report_path}")

print(f"{'region':34s} {'direction':12s} {'gcells':>8s} {'overflow':>9s}")
for (name, way), (count, overflow) in sorted(totals.items(), key=lambda item: -item[1][1]):
    print(f"{name:34s} {way:12s} {count:8d} {overflow:9d}")
print(f"{'all listed':34s} {'':12s} {cells:8d} {sum(value[1] for value in totals.values()):9d}")
