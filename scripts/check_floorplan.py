import os
import re
import sys

import odb

# Floorplan and scan targets of the implementation plan, held against a placed database:
#   openroad -python -exit scripts/check_floorplan.py LEVEL DATABASE
# Every rule that fails prints FAIL and the script exits 1; one that cannot be judged fails too.

# The floorplans' figures (Partition budgets, section 1). The statement of work asks 53% and
# 50%. The bank's floorplan is at 53% since its entry arrays (runs R10; 41% from R2 to R6);
# the crossbar did not route at 50% on M2-M5 (runs R1, R9a to R9c), nor in detail at 36%
# (R9d, R13a), and its floorplan is at 30% (R15a), its target reported as missed.
UTILISATION_PCT = {"lce_bank": 53.0, "lce_xbar": 30.0}
STATEMENT_UTILISATION_PCT = {"lce_bank": 53.0, "lce_xbar": 50.0}
UTILISATION_SLACK_PCT = 20.0                             # taps, repair and scan buffers added after sizing
SLVT_MAX_PCT = 28.0                                      # statement of work, Targets
CHAIN_MAX_FLOPS = 1000                                   # implementation plan, section 3
CHAINS = {"lce_bank": 8, "lce_xbar": 8, "lce_top": 8}
TOP_LAYER = {"lce_bank": "M5", "lce_xbar": "M5", "lce_top": "M7"}
HALO_UM = 1.0                                            # no standard cell closer to an SRAM

level, path = sys.argv[1], sys.argv[2]
failures = []


def check(ok, text):
    print(("pass " if ok else "FAIL ") + text)
    if not ok:
        failures.append(text)


db = odb.dbDatabase.create()
if not os.path.exists(path) or odb.read_db(db, path) is None:
    print(f"FAIL cannot read {path}")
    sys.exit(1)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
core_area = core.dx() * core.dy() / dbu**2

# UTILISATION
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
logic = [inst for inst in cells if inst.getMaster().getType() not in ("CORE_WELLTAP", "CORE_SPACER")
         and not inst.getMaster().getName().startswith(("FILLER", "DECAP"))]
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
area = lambda insts: sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in insts) / dbu**2
utilisation = 100.0 * (area(logic) + area(macros)) / core_area
print(f"core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um, die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, "
      f"{len(logic)} cells, utilisation {utilisation:.1f}%")
if level in UTILISATION_PCT:
    target = UTILISATION_PCT[level]
    check(target <= utilisation <= target + UTILISATION_SLACK_PCT,
          f"utilisation {utilisation:.1f}% within {target}% and {target + UTILISATION_SLACK_PCT}%")
    if target < STATEMENT_UTILISATION_PCT[level]:
        print(f"note: the statement of work's {STATEMENT_UTILISATION_PCT[level]}% is not met by this floorplan")

# VT MIX
flavours = {"L": 0, "R": 0, "SL": 0}
for inst in logic:
    found = re.search(r"_ASAP7_75t_(SL|L|R)$", inst.getMaster().getName())
    if found:
        flavours[found.group(1)] += 1
slvt = 100.0 * flavours["SL"] / max(1, len(logic))
check(len(logic) > 0 and slvt <= SLVT_MAX_PCT, f"SLVT {slvt:.1f}% of cells at most {SLVT_MAX_PCT}%")

# PLACEMENT
check(all(inst.isPlaced() for inst in block.getInsts()), "every instance placed")

# MACROS
for inst in macros:
    box = inst.getBBox()
    inside = core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()
    check(inside, f"{inst.getName()} inside the core")
sram_names = [i for i in macros if i.getMaster().getName().startswith("fakeram7")]
if level == "lce_bank":
    check(len(sram_names) in (6, 8), f"{len(sram_names)} shadow SRAMs (2 x copies)")
    middle = (core.xMin() + core.xMax()) / 2
    for inst in sram_names:
        west = inst.getBBox().xMax() <= middle
        # Pins are on the left edge in R0, so the west column is mirrored to face the logic column
        want = ("MY", "MXR180") if west else ("R0", "MX")
        check(inst.getOrient() in want, f"{inst.getName()} orientation {inst.getOrient()} faces the logic column")
