# Outline at RTL freeze: each partition's core and die at the statement of work's utilisation
# (lce_bank 53%, lce_xbar 50%) and the top's die around them, by the arithmetic of
# flow/scripts/floorplan_lce_bank.tcl, floorplan_lce_xbar.tcl and floorplan_lce_top.tcl:
#   python3 scripts/outline.py --bank-log L --xbar-log L --top-log L --top-config MK \
#     --sram-lef LEF --cell-lef LEF [--cell-lef LEF ...] --bank-netlist V --xbar-netlist V OUT
# The partition logs' areas are first matched to the synthesis netlists, and the arithmetic must
# give back the floorplans in use (the bank at 53% on its SRAM stack, the crossbar at 30%, and the
# top die around them) from the same logs.
# A missing input, a missing or unparsed line, or a figure not given back exits 1.
import argparse
import hashlib
import math
import re
import sys

DBU = 1000                      # asap7_tech_1x_201209.lef, DATABASE MICRONS
SITE_UM = 0.054                 # asap7sc7p5t site width
ROW_UM = 0.27                   # asap7sc7p5t row height
ROW_PAIR_UM = 0.54              # partition cores are whole row pairs (Partition budgets, section 1.1)
MARGIN_DBU = 1080               # partition margin, 4 rows, that keeps pins off the rails
HALO_DBU = 1080                 # bank: no rows beside an SRAM pin edge
BAND_MIN_DBU = 4320             # bank: FLW-0303, a 4.32 um band above and below the SRAM stack
MACRO_X_UM, MACRO_Y_UM = 0.432, 0.144   # top: partition grid, floorplan_lce_top.tcl
AREA_ROUND_UM2 = 0.05           # FLW-0304 and FLW-0305 print areas to 0.1 um2

IN_USE = {"lce_bank": 0.543, "lce_xbar": 0.30}    # floorplan scripts, since runs R16 and R15a
RULE = {"lce_bank": 0.53, "lce_xbar": 0.50}       # statement of work, utilisation rule
BAND_IN_USE_UM = 4.32           # floorplan_lce_bank.tcl: band above and below the SRAM stack, run R10a
SRAM_GAP_DBU = 96               # floorplan_lce_bank.tcl: gap between stacked SRAMs, run R16
LOGIC_PLAN_UM = 76.0            # the plan's logic column, floorplan_lce_bank.tcl comment, run R1
# Crossbar height: at least its west and east edges' slot pins on every other M4 track, 0.096 um
# (Partition budgets, sections 1.2 and 1.3); the width follows from the cells.
SLOT_PIN_UM = 2 * 0.048


def fail(text):
    sys.exit(f"outline: FAIL {text}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")


# Tcl's round() takes halves away from zero; Python's round() does not.
def tcl_round(value):
    fraction, whole = math.modf(value)
    return int(whole + (fraction >= 0.5) - (fraction <= -0.5))


def snap(value, grid):                  # floorplan_lce_top.tcl, snap
    return tcl_round(value / grid) * grid


def snap_up(um, step_um):               # session.tcl, snap_up, in dbu
    step = tcl_round(step_um * DBU)
    return int(math.ceil(um * DBU / step)) * step


def um(dbu):
    return dbu / float(DBU)


def one_line(path, text, tag, pattern):
    lines = [line for line in text.splitlines() if re.search(tag, line)]
    if len(lines) != 1:
        fail(f"{path}: {len(lines)} lines with '{tag.strip('^').replace(chr(92), '')}', expected one")
    match = re.search(pattern, lines[0])
    if not match:
        fail(f"{path}: unparsed line: {lines[0].strip()}")
    return [float(group) for group in match.groups()]


NUMBER = r"(\d+(?:\.\d+)?)"
OUTLINE = rf"die {NUMBER} x {NUMBER} um, core {NUMBER} x {NUMBER} um$"


def edge(path, text, side):
    return one_line(path, text, rf"FLW-0203\] {side} edge:",
                    rf"{side} edge: (\d+) pins on (\d+) slots of ")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in read(path).splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = float(words[1]) * float(words[3])
    if not sizes:
        fail(f"no SIZE in {' '.join(paths)}")
    return sizes


# Cell and macro area of a synthesis netlist by the LEF sizes, to tie a log to its netlist.
def netlist_area(path, sizes):
    cells = macros = 0.0
    count = 0
    for line in read(path).splitlines():
        match = re.match(r"\s+([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s+\($", line)
        if not match:
            continue
        master = match.group(1)
        if master not in sizes:
            fail(f"{path}: master {master} in no LEF given")
        count += 1
        if master.startswith("fakeram"):
            macros += sizes[master]
        else:
            cells += sizes[master]
    if not count:
        fail(f"{path}: no instances")
    return cells, macros


