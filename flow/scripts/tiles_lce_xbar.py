# The crossbar's placement and routing by 5 x 5 um tile: cell area, signal pins and their M1
# shapes, kinds of cell, abutted runs, supply vias, routed wire by layer and, where a report
# is given, the detailed route's markers. Compares a window (the hotspot) with the block and
# with the densest tiles outside it.
#   openroad -python -exit flow/scripts/tiles_lce_xbar.py DB REPORT [DRC_RPT] [REFERENCE_DB]
# REFERENCE_DB (the tree stage's database) tells which cells a later repair added or resized.
# TILES_WINDOW="x0 y0 x1 y1" in um sets the window (default: X18's markers, 6_route_drc.rpt).
import collections
import os
import re
import sys

import odb

TILE_UM = 5.0
# X18's detailed route left 70 of its 75 markers in x 42.7 to 47.2 um, y 34.4 to 46.4 and
# 66.2 to 66.7 um (6_route_drc.rpt); the tiles of 5 um from the die's origin that hold them.
WINDOW_UM = tuple(float(v) for v in os.environ.get("TILES_WINDOW", "40 30 50 50").split())
# ASAP7 routing pitches (the kit's make_tracks.tcl): M2 0.036, M3 0.036, M4 0.048 um.
PITCH_UM = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048}

args = sys.argv[1:]
database_path, report_path = args[0], args[1]
drc_path = args[2] if len(args) > 2 and args[2] != "-" else None
reference_path = args[3] if len(args) > 3 else None


