# bump feed points for the top's IR analysis: python3 scripts/bump_sources.py build/trk_top/final.def OUT
# each pad feeds the M9 straps of its rail under it. a point stands for a 1.6 um square on the
# strap, so the points of one strap sit where such a square fits under the pad.
import re
import sys

def_path, out = sys.argv[1], sys.argv[2]
with open(def_path) as f:
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", f.read(), re.M)
die_w, die_h = int(die.group(1)) / 1000, int(die.group(2)) / 1000
pitch, pad, square = 21.6, 10.8, 1.6
cols, rows = 13, 9
x0 = round((die_w - (cols - 1) * pitch) / 2, 3)
y0 = round((die_h - (rows - 1) * pitch) / 2, 3)

straps = {"VDD": [], "VSS": []}
net = None
in_special = False
for line in open(def_path):
    if line.startswith("SPECIALNETS"):
        in_special = True
    elif line.startswith("END SPECIALNETS"):
        break
    if not in_special:
        continue
    m = re.match(r"\s*- (VDD|VSS)\b", line)
    if m:
        net = m.group(1)
    m = re.search(r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+) \)", line)
    if net and m and m.group(4) in (m.group(2), "*"):
        width = int(m.group(1)) / 1000
        straps[net].append((int(m.group(2)) / 1000, width, int(m.group(3)) / 1000, int(m.group(5)) / 1000))

points = {"VDD": [], "VSS": []}
for j in range(rows):
    for i in range(cols):
        rail = "VDD" if (i + j) % 2 == 0 else "VSS"
        cx, cy = x0 + i * pitch, y0 + j * pitch
        for sx, width, ylo, yhi in sorted(straps[rail]):
            low = max(sx - width / 2, cx - pad / 2)
            high = min(sx + width / 2, cx + pad / 2)
            if high - low < square:
                continue
            x = round(min(max((low + high) / 2, sx - width / 2 + square / 2), sx + width / 2 - square / 2), 3)
            for dy in (-4.0, -2.4, -0.8, 0.8, 2.4, 4.0):
                y = round(cy + dy, 3)
                assert ylo + square / 2 <= y <= yhi - square / 2
                points[rail].append((x, y))

with open(out, "w") as f:
    for rail in ("VDD", "VSS"):
        f.write("sources.%s = [\n" % rail)
        items = ['["M9", %g, %g]' % p for p in points[rail]]
        for k in range(0, len(items), 6):
            f.write("  " + ", ".join(items[k:k + 6]) + ",\n")
        f.write("]\n")
print({r: (len(straps[r]), len(points[r])) for r in straps}, x0, y0)