def config(path):
    values = {}
    for line in read(path).splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            if match.group(1) in values:
                fail(f"{path}: {match.group(1)} set twice")
            values[match.group(1)] = match.group(2)
    out = {}
    for key in ("BAND_HEIGHT", "WEST_WIDTH", "CHANNEL_WIDTH", "EAST_WIDTH", "CORE_MARGIN"):
        if key not in values:
            if key == "CORE_MARGIN":      # the partitions' margin, if the top sets none
                out[key] = um(MARGIN_DBU)
                continue
            fail(f"{path}: no {key}")
        try:
            out[key] = float(values[key])
        except ValueError:
            fail(f"{path}: {key} = {values[key]} is no number")
    return out


def bank_core(area, util, logic_um, sram_w, sram_h):
    width = snap_up(2 * sram_w + logic_um, SITE_UM)
    return width, snap_up(area / util / um(width), ROW_PAIR_UM)


# floorplan_lce_bank.tcl since run R10: the core is the SRAM stack and a band above and below it,
# as wide as the utilisation needs; a nanometre off the height so that a float's last bit does
# not round a sum on the grid up.
def bank_stack_core(area, util, band_um, copies, sram_h):
    stack = tcl_round(copies * sram_h * DBU) + (copies - 1) * SRAM_GAP_DBU
    height = snap_up(um(stack) + 2 * band_um - 0.001, ROW_PAIR_UM)
    return snap_up(area / util / um(height), SITE_UM), height


def xbar_core(area, util, pins, height_um):
    height = snap_up(max(height_um, pins * SLOT_PIN_UM), ROW_PAIR_UM)
    return snap_up(area / util / um(height), SITE_UM), height


def die(core):
    return core[0] + 2 * MARGIN_DBU, core[1] + 2 * MARGIN_DBU


# floorplan_lce_top.tcl, OUTLINE: one row u_bank0, u_bank1, u_xbar, u_bank2, u_bank3 as tall as
# a bank, bands above and below, the west region for the controller and table, the east margin.
def top_die(bank, xbar, cfg):
    margin = cfg["CORE_MARGIN"]
    band = snap(cfg["BAND_HEIGHT"], ROW_UM)
    west, channel, east = (snap(cfg[key], SITE_UM)
                           for key in ("WEST_WIDTH", "CHANNEL_WIDTH", "EAST_WIDTH"))
    row_y = snap(margin + band, MACRO_Y_UM)
    core_y = margin + snap(row_y + bank[1] + band - margin, ROW_UM)
    column_x = snap(margin + west, MACRO_X_UM)
    origins = []
    for width in (bank[0], bank[0], xbar[0], bank[0], bank[0]):
        origins.append(column_x)
        column_x = snap(column_x + width + channel, MACRO_X_UM)
    core_x = margin + snap(column_x - channel + east - margin, SITE_UM)
    return (core_x + margin, core_y + margin), origins


def close(got, want, text):
    # Within one site across and one row up, the top floorplan's grids.
    if abs(got[0] - want[0]) > SITE_UM + 1e-9 or abs(got[1] - want[1]) > ROW_UM + 1e-9:
        fail(f"{text}: {got[0]:.3f} x {got[1]:.3f} um given, {want[0]:.3f} x {want[1]:.3f} um logged")
    exact = abs(got[0] - want[0]) < 0.0005 and abs(got[1] - want[1]) < 0.0005
    return f"{got[0]:.3f} x {got[1]:.3f} um, " + ("as logged" if exact else "within a site or row of it")