def load(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        sys.exit(f"tiles: FAIL cannot read {path}")
    return database.getChip().getBlock()


block = load(database_path)
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
tile = int(TILE_UM * dbu)
cols = (core.xMax() + tile - 1) // tile
rows = (core.yMax() + tile - 1) // tile


def tile_area_um2(r, c):
    # Tiles on the die's grid, clipped to the core.
    x0, x1 = max(c * tile, core.xMin()), min((c + 1) * tile, core.xMax())
    y0, y1 = max(r * tile, core.yMin()), min((r + 1) * tile, core.yMax())
    return max(0, x1 - x0) * max(0, y1 - y0) / dbu / dbu


def in_window(r, c):
    x0, y0, x1, y1 = WINDOW_UM
    return x0 * dbu <= c * tile and (c + 1) * tile <= x1 * dbu and y0 * dbu <= r * tile and (r + 1) * tile <= y1 * dbu


reference = {}
if reference_path:
    for inst in load(reference_path).getInsts():
        reference[inst.getName()] = inst.getMaster().getName()

KINDS = ("flop", "clock", "hold", "big", "aoi_oai", "buffer", "added", "resized", "tap")
# The masters that flow/scripts/access_pad.tcl pads: five or more inputs, each a short M1 stub.
PADDED = re.compile(r"(AO221x1|AO221x2|AO222x2|AO32x1)_ASAP7")
SITE = 54


def kinds_of(inst):
    name, master = inst.getName(), inst.getMaster().getName()
    kinds = []
    if master.startswith("TAPCELL"):
        return ["tap"]
    if master.startswith(("SDF", "DFF", "ICG")):
        kinds.append("flop")
    # By master: the clock gate split's enable buffers carry their gate's name (gate_split.tcl).
    if name.startswith(("clkbuf", "clkload")) or master.startswith("ICG"):
        kinds.append("clock")
    if name.startswith("hold"):
        kinds.append("hold")
    inputs = sum(1 for m in inst.getMaster().getMTerms() if m.getSigType() == "SIGNAL" and m.getIoType() == "INPUT")
    if inputs >= 4 and not master.startswith(("SDF", "DFF", "ICG")):
        kinds.append("big")
    if re.match(r"(AOI|OAI)", master):
        kinds.append("aoi_oai")
    if master.startswith(("BUF", "HB")) and not name.startswith(("clkbuf", "hold")):
        kinds.append("buffer")
    if reference:
        if name not in reference:
            kinds.append("added")
        elif reference[name] != master:
            kinds.append("resized")
    return kinds


# The logic that a cell belongs to, from its own name or the registers that its output reaches.
def group_of_name(name):
    m = re.match(r"g_(slot|port)\\\[(\d)\\\]\.u_\w+\.(\w+?)(_o|_q)?\\\[", name) or \
        re.match(r"g_(slot|port)\\\[(\d)\\\]\.u_\w+\.(\w+?)(_o|_q)?\$", name)
    if m:
        return f"{m.group(1)}{m.group(2)}.{m.group(3)}"
    m = re.match(r"g_(slot|port)\\\[(\d)\\\]\.u_\w+\.(u_\w+_gate)", name)
    if m:
        return f"{m.group(1)}{m.group(2)}.{m.group(3)}"
    m = re.match(r"(u_eop_queue|u_coll)\.", name)
    if m:
        return m.group(1)
    if name.startswith("rst_n_q"):
        return "rst_n_q"
    return None


group_cache = {}


def group_of(inst, depth=4):
    key = inst.getName()
    if key in group_cache:
        return group_cache[key]
    group = group_of_name(key)
    if group is None and depth > 0:
        votes = collections.Counter()
        for iterm in inst.getITerms():
            if not iterm.isOutputSignal():
                continue
            net = iterm.getNet()
            if net is None:
                continue
            for load in net.getITerms():
                if load.getInst() is inst or load.isOutputSignal():
                    continue
                g = group_of(load.getInst(), depth - 1)
                if g:
                    votes[g] += 1
            for bterm in net.getBTerms():
                votes["port " + re.sub(r"\[.*", "", bterm.getName())] += 1
        if votes:
            group = votes.most_common(1)[0][0]
    if group is None and depth == 4:
        group = "other"
    if depth == 4 or group is not None:
        group_cache[key] = group
    return group


def tile_of(x, y):
    return min(rows - 1, max(0, y // tile)), min(cols - 1, max(0, x // tile))


def new_grid(value=0):
    return [[value for _ in range(cols)] for _ in range(rows)]


area = new_grid(0.0)
pins = new_grid()
m1_shapes = new_grid()
m1_area = new_grid(0.0)
kinds = {k: new_grid() for k in KINDS}
cells = new_grid()
groups = collections.defaultdict(collections.Counter)
masters = collections.defaultdict(collections.Counter)

by_row = collections.defaultdict(list)
for inst in block.getInsts():
    box = inst.getBBox()
    if inst.getMaster().isBlock():
        continue
    # Cell area split over the tiles it covers.
    for r in range(box.yMin() // tile, (box.yMax() - 1) // tile + 1):
        for c in range(box.xMin() // tile, (box.xMax() - 1) // tile + 1):
            dx = min(box.xMax(), (c + 1) * tile) - max(box.xMin(), c * tile)
            dy = min(box.yMax(), (r + 1) * tile) - max(box.yMin(), r * tile)
            if 0 <= r < rows and 0 <= c < cols and dx > 0 and dy > 0:
                area[r][c] += dx * dy / dbu / dbu
    r, c = tile_of((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    ks = kinds_of(inst)
    by_row[box.yMin()].append((box.xMin(), box.xMax(), inst))
    if "tap" in ks:
        continue
    cells[r][c] += 1
    for k in ks:
        kinds[k][r][c] += 1
    masters[(r, c)][re.sub(r"_ASAP7_75t_\w+$", "", inst.getMaster().getName())] += 1
    for iterm in inst.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins[r][c] += 1
        for layer, rect in iterm.getGeometries():
            if layer.getName() != "M1":
                continue
            pr, pc = tile_of((rect.xMin() + rect.xMax()) // 2, (rect.yMin() + rect.yMax()) // 2)
            m1_shapes[pr][pc] += 1
            m1_area[pr][pc] += rect.dx() * rect.dy() / dbu / dbu

# Abutted runs: cells of a row whose edges touch, taps included (they are cells too).
run_len = new_grid(0.0)       # longest run that crosses the tile, um
run_cells = new_grid()        # cells in runs of 8 or more
for y, items in by_row.items():
    items.sort(key=lambda item: item[0])
    run = []
    for item in items + [(None, None, None)]:
        if run and (item[0] is None or item[0] != run[-1][1]):
            x0, x1 = run[0][0], run[-1][1]
            for rr in range(y // tile, y // tile + 1):
                for cc in range(x0 // tile, (x1 - 1) // tile + 1):
                    if 0 <= rr < rows and 0 <= cc < cols:
                        run_len[rr][cc] = max(run_len[rr][cc], (x1 - x0) / dbu)
            if len(run) >= 8:
                for x0_, x1_, inst in run:
                    rr, cc = tile_of((x0_ + x1_) // 2, y)
                    run_cells[rr][cc] += 1
            run = []
        if item[0] is not None:
            run.append(item)

# Padded masters: the share with a neighbour nearer than two sites (0.108 um) in the row, and
# the share with another padded cell above or below, overlapping in x.
pad_cells = new_grid()
pad_crowded = new_grid()
pad_stacked = new_grid()
padded_boxes = collections.defaultdict(list)
for y, items in by_row.items():
    for k, (x0, x1, inst) in enumerate(items):
        if PADDED.match(inst.getMaster().getName()):
            padded_boxes[y].append((x0, x1))
            r, c = tile_of((x0 + x1) // 2, y)
            pad_cells[r][c] += 1
            left = items[k - 1][1] if k > 0 else -10 ** 9
            right = items[k + 1][0] if k + 1 < len(items) else 10 ** 9
            if x0 - left < 2 * SITE or right - x1 < 2 * SITE:
                pad_crowded[r][c] += 1
row_height = 270
for y, boxes in padded_boxes.items():
    for x0, x1 in boxes:
        if any(a < x1 and x0 < b for yy in (y - row_height, y + row_height) for a, b in padded_boxes.get(yy, [])):
            r, c = tile_of((x0 + x1) // 2, y)
            pad_stacked[r][c] += 1

# Routed wire per layer (centre lines of the detailed route's segments) and vias.
wire_um = {layer: new_grid(0.0) for layer in PITCH_UM}
vias = new_grid()
routed = False
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    routed = True
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        while True:
            path_shape = odb.dbWirePathShape()
            if not paths.getNextShape(path_shape):
                break
            shape = path_shape.shape
            box = shape.getBox()
            if shape.isVia():
                r, c = tile_of((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
                vias[r][c] += 1
                continue
            layer = shape.getTechLayer()
            if layer is None or layer.getName() not in wire_um:
                continue
            layer = layer.getName()
            horizontal = box.dx() >= box.dy()
            lo, hi = (box.xMin(), box.xMax()) if horizontal else (box.yMin(), box.yMax())
            mid = (box.yMin() + box.yMax()) // 2 if horizontal else (box.xMin() + box.xMax()) // 2
            for k in range(lo // tile, (hi - 1) // tile + 1):
                seg = min(hi, (k + 1) * tile) - max(lo, k * tile)
                r, c = (mid // tile, k) if horizontal else (k, mid // tile)
                if 0 <= r < rows and 0 <= c < cols and seg > 0:
                    wire_um[layer][r][c] += seg / dbu

# Without routed wires, the global route's guides stand for them: each guide's length along
# its layer's direction (M2, M4 across; M3, M5 upright), a wire on its middle line.
guided = False
if not routed:
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for guide in net.getGuides():
            layer = guide.getLayer().getName()
            if layer not in wire_um:
                continue
            guided = True
            box = guide.getBox()
            horizontal = layer in ("M2", "M4")
            lo, hi = (box.xMin(), box.xMax()) if horizontal else (box.yMin(), box.yMax())
            mid = (box.yMin() + box.yMax()) // 2 if horizontal else (box.xMin() + box.xMax()) // 2
            for k in range(lo // tile, (hi - 1) // tile + 1):
                seg = min(hi, (k + 1) * tile) - max(lo, k * tile)
                r, c = (mid // tile, k) if horizontal else (k, mid // tile)
                if 0 <= r < rows and 0 <= c < cols and seg > 0:
                    wire_um[layer][r][c] += seg / dbu

# Supply: straps' vias by cut layer and M5 strap columns per tile.
supply_vias = collections.defaultdict(new_grid)
straps = collections.defaultdict(list)
for name in ("VDD", "VSS"):
    net = block.findNet(name)
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                x, y = sbox.getViaXY()
                via = sbox.getBlockVia() or sbox.getTechVia()
                r, c = tile_of(x, y)
                supply_vias[via.getName()][r][c] += 1
            elif sbox.getTechLayer().getName() == "M5":
                straps[name].append(((sbox.xMin() + sbox.xMax()) / 2 / dbu, (sbox.xMax() - sbox.xMin()) / dbu))

markers = new_grid()
if drc_path:
    text = open(drc_path).read()
    for x0, y0, x1, y1 in re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
        r, c = tile_of(int((float(x0) + float(x1)) / 2 * dbu), int((float(y0) + float(y1)) / 2 * dbu))
        markers[r][c] += 1


def figures(r, c):
    a = tile_area_um2(r, c)
    if a < TILE_UM * TILE_UM * 0.5:
        return None
    f = {
        "util": area[r][c] / a,
        "pins/um2": pins[r][c] / a,
        "M1 pin shapes/um2": m1_shapes[r][c] / a,
        "M1 pin area %": 100 * m1_area[r][c] / a,
        "cells": cells[r][c],
    }
    for k in KINDS[:-1]:
        f[k] = kinds[k][r][c]
    f["padded cells"] = pad_cells[r][c]
    f["padded crowded"] = pad_crowded[r][c]
    f["padded stacked"] = pad_stacked[r][c]
    f["run8 cells %"] = 100 * run_cells[r][c] / max(1, cells[r][c])
    f["longest run um"] = run_len[r][c]
    if routed or guided:
        side = TILE_UM
        for layer in ("M2", "M3", "M4"):
            f[f"{layer} use %"] = 100 * wire_um[layer][r][c] / (side / PITCH_UM[layer] * side)
        if routed:
            f["vias/um2"] = vias[r][c] / a
    f["supply vias"] = sum(g[r][c] for g in supply_vias.values())
    f["markers"] = markers[r][c]
    return f


tiles = {(r, c): figures(r, c) for r in range(rows) for c in range(cols)}
tiles = {k: v for k, v in tiles.items() if v}
keys = list(next(iter(tiles.values())).keys())


def mean(items):
    items = list(items)
    return {k: sum(f[k] for f in items) / len(items) for k in keys}


window = [k for k in tiles if in_window(*k)]
outside = [k for k in tiles if not in_window(*k)]
clean = [k for k in outside if tiles[k]["markers"] == 0]
densest = sorted(clean, key=lambda k: -tiles[k]["pins/um2"])[:len(window) or 4]

out = open(report_path, "w")


def line(text=""):
    out.write(text + "\n")


def fmt(v):
    return f"{v:8.2f}" if isinstance(v, float) else f"{v:8d}"


line(f"# {database_path}: {len(tiles)} tiles of {TILE_UM} um; window x {WINDOW_UM[0]}-{WINDOW_UM[2]}, "
     f"y {WINDOW_UM[1]}-{WINDOW_UM[3]} um ({len(window)} tiles)")
line(f"{'figure':20s} {'window':>8s} {'block':>8s} {'densest':>8s} {'p90':>8s}  (densest: the {len(densest)} clean tiles outside with most pins/um2)")
w, bl, de = mean(tiles[k] for k in window), mean(tiles.values()), mean(tiles[k] for k in densest)
for k in keys:
    values = sorted(tiles[t][k] for t in tiles)
    p90 = values[int(0.9 * (len(values) - 1))]
    line(f"{k:20s} {fmt(w[k])} {fmt(bl[k])} {fmt(de[k])} {fmt(float(p90))}")
line("# densest clean tiles: " + ", ".join(f"({c * TILE_UM:.0f},{r * TILE_UM:.0f})" for r, c in densest))
total_pad = sum(sum(row) for row in pad_cells)
line(f"# padded masters: {total_pad} in the block, {sum(pad_cells[r][c] for r, c in window)} in the window; "
     f"with a neighbour nearer than 2 sites {sum(sum(row) for row in pad_crowded)} "
     f"({sum(pad_crowded[r][c] for r, c in window)} in the window), with one above or below "
     f"{sum(sum(row) for row in pad_stacked)} ({sum(pad_stacked[r][c] for r, c in window)})")
line("# window tiles, south to north, west to east")
line(f"{'tile x,y um':12s} " + " ".join(f"{k[:8]:>8s}" for k in keys))
for r, c in sorted(window):
    line(f"{c * TILE_UM:5.0f},{r * TILE_UM:<6.0f} " + " ".join(fmt(tiles[(r, c)][k]) for k in keys))
line("# cells in the window by master (drive and flavour dropped)")
total = collections.Counter()
for k in window:
    total.update(masters[k])
line(", ".join(f"{m} {n}" for m, n in total.most_common(25)))
line("# cells in the window by the logic their output reaches")
gw = collections.Counter()
for inst in block.getInsts():
    box = inst.getBBox()
    r, c = tile_of((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    if (r, c) in window and not inst.getMaster().getName().startswith("TAPCELL"):
        gw[group_of(inst)] += 1
line(", ".join(f"{g} {n}" for g, n in gw.most_common(40)))
line("# supply vias in the window by via")
for name, grid in sorted(supply_vias.items()):
    line(f"{name}: window {sum(grid[r][c] for r, c in window)}, block mean per tile "
         f"{sum(sum(row) for row in grid) / len(tiles):.1f}")
line("# M5 strap columns near the window (centre um, width um)")
for name, cols_ in straps.items():
    xs = sorted(set((round(x, 3), round(wd, 3)) for x, wd in cols_))
    line(f"{name}: " + ", ".join(f"{x}/{wd}" for x, wd in xs if WINDOW_UM[0] - 6 <= x <= WINDOW_UM[2] + 6))
out.close()
print(open(report_path).read(), end="")
