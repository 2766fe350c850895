import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = []
with open(source) as table:
    for line in table:
        if line.startswith("sources.VDD"):
            line = re.sub(r'\["M9", ([0-9.]+), ([0-9.]+)\]',
                          lambda point: '["M9", %.3f, %.3f]' % (float(point.group(1)) + 25.0, float(point.group(2))),
                          line)
        lines.append(line)
with open(target, "w") as table:
    table.writelines(lines)