def main():
    parser = argparse.ArgumentParser()
    for name in ("bank-log", "xbar-log", "top-log", "top-config", "sram-lef", "bank-netlist",
                 "xbar-netlist"):
        parser.add_argument(f"--{name}", required=True)
    parser.add_argument("--cell-lef", action="append", required=True)
    parser.add_argument("out")
    args = parser.parse_args()

    bank_text, xbar_text, top_text = (read(p) for p in (args.bank_log, args.xbar_log, args.top_log))
    cell, macro, *bank_log = one_line(args.bank_log, bank_text, r"FLW-0304\]",
                                      rf"cells {NUMBER} um2, macros {NUMBER} um2, {OUTLINE}")
    xcell, slot_pins, _, *xbar_log = one_line(args.xbar_log, xbar_text, r"FLW-0305\]",
                                              rf"cells {NUMBER} um2, (\d+) slot pins an edge, "
                                              rf"utilisation {NUMBER}%, {OUTLINE}")
    top_log = one_line(args.top_log, top_text, "^die ", rf"^die {NUMBER} x {NUMBER} um$")
    top_parts = one_line(args.top_log, top_text, "^lce_bank ",
                         rf"^lce_bank {NUMBER} x {NUMBER} um, lce_xbar {NUMBER} x {NUMBER} um$")
    cfg = config(args.top_config)
    bank_pins = {side: edge(args.bank_log, bank_text, side) for side in ("north", "south")}
    xbar_pins = {side: edge(args.xbar_log, xbar_text, side) for side in ("north", "south", "west", "east")}

    sram = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", read(args.sram_lef))
    if not sram:
        fail(f"{args.sram_lef}: no SIZE")
    sram_w, sram_h = float(sram.group(1)), float(sram.group(2))
    srams = macro / (sram_w * sram_h)
    if abs(srams - round(srams)) > 0.01 or round(srams) % 2:
        fail(f"macros of {macro} um2 are no even count of {sram_w} x {sram_h} um SRAMs")
    copies = round(srams) // 2

    # 1. The logs are of these netlists.
    sizes = lef_sizes(args.cell_lef + [args.sram_lef])
    for path, logged in ((args.bank_netlist, (cell, macro)), (args.xbar_netlist, (xcell, 0.0))):
        area = netlist_area(path, sizes)
        if any(abs(a - b) > AREA_ROUND_UM2 + 1e-6 for a, b in zip(area, logged)):
            fail(f"{path}: cells {area[0]:.2f} um2, macros {area[1]:.2f} um2 "
                 f"against {logged[0]} and {logged[1]} um2 logged")

    # 2. The arithmetic gives back the floorplans in use.
    given = {}
    bank_now = bank_stack_core(cell + macro, IN_USE["lce_bank"], BAND_IN_USE_UM, copies, sram_h)
    # The crossbar's core height is the floorplan's choice, read from its log.
    height_um = xbar_log[3]
    xbar_now = xbar_core(xcell, IN_USE["lce_xbar"], slot_pins, height_um)
    for level, core, logged in (("lce_bank", bank_now, bank_log), ("lce_xbar", xbar_now, xbar_log)):
        outline = die(core)
        given[level] = close([um(v) for v in outline], logged[0:2],
                             f"{level} die at {IN_USE[level]:.0%}")
        close([um(v) for v in core], logged[2:4], f"{level} core at {IN_USE[level]:.0%}")
    close(bank_log[0:2], top_parts[0:2], "lce_bank die read by the top")
    close(xbar_log[0:2], top_parts[2:4], "lce_xbar die read by the top")
    top_now, origins_now = top_die(bank_log[0:2], xbar_log[0:2], cfg)
    given["lce_top"] = close(top_now, top_log, "lce_top die")

    # 3. The outline at the utilisation rule.
    bank = bank_core(cell + macro, RULE["lce_bank"], LOGIC_PLAN_UM, sram_w, sram_h)
    xbar = xbar_core(xcell, RULE["lce_xbar"], slot_pins, height_um)
    bank_die, xbar_die = [um(v) for v in die(bank)], [um(v) for v in die(xbar)]
    top, origins = top_die(bank_die, xbar_die, cfg)
    stack = tcl_round(copies * sram_h * DBU) + (copies - 1) * SRAM_GAP_DBU

    checks = []

    def check(ok, text):
        checks.append(("fits       " if ok else "DOES NOT FIT ") + text)

    check(bank[1] >= stack + 2 * BAND_MIN_DBU, f"lce_bank FLW-0303: core {um(bank[1]):.3f} um tall, "
          f"{copies} x {sram_h} um stack and two {um(BAND_MIN_DBU)} um bands need "
          f"{um(stack + 2 * BAND_MIN_DBU):.3f} um")
    # Pins take every other track of their layers, clear of straps at a fixed pitch (Partition
    # budgets, section 1.3), so an edge's slots scale with its span from those logged (FLW-0203).
    span_now = bank_now[0] - 2 * tcl_round(sram_w * DBU) - 2 * HALO_DBU
    span = bank[0] - 2 * tcl_round(sram_w * DBU) - 2 * HALO_DBU
    for side, (pins, slots) in bank_pins.items():
        have = int(slots * span / span_now)
        check(pins <= have, f"lce_bank {side} edge: {pins:.0f} pins, {have} slots on the "
              f"{um(span):.3f} um between the halos ({slots:.0f} on {um(span_now):.3f} um logged)")
    # The smallest core whose west and east edges hold their pins, at the rule's utilisation.
    pin_bound = xbar_core(xcell, RULE["lce_xbar"], slot_pins, 0.0)
    for core, name in ((xbar, "rule"), (pin_bound, "pin bound")):
        for side, (pins, slots) in xbar_pins.items():
            span, span_now = (core[0], xbar_now[0]) if side in ("north", "south") else (core[1], xbar_now[1])
            have = int(slots * span / span_now)
            check(pins <= have, f"lce_xbar at the {name}, {side} edge: {pins:.0f} pins, {have} slots on "
                  f"{um(span):.3f} um ({slots:.0f} on {um(span_now):.3f} um logged)")
    check(xbar_die[1] <= bank_die[1], f"top row: lce_xbar {xbar_die[1]:.3f} um tall in the "
          f"{bank_die[1]:.3f} um row of the banks")
    top_pin_bound = top_die(bank_die, [um(v) for v in die(pin_bound)], cfg)[0]

    def util(core, area):
        return f"{area / (um(core[0]) * um(core[1])):.1%}"

    def size(pair):
        return f"{pair[0]:.3f} x {pair[1]:.3f}"

    def change(new, old):
        return f"{new[0] * new[1] / (old[0] * old[1]) - 1:+.1%}"

    margin = cfg["CORE_MARGIN"]
    rows = [
        ("Level", "Rule", "Area um2", "Core um", "Die um", "Util.", "Die in use um", "Die area"),
        ("lce_bank", "53%", f"{cell + macro:,.1f}", size([um(v) for v in bank]), size(bank_die),
         util(bank, cell + macro), f"{size(bank_log[0:2])} ({IN_USE['lce_bank']:.0%})", change(bank_die, bank_log)),
        ("lce_xbar", "50%", f"{xcell:,.1f}", size([um(v) for v in xbar]), size(xbar_die),
         util(xbar, xcell), f"{size(xbar_log[0:2])} ({IN_USE['lce_xbar']:.0%})", change(xbar_die, xbar_log)),
        ("lce_xbar", "pins", f"{xcell:,.1f}", size([um(v) for v in pin_bound]),
         size([um(v) for v in die(pin_bound)]), util(pin_bound, xcell), f"{size(xbar_log[0:2])} ({IN_USE['lce_xbar']:.0%})",
         change([um(v) for v in die(pin_bound)], xbar_log)),
        ("lce_top", "-", "-", size([top[0] - 2 * margin, top[1] - 2 * margin]), size(top),
         f"{top[0] / top[1]:.2f}:1", f"{size(top_log)} ({top_log[0] / top_log[1]:.2f}:1)",
         change(top, top_log)),
    ]
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    lines = ["  ".join(cell_text.ljust(w) for cell_text, w in zip(row, widths)).rstrip() for row in rows]
    lines += [
        "",
        f"lce_bank: {cell:,.1f} um2 of cells and {macro:,.1f} um2 of macros ({copies} SRAMs a column), "
        f"logic column {um(bank[0]) - 2 * sram_w:.3f} um, cells and macros / {RULE['lce_bank']:.2f}",
        f"lce_xbar: {xcell:,.1f} um2 of cells, core height {height_um:.3f} um from its log (at least "
        f"{slot_pins:.0f} slot pins x {SLOT_PIN_UM:.3f} um), width from cells / {RULE['lce_xbar']:.2f}",
        f"lce_top: margin {cfg['CORE_MARGIN']} um, bands {cfg['BAND_HEIGHT']} um, "
        f"west {cfg['WEST_WIDTH']} um, "
        f"channels {cfg['CHANNEL_WIDTH']} um, east {cfg['EAST_WIDTH']} um; partitions at x "
        + ", ".join(f"{x:.3f}" for x in origins) + " um",
        "lce_xbar pins: the smallest core whose west and east edges hold their pins",
        f"lce_top with the crossbar at its pin bound: {size(top_pin_bound)} um",
        f"u_bank3's centre, its logic column's, at x {origins[4] + bank_die[0] / 2:.1f} um "
        f"({origins_now[4] + bank_log[0] / 2:.1f} um in use)",
        "",
        "Checks at the rule's outline:",
    ] + [f"  {text}" for text in checks] + [
        "",
        f"Floorplans in use given back from the same logs (bank {IN_USE['lce_bank']:.0%} on its SRAM stack "
        f"with {BAND_IN_USE_UM} um bands, crossbar {IN_USE['lce_xbar']:.0%}):",
    ] + [f"  {level}: {text}" for level, text in given.items()]

    header = ["# Outline at RTL freeze, made by scripts/outline.py (make outline) from:"]
    for path in (args.bank_log, args.xbar_log, args.top_log, args.top_config, args.bank_netlist,
                 args.xbar_netlist, args.sram_lef, *args.cell_lef):
        digest = hashlib.sha256(read(path).encode()).hexdigest()[:16]
        header.append(f"#   {path}  sha256 {digest}")
    text = "\n".join(header + [""] + lines) + "\n"
    print(text, end="")
    with open(args.out, "w") as handle:
        handle.write(text)


main()
