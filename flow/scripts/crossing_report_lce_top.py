# CROSSING REPORT
# A report, not a stage: the crossbar's slot words into the banks on a routed
# top (or on the global route of a session that has one), one line per
# segment, driver to load: routed length per layer, the guide's length, the
# Manhattan distance between its pins, the repeater and its delay at SS.
#   openroad -python -exit -no_init flow/scripts/crossing_report_lce_top.py ODB SPEF OUT
# On a global route (no wires) the guides give the layers and length, and SPEF is
# the global route's estimate (estimate_parasitics -global_routing -spef_file).
import os
import sys

import odb
import openroad
from openroad import Design, Tech

database_path, spef_path, out_path = sys.argv[1:4]
tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl("source flow/scripts/session_lce_top.tcl")
tcl(f"read_db {database_path}")
tcl("set ::clock_tree_built 1")
# As the route stage reports: the SPEF read before and after the constraints.
tcl(f"read_spef -corner SS {spef_path}")
tcl("read_constraints")
tcl("set_wire_rc -clock -layer M5")
tcl(f"read_spef -corner SS {spef_path}")
block = openroad.get_db_block()
um = block.getDbUnitsPerMicron()

# Each bank owns 512 of the crossbar's slot bits, in order (u_xbar/slot_data[512 b + j]
# drives u_bank<b>/slot_data[j]; the T26 report's paths).
xbar = block.findInst("u_xbar")
banks = {f"u_bank{b}": block.findInst(f"u_bank{b}") for b in range(4)}
boxes = {name: inst.getBBox() for name, inst in banks.items()}
boxes["u_xbar"] = xbar.getBBox()


def centre(iterm):
    box = iterm.getBBox()
    return (box.xMin() + box.xMax()) / 2 / um, (box.yMin() + box.yMax()) / 2 / um


def wire_layers(net):
    """Routed length per layer in um, from the wire's paths (vias and patches left out)."""
    lengths = {}
    wire = net.getWire()
    if wire is None:
        # Global route only: the guides' lengths stand in.
        for guide in net.getGuides():
            box = guide.getBox()
            layer = guide.getLayer().getName()
            lengths[layer] = lengths.get(layer, 0.0) + (max(box.dx(), box.dy()) - min(box.dx(), box.dy())) / um
        return lengths
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    starts = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
              odb.dbWireDecoder.VWIRE)
    vias = (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA)
    layer, last = None, None
    op = decoder.next()
    while op != odb.dbWireDecoder.END_DECODE:
        if op in starts:
            layer, last = decoder.getLayer().getName(), None
        elif op in vias:
            layer = decoder.getLayer().getName()
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if op == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            if last is not None:
                step = (abs(point[0] - last[0]) + abs(point[1] - last[1])) / um
                lengths[layer] = lengths.get(layer, 0.0) + step
            last = point
        op = decoder.next()
    return lengths


def guide_length(net):
    """The global route's length: each guide box's long side less its width."""
    total = 0.0
    for guide in net.getGuides():
        box = guide.getBox()
        total += (max(box.dx(), box.dy()) - min(box.dx(), box.dy())) / um
    return total


def arrival(pin):
    """Worst arrival and slew at SS over both edges, ps."""
    rise = float(tcl(f"get_property [get_pins {{{pin}}}] arrival_max_rise") or "nan")
    fall = float(tcl(f"get_property [get_pins {{{pin}}}] arrival_max_fall") or "nan")
    slew = float(tcl(f"get_property [get_pins {{{pin}}}] slew_max") or "nan")
    return rise, fall, slew


def name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def region(x, y):
    """Where a repeater stands: over a partition (should not), in a band or a channel."""
    for part, box in boxes.items():
        if box.xMin() / um <= x <= box.xMax() / um:
            if box.yMin() / um <= y <= box.yMax() / um:
                return part
            return "north" if y > box.yMax() / um else "south"
    return "channel"


chains = {}
out = open(out_path, "w")
out.write("# bit bank seg driver load cell dist_um route_um guide_um detour layers "
          "wire_ps stage_ps ps_per_100um slew_ps dx dy x y where\n")
