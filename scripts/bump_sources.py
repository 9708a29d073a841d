# bump feed points for the top's IR analysis: python3 scripts/bump_sources.py build/trk_top/final.def OUT
import re, sys
def_path, out = sys.argv[1], sys.argv[2]
die_w, die_h = 285.768, 206.01
pitch, pad = 21.6, 10.8
cols, rows = 13, 9
x0 = round((die_w - (cols - 1) * pitch) / 2, 3)
y0 = round((die_h - (rows - 1) * pitch) / 2, 3)
straps = {"VDD": [], "VSS": []}
net = None
for line in open(def_path):
    m = re.match(r"\s*- (VDD|VSS)\b", line)
    if m:
        net = m.group(1)
    elif line.strip().startswith("END SPECIALNETS"):
        break
    if net:
        m = re.search(r"(?:ROUTED|NEW) M9 1600 \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        if m and m.group(1) == m.group(3):
            straps[net].append((int(m.group(1)) / 1000, int(m.group(2)) / 1000, int(m.group(4)) / 1000))
points = {"VDD": [], "VSS": []}
for j in range(rows):
    for i in range(cols):
        rail = "VDD" if (i + j) % 2 == 0 else "VSS"
        cx, cy = x0 + i * pitch, y0 + j * pitch
        for sx, ylo, yhi in sorted(straps[rail]):
            if abs(sx - cx) <= pad / 2:
                for dy in (-4.0, -2.4, -0.8, 0.8, 2.4, 4.0):
                    y = round(cy + dy, 3)
                    assert ylo + 0.8 <= y <= yhi - 0.8
                    points[rail].append((sx, y))
with open(out, "w") as f:
    for rail in ("VDD", "VSS"):
        f.write("sources.%s = [\n" % rail)
        items = ['["M9", %g, %g]' % p for p in points[rail]]
        for k in range(0, len(items), 6):
            f.write("  " + ", ".join(items[k:k + 6]) + ",\n")
        f.write("]\n")
print({r: (len(straps[r]), len(points[r])) for r in straps}, x0, y0)
