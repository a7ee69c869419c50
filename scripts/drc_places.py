# Where the detailed router's markers lie: counts by type and layer, the 10 um squares
# and the 0.2 um columns that hold most of them, and the supply straps nearest those
# columns. The router's report (detailed_route -output_drc) and the routed DEF:
#   python3 scripts/drc_places.py build/lce_xbar/6_route_drc.rpt build/lce_xbar/6_final.def
import collections
import re
import sys

report, def_file = sys.argv[1], sys.argv[2]
MARKER = re.compile(r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - "
                    r"\(\s*([\d.]+),\s*([\d.]+)\s*\) on Layer (\S+)")
markers = [(kind, srcs, (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2, layer)
           for kind, srcs, x0, y0, x1, y1, layer in MARKER.findall(open(report).read())]
print(f"{len(markers)} markers")

kinds = collections.Counter((kind, layer) for kind, _, _, _, layer in markers)
print("by type and layer:")
for (kind, layer), count in kinds.most_common(12):
    print(f"  {count:6d}  {kind} on {layer}")

squares = collections.Counter((int(x // 10) * 10, int(y // 10) * 10) for _, _, x, y, _ in markers)
print("10 um squares with most markers (x, y of the lower left corner, um):")
for (x, y), count in squares.most_common(10):
    print(f"  {count:6d}  {x:4d} {y:4d}")

supply = sum(1 for _, srcs, _, _, _ in markers if "net:VDD" in srcs or "net:VSS" in srcs)
print(f"markers with a supply net: {supply}")

# Vertical supply straps of the DEF, in um.
units = 1000
straps = set()
in_special = False
for line in open(def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = int(line.split()[3])
    if line.startswith("SPECIALNETS"):
        in_special = True
    elif line.startswith("END SPECIALNETS"):
        break
    elif in_special:
        for x0, _, x1 in re.findall(r"\( (\d+) (\d+) \) \( (\d+|\*) \S+ \)", line):
            if x1 in ("*", x0) and "STRIPE" in line:
                straps.add(int(x0) / units)
straps = sorted(straps)

columns = collections.Counter(round(x / 0.2) * 0.2 for _, _, x, _, _ in markers)
print("0.2 um columns with most markers (x in um, nearest strap):")
for x, count in columns.most_common(12):
    near = min(straps, key=lambda s: abs(s - x)) if straps else float("nan")
    print(f"  {count:6d}  x {x:7.1f}  strap at {near:7.3f}")

# Routed wire in 1 um columns over the band that holds the middle 80% of the markers, for
# the three columns with most markers and the median column, in um of wire per layer.
ys = sorted(y for _, _, _, y, _ in markers)
low, high = ys[len(ys) // 10], ys[len(ys) * 9 // 10]
ROUTE = re.compile(r"(?:ROUTED|NEW) (M\d)\s+(?:\d+\s+)?\( (\d+) (\d+)(?: \d+)? \)\s*\( (\S+) (\S+)(?: \d+)? \)")
length = collections.defaultdict(float)
in_nets = False
for line in open(def_file):
    if line.startswith("NETS"):
        in_nets = True
    elif line.startswith("END NETS"):
        break
    elif in_nets:
        for layer, x0, y0, x1, y1 in ROUTE.findall(line):
            x0, y0 = int(x0) / units, int(y0) / units
            x1 = x0 if x1 == "*" else int(x1) / units
            y1 = y0 if y1 == "*" else int(y1) / units
            if x0 == x1:
                a, b = max(min(y0, y1), low), min(max(y0, y1), high)
                if b > a:
                    length[(layer, int(x0))] += b - a
            elif low <= y0 <= high:
                for column in range(int(min(x0, x1)), int(max(x0, x1)) + 1):
                    length[(layer, column)] += max(0.0, min(max(x0, x1), column + 1) - max(min(x0, x1), column))
layers = sorted({layer for layer, _ in length})
widths = sorted({column for _, column in length})
totals = sorted(widths, key=lambda c: sum(length[(layer, c)] for layer in layers))
median = totals[len(totals) // 2]
marked = collections.Counter(int(x) for _, _, x, _, _ in markers)
print(f"routed wire in 1 um columns over y {low:.0f} to {high:.0f} um (um a layer):")
print("  column      " + "".join(f"{layer:>8}" for layer in layers))
for column, label in [(c, "markers") for c, _ in marked.most_common(3)] + [(median, "median")]:
    print(f"  x {column:4d} {label:8}" + "".join(f"{length[(layer, column)]:8.0f}" for layer in layers))