for bit in range(2048):
    bank = f"u_bank{bit // 512}"
    chain = []
    driver = xbar.findITerm(f"slot_data[{bit}]")
    seg = 0
    while driver is not None and driver.getNet() is not None:
        net = driver.getNet()
        loads = [t for t in net.getITerms() if t.isInputSignal()]
        if len(loads) != 1:
            out.write(f"{bit} {bank} {seg} {name(driver)} fanout={len(loads)}\n")
            break
        load = loads[0]
        (dx, dy), (lx, ly) = centre(driver), centre(load)
        dist = abs(dx - lx) + abs(dy - ly)
        layers = wire_layers(net)
        routed = sum(layers.values())
        guide = guide_length(net)
        d_rise, d_fall, _ = arrival(name(driver))
        l_rise, l_fall, _ = arrival(name(load))
        wire_ps = max(l_rise - d_rise, l_fall - d_fall)
        inst = load.getInst()
        master = inst.getMaster()
        if master.isBlock():
            cell, stage_ps, slew, next_driver = "-", wire_ps, arrival(name(load))[2], None
        else:
            cell = master.getName()
            out_term = [t for t in inst.getITerms() if t.isOutputSignal()][0]
            o_rise, o_fall, slew = arrival(name(out_term))
            stage_ps = max(o_rise - d_rise, o_fall - d_fall)
            next_driver = out_term
        per100 = 100.0 * stage_ps / routed if routed > 0 else float("nan")
        detour = routed / dist if dist > 0 else float("nan")
        used = ",".join(f"{k}:{v:.0f}" for k, v in sorted(layers.items()) if v >= 1)
        where = region(lx, ly) if cell != "-" else bank
        out.write(f"{bit} {bank} {seg} {name(driver)} {name(load)} {cell} {dist:.1f} {routed:.1f} "
                  f"{guide:.1f} {detour:.2f} {used or '-'} {wire_ps:.1f} {stage_ps:.1f} {per100:.1f} "
                  f"{slew:.1f} {dx:.1f} {dy:.1f} {lx:.1f} {ly:.1f} {where}\n")
        chain.append((dist, routed, stage_ps, layers, (dx, dy), (lx, ly)))
        driver = next_driver
        seg += 1
    chains[bit] = chain

# SUMMARY
# Per bank: the chain from the crossbar's pin to the bank's, its stages, its
# routed length against the Manhattan distance of its two ends, its delay; the
# segments of 20 um or more that detour, and the repeaters back to back (under
# 2 um apart), which add a buffer's delay and no reach.
out.write("# SUMMARY\n")
for b in range(4):
    bank = f"u_bank{b}"
    runs = [c for bit, c in chains.items() if bit // 512 == b and c]
    if not runs:
        continue
    segs = [s for c in runs for s in c]
    ends = [abs(c[0][4][0] - c[-1][5][0]) + abs(c[0][4][1] - c[-1][5][1]) for c in runs]
    routed = [sum(s[1] for s in c) for c in runs]
    delay = [sum(s[2] for s in c) for c in runs]
    ratio = [r / e for r, e in zip(routed, ends) if e > 0]
    long = [s for s in segs if s[0] >= 20]
    share = {}
    for s in segs:
        for layer, length in s[3].items():
            share[layer] = share.get(layer, 0.0) + length
    total = sum(share.values())
    mean = lambda v: sum(v) / len(v)
    out.write(f"# {bank}: {len(runs)} chains, {len(segs)} segments ({mean([len(c) for c in runs]):.1f} a chain); "
              f"ends {mean(ends):.0f} um, routed {mean(routed):.0f} um (max {max(routed):.0f}), "
              f"chain detour mean {mean(ratio):.2f}, >1.3 {sum(r > 1.3 for r in ratio)}, >1.5 {sum(r > 1.5 for r in ratio)}; "
              f"delay pin to pin mean {mean(delay):.0f} ps, max {max(delay):.0f} ps\n")
    out.write(f"#   segments >=20 um: {len(long)}, detour >1.1 {sum(s[1] > 1.1 * s[0] for s in long)}, "
              f">1.3 {sum(s[1] > 1.3 * s[0] for s in long)}; repeaters back to back: {sum(s[0] < 2 for s in segs)}; "
              f"layers " + ", ".join(f"{k} {100 * v / total:.0f}%" for k, v in sorted(share.items())) + "\n")
out.close()
