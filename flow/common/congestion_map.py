"""Draws a global router's congestion report over the slices' outlines as a PPM image."""
import re
import sys

report_path, geometry_path, output_path = sys.argv[1], sys.argv[2], sys.argv[3]
scale = 2

outlines = []
die = None
with open(geometry_path) as geometry:
    for line in geometry:
        fields = line.split()
        if fields and fields[0] == "SLICE":
            outlines.append([float(value) for value in fields[1:5]])
        elif fields and fields[0] == "DIE":
            die = (float(fields[1]), float(fields[2]))
if die is None:
    sys.exit("congestion map: no DIE line in " + geometry_path)

width = int(die[0] * scale) + 1
height = int(die[1] * scale) + 1
overflow = [[0] * width for _ in range(height)]

boxes = 0
with open(report_path) as report:
    amount = 0
    for line in report:
        match = re.search(r"overflow:(\d+)", line)
        if match:
            amount = int(match.group(1))
            continue
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if match:
            x1, y1, x2, y2 = (float(value) for value in match.groups())
            for y in range(int(y1 * scale), min(height, int(y2 * scale) + 1)):
                for x in range(int(x1 * scale), min(width, int(x2 * scale) + 1)):
                    overflow[y][x] += amount
            boxes += 1
if not boxes:
    sys.exit("congestion map: no congested gcell in " + report_path)

pixels = [[(24, 24, 24)] * width for _ in range(height)]
for x1, y1, x2, y2 in outlines:
    for y in range(int(y1 * scale), int(y2 * scale) + 1):
        for x in range(int(x1 * scale), int(x2 * scale) + 1):
            edge = y in (int(y1 * scale), int(y2 * scale)) or x in (int(x1 * scale), int(x2 * scale))
            pixels[y][x] = (200, 200, 200) if edge else (70, 70, 90)
for y in range(height):
    for x in range(width):
        if overflow[y][x]:
            level = min(255, 120 + 40 * overflow[y][x])
            pixels[y][x] = (level, 40, 20)

with open(output_path, "w") as image:
    image.write(f"P3\n{width} {height}\n255\n")
    for y in reversed(range(height)):
        image.write(" ".join(f"{r} {g} {b}" for r, g, b in pixels[y]) + "\n")
print(f"congestion map: {boxes} congested gcells drawn")