halo = int(HALO_UM * dbu)
for inst in sram_names:
    box = inst.getBBox()
    near = [c.getName() for c in logic if c.getBBox().xMax() > box.xMin() - halo and c.getBBox().xMin() < box.xMax() + halo
            and c.getBBox().yMax() > box.yMin() - halo and c.getBBox().yMin() < box.yMax() + halo]
    check(not near, f"no cell within {HALO_UM} um of {inst.getName()} ({len(near)} found)")

# PINS
def side(bterm):
    # An edge name, with the half of the west or east edge: "E-N" is the east edge's north half
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None, None
    box = boxes[0]
    x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    layer = box.getTechLayer().getName()
    half = "N" if 2 * y > die.yMin() + die.yMax() else "S"
    edges = [("W-" + half, x - die.xMin()), ("E-" + half, die.xMax() - x), ("S", y - die.yMin()), ("N", die.yMax() - y)]
    name, distance = min(edges, key=lambda edge: edge[1])
    return (name if distance <= 2 * dbu else "inside"), layer


def bit(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else 0


WEST = ("W-N", "W-S")
EAST = ("E-N", "E-S")
rules = {
    "lce_bank": [(r"^slot_", lambda n, b: "N" if half_of(n, b) == 0 else "S"),
                 (r"^(sum_|rb_|eop_)", lambda n, b: ("N", "S"))],
    "lce_xbar": [(r"^north_", lambda n, b: ("N", "W-N", "E-N")), (r"^south_", lambda n, b: ("S", "W-S", "E-S")),
                 (r"^slot_", lambda n, b: WEST if slot_of(n, b) < 4 else EAST)],
    "lce_top": [(r"^north\d_", lambda n, b: "N"), (r"^south\d_", lambda n, b: "S"),
                (r"^(seq_|ring_in|scan_|clk|ring_clk|rst_n|test_mode)", lambda n, b: WEST), (r"^ring_out", lambda n, b: EAST)],
}
widths = {"slot_vld": 1, "slot_data": 256, "slot_grp": 8, "slot_line": 6, "slot_lose_vld": 1, "slot_lose_grp": 8}
slot_of = lambda name, b: b // widths[name.split("[")[0]]
half_of = lambda name, b: slot_of(name, b) % 2

wrong = []
high = []
unplaced = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    found, layer = side(bterm)
    if found is None:
        unplaced.append(name)
        continue
    levels = [layer_name for layer_name in ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9")]
    if levels.index(layer) > levels.index(TOP_LAYER[level]):
        high.append(name)
    for pattern, want in rules.get(level, []):
        if re.search(pattern, name):
            allowed = want(name, bit(name))
            if found not in (allowed if isinstance(allowed, tuple) else (allowed,)):
                wrong.append(f"{name} on {found}")
            break
check(not unplaced, f"every pin placed ({len(unplaced)} not)")
check(not wrong, f"pins on their edges ({len(wrong)} wrong: {', '.join(wrong[:4])})")
check(not high, f"no pin above {TOP_LAYER[level]} ({len(high)} found)")

# BIT SLICES
# The crossbar's data pins by bit slice (Partition budgets, section 1.3): on every edge bit b
# of the edge's four words side by side; on the north and south edges the bits ascending west
# to east, so that each bit has one column; the west and east edges in the same order, so that
# each bit has one row on both.
if level == "lce_xbar":
    orders = {}
    for edge, pattern in (("N", r"^north_data\["), ("S", r"^south_data\["), ("W", r"^slot_data\["),
                          ("E", r"^slot_data\[")):
        placed = []
        for bterm in block.getBTerms():
            if re.search(pattern, bterm.getName()) and (side(bterm)[0] or "").startswith(edge):
                box = [b for pin in bterm.getBPins() for b in pin.getBoxes()][0]
                along = box.xMin() + box.xMax() if edge in ("N", "S") else box.yMin() + box.yMax()
                placed.append((along, bit(bterm.getName()) % 256))
        order = [b for _, b in sorted(placed)]
        orders[edge] = order[::4]
        groups = len(order) == 1024 and all(len(set(order[i:i + 4])) == 1 for i in range(0, 1024, 4))
        check(groups and len(set(order[::4])) == 256, f"{edge} edge: {len(order)} data pins, "
              f"each bit's four side by side")
        if edge in ("N", "S"):
            check(order == sorted(order), f"{edge} edge: data bits ascending west to east "
                  f"({sum(1 for a, b in zip(order, order[1:]) if b < a)} steps back)")
    check(orders["N"] == orders["S"], "north and south edges: data bits in the same order")
    bands = 1 + sum(1 for a, b in zip(orders["W"], orders["W"][1:]) if b < a)
    check(orders["W"] == orders["E"], f"west and east edges: data bits in the same order, "
          f"{bands} ascending bands from south to north")

# CHANNELS AND PIN ORDER
CHANNEL_MAX_UM = 12.0                                    # statement of work, Targets
if level == "lce_top":
    row = sorted((i for i in macros if i.getMaster().getName() in ("lce_bank", "lce_xbar")),
                 key=lambda i: i.getBBox().xMin())
    names = [i.getName() for i in row]
    check(names == ["u_bank0", "u_bank1", "u_xbar", "u_bank2", "u_bank3"], f"partitions west to east: {names}")
    for west, east in zip(row, row[1:]):
        gap = (east.getBBox().xMin() - west.getBBox().xMax()) / dbu
        check(0 < gap <= CHANNEL_MAX_UM, f"channel {west.getName()} to {east.getName()} {gap:.2f} um")
    width = core.xMax() - core.xMin()
    for row_name, edge in (("north", "N"), ("south", "S")):
        for k in range(4):
            xs = []
            for bterm in block.getBTerms():
                if bterm.getName().startswith(f"{row_name}{k}_"):
                    box = [b for pin in bterm.getBPins() for b in pin.getBoxes()][0]
                    xs.append(((box.xMin() + box.xMax()) // 2, bterm.getName()))
            inside = all(core.xMin() + k * width // 4 - dbu <= x <= core.xMin() + (k + 1) * width // 4 + dbu for x, _ in xs)
            check(xs and inside, f"{row_name}{k} pins within quarter {k} of the core width")
            data = sorted((x, bit(n)) for x, n in xs if "_data[" in n)
            check([b for _, b in data] == sorted(b for _, b in data), f"{row_name}{k}_data bits ascending west to east")

# SCAN CHAINS
scan = [inst for inst in logic if inst.getMaster().getName().startswith("SDFH")]
plain = [inst for inst in logic if inst.getMaster().getName().startswith("DFF")]
check(len(scan) > 0 and not plain, f"{len(scan)} scan flops, {len(plain)} plain flops")
starts = [block.findBTerm(f"scan_in[{i}]") for i in range(CHAINS[level])]
check(all(starts), f"{CHAINS[level]} scan inputs")


def next_scan_inputs(net, depth=40):
    # Repair may buffer the link from one flop's QN to the next SI; the nearest SI is the link
    level_nets = [net]
    for _ in range(depth + 1):
        found = [iterm for n in level_nets for iterm in n.getITerms() if iterm.getMTerm().getName() == "SI"]
        found = [iterm for iterm in found if iterm.getInst().getName() not in seen]
        if found:
            return found
        following = []
        for n in level_nets:
            for iterm in n.getITerms():
                if iterm.isInputSignal() and re.match(r"(BUF|INV|HB)", iterm.getInst().getMaster().getName()):
                    following += [out.getNet() for out in iterm.getInst().getITerms()
                                  if out.isOutputSignal() and out.getNet() is not None]
        level_nets = following
    return []


lengths = []
seen = set()
for start in filter(None, starts):
    net = start.getNet()
    length = 0
    while net is not None:
        following = next_scan_inputs(net)
        if len(following) != 1:
            break
        flop = following[0].getInst()
        if flop.getName() in seen:
            break
        seen.add(flop.getName())
        length += 1
        out = flop.findITerm("QN").getNet()
        net = out
    lengths.append(length)
print(f"chains {lengths}")
loose = sorted(inst.getName() for inst in scan if inst.getName() not in seen)
check(not loose, f"every scan flop on a chain ({len(seen)} of {len(scan)}; {', '.join(loose[:4])})")
check(lengths and max(lengths) <= CHAIN_MAX_FLOPS, f"longest chain {max(lengths, default=0)} at most {CHAIN_MAX_FLOPS}")

print("FLOORPLAN CHECK " + ("FAIL" if failures else "PASS") + f" {level}")
sys.exit(1 if failures else 0)
