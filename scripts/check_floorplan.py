#!/usr/bin/env python3
"""Holds a placed or later DEF and the flow's settings to the floorplan, scan and SRAM clock plan.

Exit 0 when every check passes, 1 when one fails, 2 when a check cannot run.
"""

import argparse
import os
import re
import sys

ASPECT = 1.5
FROZEN_DIE = (295.056, 196.830)
UTILIZATION = 0.66
UTILIZATION_TOLERANCE = 0.01
HALO_X = 0.54
HALO_Y = 0.27
ROW_MIN_WIDTH = 14.0
SLVT_SHARE = 0.32
CORE_CHAINS = 15
CHAIN_SPREAD = 1.10
SRAM_MACROS = 26

PIN_SIDES = [
    (r"(md|oe|ack)_.*", "west"),
    (r"imp_.*", "east"),
    (r"(ring_.*|clk_ring|rst_ring_n)", "north"),
    (r"(clk_core|rst_core_n|scan_.*)", "south"),
]

# West to east; north macro and south macro of each column, by name
COLUMNS = [
    ("market", r"^u_overlay\..*market.*bid", r"^u_overlay\..*market.*ask"),
    ("resting", r"^u_overlay\..*resting.*bid", r"^u_overlay\..*resting.*ask"),
    ("in-flight", r"^u_overlay\..*flight.*bid", r"^u_overlay\..*flight.*ask"),
    ("fan-out", r"^u_overlay\..*fan_?out", r"^u_overlay\..*journal"),
] + [(f"lane {k}", rf"^g_lane\[{k}\]\..*bid", rf"^g_lane\[{k}\]\..*ask") for k in range(6)]

BANK_COLUMNS = [("N", [0, 1, 2]), ("FN", [3, 4, 5])]


class CannotRun(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    if not sizes:
        raise CannotRun("no cell sizes in the LEF files")
    return sizes


def read_lef_outputs(paths):
    """Output pin names of each cell and macro."""
    outputs = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
    if not any(outputs.values()):
        raise CannotRun("no output pins in the LEF files")
    return outputs


def statements(text, section):
    match = re.search(rf"^{section}\b.*?;(.*?)^END {section}\b", text, re.S | re.M)
    if not match:
        raise CannotRun(f"the DEF has no {section} section")
    return [s.strip() for s in match.group(1).split(";") if s.strip()]


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CannotRun("the DEF has no units or die area")
    scale = float(units.group(1))
    design = {"die": [int(v) / scale for v in die.groups()], "rows": [], "cells": {}, "pins": {}, "nets": {}}

    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, _, count_x, count_y, step_x, _ = match.groups()
        design["rows"].append((int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale, site))

    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        if words[0] != "-":
            continue
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        location = (int(placed.group(2)) / scale, int(placed.group(3)) / scale, placed.group(4)) if placed else None
        design["cells"][unescape(words[1])] = (words[2], location)

    for statement in statements(text, "PINS"):
        words = statement.split()
        if words[0] != "-":
            continue
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        design["pins"][unescape(words[1])] = (
            (int(placed.group(2)) / scale, int(placed.group(3)) / scale) if placed else None,
            layer.group(1) if layer else None,
        )

    for statement in statements(text, "NETS"):
        words = statement.split()
        if words[0] != "-":
            continue
        terms = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
        design["nets"][unescape(words[1])] = ([(unescape(i), unescape(p)) for i, p in terms], layers)

    special = {}
    for statement in statements(text, "SPECIALNETS"):
        words = statement.split()
        if words[0] == "-":
            special[unescape(words[1])] = set(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
    design["special"] = special
    return design


def netlist_area(path, sizes):
    """Standard-cell area of the synthesized netlist with its flops as scan flops."""
    area = 0.0
    counted = 0
    pattern = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_]\S*)\s*\(")
    for line in open(path):
        match = pattern.match(line)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        master = match.group(1)
        if master.startswith("fakeram"):
            continue
        scan = re.sub(r"^DFFHQNx(\d)_", r"SDFHx\1_", master)
        if scan not in sizes:
            raise CannotRun(f"the netlist has a cell {master} that no LEF gives")
        width, height = sizes[scan]
        area += width * height
        counted += 1
    if not counted:
        raise CannotRun("no cells in the synthesized netlist")
    return area


def make_setting(path, name):
    match = re.search(rf"^export {name}\s*=\s*(\S+)", open(path).read(), re.M)
    if not match:
        raise CannotRun(f"{path} sets no {name}")
    return match.group(1)


class Checks:
    def __init__(self):
        self.failed = 0

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<13} {detail}")
        if not ok:
            self.failed += 1


def check_outline(checks, design):
    left, bottom, right, top = design["die"]
    aspect = (right - left) / (top - bottom)
    frozen = abs(right - left - FROZEN_DIE[0]) < 0.001 and abs(top - bottom - FROZEN_DIE[1]) < 0.001
    checks.result("outline", abs(aspect - ASPECT) <= 0.01 and frozen,
                  f"die {right - left:.3f} x {top - bottom:.3f} um, {aspect:.3f}:1, "
                  f"frozen {FROZEN_DIE[0]:.3f} x {FROZEN_DIE[1]:.3f} um")


def check_utilization(checks, design, sizes, netlist):
    row_area = sum(width * sizes[site][1] for _, _, width, site in design["rows"])
    if not row_area:
        raise CannotRun("the DEF has no rows")
    synthesized = netlist_area(netlist, sizes)
    utilization = synthesized / row_area
    checks.result("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                  f"{synthesized:.0f} um2 of synthesized cells with scan flops over {row_area:.0f} um2 of rows: "
                  f"{100 * utilization:.1f}%")
    placed = sum(sizes[m][0] * sizes[m][1] for m, loc in design["cells"].values()
                 if loc and m in sizes and not m.startswith("fakeram"))
    print(f"      {'':<13} all placed cells, taps and buffers included: {100 * placed / row_area:.1f}%")


def macros(design, sizes):
    found = []
    for name, (master, location) in design["cells"].items():
        if master.startswith("fakeram"):
            if not location:
                raise CannotRun(f"macro {name} is not placed")
            x, y, orient = location
            width, height = sizes[master]
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            found.append((name, master, x, y, x + width, y + height, orient))
    return found


def check_keepouts(checks, design, sizes):
    blocks = macros(design, sizes)
    bad = []
    narrow = []
    for x, y, width, site in design["rows"]:
        height = 0.27
        if width < ROW_MIN_WIDTH - 1e-6:
            narrow.append(f"row at ({x:.2f}, {y:.2f}) {width:.2f} um wide")
        for name, _, left, bottom, right, top, _ in blocks:
            if x < right + HALO_X - 1e-6 and x + width > left - HALO_X + 1e-6 and \
               y < top + HALO_Y - 1e-6 and y + height > bottom - HALO_Y + 1e-6:
                bad.append(f"row at ({x:.2f}, {y:.2f}) within the keep-out of {name}")
    checks.result("keep-outs", not bad and not narrow,
                  "; ".join((bad + narrow)[:3]) or
                  f"rows keep {HALO_X} um beside and {HALO_Y} um above and below all {len(blocks)} macros, "
                  f"and none is under {ROW_MIN_WIDTH:.0f} um")


def check_pins(checks, design):
    left, bottom, right, top = design["die"]
    wrong = []
    for name, (location, layer) in sorted(design["pins"].items()):
        if name in ("VDD", "VSS"):
            continue
        expected = next((side for pattern, side in PIN_SIDES if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name))), None)
        if not location:
            wrong.append(f"{name} unplaced")
            continue
        x, y = location
        side = min((abs(x - left), "west"), (abs(x - right), "east"), (abs(y - bottom), "south"), (abs(y - top), "north"))[1]
        if side != expected:
            wrong.append(f"{name} on the {side} edge")
    checks.result("pin sides", not wrong and design["pins"], "; ".join(wrong[:5]) or
                  f"{len(design['pins'])} pins: inputs west, implied streams east, ring north, clocks, resets and scan south")


def check_macros(checks, design, sizes):
    blocks = macros(design, sizes)
    _, core_bottom, _, core_top = core_box(design)
    problems = []

    field = sorted((b for b in blocks if b[1] in ("fakeram_256x128", "fakeram_256x64")), key=lambda b: (b[2], b[3]))
    columns = []
    for block in field:
        if columns and abs(columns[-1][0][2] - block[2]) < 0.01:
            columns[-1].append(block)
        else:
            columns.append([block])
    if len(columns) != len(COLUMNS):
        problems.append(f"{len(columns)} macro columns instead of {len(COLUMNS)}")
    for index, (column, (label, north_pattern, south_pattern)) in enumerate(zip(columns, COLUMNS)):
        orient = "N" if index % 2 == 0 else "FN"
        south, north = sorted(column, key=lambda b: b[3]) if len(column) == 2 else (None, None)
        if north is None:
            problems.append(f"{label} column holds {len(column)} macros")
            continue
        if not re.search(north_pattern, north[0]) or not re.search(south_pattern, south[0]):
            problems.append(f"{label} column holds {north[0]} over {south[0]}")
        if {north[6], south[6]} != {orient}:
            problems.append(f"{label} column is {north[6]}/{south[6]}, planned {orient}")
        if core_top - north[5] > 0.27 + 1e-6 or south[3] - core_bottom > 1e-6:
            problems.append(f"{label} column is not flush with the core's top and bottom edges")
        if index % 2 == 1 and abs(column[0][2] - (columns[index - 1][0][4])) > 0.1:
            problems.append(f"{label} column does not stand back to back with its pair")

    banks = [b for b in blocks if b[1] == "fakeram7_64x256"]
    bank_columns = sorted({round(b[2], 2) for b in banks})
    if len(banks) != 6 or len(bank_columns) != 2:
        problems.append(f"{len(banks)} banks in {len(bank_columns)} columns")
    else:
        for x, (orient, lanes) in zip(bank_columns, BANK_COLUMNS):
            column = sorted((b for b in banks if round(b[2], 2) == x), key=lambda b: -b[3])
            names = [re.match(r"^g_lane\[(\d+)\]", b[0]) for b in column]
            if [int(n.group(1)) if n else -1 for n in names] != lanes:
                problems.append(f"bank column at {x} um holds {[b[0] for b in column]}")
            if {b[6] for b in column} != {orient}:
                problems.append(f"bank column at {x} um is not {orient}")
        if max(b[4] for b in banks) > core_box(design)[2] - ROW_MIN_WIDTH:
            problems.append("the banks are not set in from the east edge")
    checks.result("macros", not problems, "; ".join(problems[:4]) or
                  f"{len(field)} macros in {len(columns)} columns of R0/MY pairs, {len(banks)} banks in two columns")


def core_box(design):
    xs = [x for x, _, _, _ in design["rows"]] + [x + w for x, _, w, _ in design["rows"]]
    ys = [y for _, y, _, _ in design["rows"]]
    return min(xs), min(ys), max(xs), max(ys) + 0.27


def check_chains(checks, design, stage):
    flops = {name: master for name, (master, _) in design["cells"].items() if master.startswith("SDFH")}
    members = {}
    net_of = {}
    for net, (terms, _) in design["nets"].items():
        members[net] = terms
        for term in terms:
            net_of[term] = net
    stitched = any(net_of.get((flop, "SI")) for flop in flops)
    if not stitched:
        checks.result("scan chains", stage == "floorplan",
                      f"{len(flops)} scan flops, chains not stitched yet" + ("" if stage == "floorplan" else " after placement"))
        return

    buffers = re.compile(r"^(BUF|HB|INV|CKINV)")

    def next_stops(net, seen):
        """Scan inputs and scan_out pins reached from a net through buffers."""
        stops = []
        for inst, pin in members.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    stops.append(("PIN", pin))
            elif inst in flops and pin == "SI":
                stops.append((inst, pin))
            elif buffers.match(design["cells"].get(inst, ("",))[0]) and pin == "A" and inst not in seen:
                seen.add(inst)
                output = net_of.get((inst, "Y"))
                if output:
                    stops.extend(next_stops(output, seen))
        return stops

    chains = {}
    problems = []
    for chain in range(CORE_CHAINS + 1):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        order = []
        while net:
            stops = next_stops(net, set())
            flop_stops = [s for s in stops if s[0] != "PIN"]
            if len(flop_stops) > 1:
                problems.append(f"chain {chain} forks after {order[-1] if order else 'its input'}")
                break
            if not flop_stops:
                if ("PIN", f"scan_out[{chain}]") not in stops:
                    problems.append(f"chain {chain} does not reach scan_out[{chain}]")
                break
            flop = flop_stops[0][0]
            if flop in order:
                problems.append(f"chain {chain} loops at {flop}")
                break
            order.append(flop)
            net = net_of.get((flop, "QN"))
        chains[chain] = order

    chained = [flop for order in chains.values() for flop in order]
    if len(chained) != len(set(chained)) or set(chained) != set(flops):
        problems.append(f"{len(set(chained))} of {len(flops)} scan flops are in exactly one chain")
    core_lengths = [len(chains[c]) for c in range(CORE_CHAINS)]
    if min(core_lengths) == 0 or max(core_lengths) > CHAIN_SPREAD * min(core_lengths):
        problems.append(f"clk_core chains of {min(core_lengths)} to {max(core_lengths)} flops")
    ring = re.compile(r"^u_ring_(node|reset)\.")
    if any(not ring.match(f) for f in chains[CORE_CHAINS]) or any(ring.match(f) for c in range(CORE_CHAINS) for f in chains[c]):
        problems.append(f"chain {CORE_CHAINS} does not hold exactly the clk_ring flops")
    first_stage = re.compile(r"\.(meta|stage1)\$")
    for chain, order in chains.items():
        if order and first_stage.search(order[-1]):
            problems.append(f"chain {chain} ends on the synchronizer stage {order[-1]}")
        for flop, following in zip(order, order[1:] + [None]):
            if first_stage.search(flop):
                partner = re.sub(r"\.meta\$", ".stable$", re.sub(r"\.stage1\$", ".stage2$", flop))
                if following != partner:
                    problems.append(f"synchronizer stage {flop} is followed by {following}")
    checks.result("scan chains", not problems, "; ".join(problems[:4]) or
                  f"16 chains: clk_core {min(core_lengths)} to {max(core_lengths)} flops, "
                  f"clk_ring {len(chains[CORE_CHAINS])}; no chain ends on a synchronizer's first stage")


def check_sram_clocks(checks, design, outputs):
    """Each macro clock pin must be driven, through buffers only, by its own SRAM gate."""
    net_of = {}
    for net, (terms, _) in design["nets"].items():
        for term in terms:
            net_of[term] = net
    buffers = re.compile(r"^(BUF|HB)")
    sram = sorted(name for name, (master, _) in design["cells"].items() if master.startswith("fakeram"))
    gated = 0
    depths = set()
    problems = []
    for macro in sram:
        own_gate = re.sub(r"\.u_macro$", ".u_gate.u_icg", macro)
        net = net_of.get((macro, "clk"))
        steps = 0
        reached = None
        while net and reached is None:
            drivers = [(inst, pin) for inst, pin in design["nets"][net][0]
                       if inst == "PIN" or pin in outputs.get(design["cells"].get(inst, ("",))[0], ())]
            if len(drivers) != 1:
                reached = f"net {net} with {len(drivers)} drivers"
                break
            inst, pin = drivers[0]
            master = "PIN" if inst == "PIN" else design["cells"][inst][0]
            if master.startswith("ICG") and pin == "GCLK":
                reached = inst
            elif buffers.match(master) and steps < 8:
                net = net_of.get((inst, "A"))
                steps += 1
            else:
                reached = f"{inst} {pin}" if inst != "PIN" else f"port {pin}"
        if reached == own_gate:
            gated += 1
            depths.add(steps)
        else:
            problems.append(f"{macro} clk reaches {reached or 'no driver'}")
    ok = gated == SRAM_MACROS and len(sram) == SRAM_MACROS
    buffers_on_path = ""
    if depths:
        low, high = min(depths), max(depths)
        buffers_on_path = f", {low} buffer{'' if low == 1 else 's'} on each path" if low == high \
            else f", {low} to {high} buffers on a path"
    checks.result("SRAM clocks", ok, f"{gated} of {len(sram)} macro clock pins reach their own clock gate through "
                  f"buffers alone ({SRAM_MACROS} expected){buffers_on_path}" + ("; " + "; ".join(problems[:3]) if problems else ""))


def check_vt(checks, design):
    # Share of standard cells, fill and taps aside
    counted = [master for master, _ in design["cells"].values()
               if "_ASAP7_75t_" in master and not master.startswith(("FILLER", "TAPCELL", "DECAP"))]
    if not counted:
        raise CannotRun("no standard cells in the DEF")
    slvt = sum(1 for master in counted if master.endswith("_ASAP7_75t_SL"))
    share = slvt / len(counted)
    checks.result("SLVT share", share <= SLVT_SHARE,
                  f"{slvt} of {len(counted)} cells, {100 * share:.1f}% (at most {100 * SLVT_SHARE:.0f}%)")


def check_layers(checks, design, config, pdn):
    problems = []
    if make_setting(config, "MIN_ROUTING_LAYER") != "M2" or make_setting(config, "MAX_ROUTING_LAYER") != "M7":
        problems.append("signals are not held to M2 to M7")
    grid = open(pdn).read()
    for layer in ("M8", "M9"):
        if not re.search(rf"add_pdn_stripe .*-layer {layer}\b", grid):
            problems.append(f"the grid has no {layer} straps")
        for net in ("VDD", "VSS"):
            if layer not in design["special"].get(net, set()):
                problems.append(f"{net} has no {layer} wires in the DEF")
    upper = sorted({layer for _, layers in design["nets"].values() for layer in layers} & {"M8", "M9", "Pad"})
    if upper:
        problems.append(f"signal wires on {', '.join(upper)}")
    checks.result("layers", not problems, "; ".join(problems) or
                  "signals on M2 to M7, M8 and M9 carry only VDD and VSS")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--lef", action="append", required=True, help="LEF files with the cell and macro sizes")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--pdn", default="flow/pdn.tcl")
    parser.add_argument("--stage", choices=("floorplan", "placed"), default="placed")
    args = parser.parse_args()

    checks = Checks()
    try:
        for path in [args.def_file, args.netlist, args.config, args.pdn] + args.lef:
            if not os.path.isfile(path):
                raise CannotRun(f"{path} is missing")
        sizes = read_lef_sizes(args.lef)
        outputs = read_lef_outputs(args.lef)
        design = read_def(args.def_file)
        check_outline(checks, design)
        check_utilization(checks, design, sizes, args.netlist)
        check_keepouts(checks, design, sizes)
        check_pins(checks, design)
        check_macros(checks, design, sizes)
        check_chains(checks, design, args.stage)
        check_sram_clocks(checks, design, outputs)
        check_vt(checks, design)
        check_layers(checks, design, args.config, args.pdn)
    except (CannotRun, OSError, ValueError, KeyError, AttributeError) as error:
        print(f"ERROR floorplan check could not run: {error}")
        return 2
    print(f"{'FAIL' if checks.failed else 'PASS'}  floorplan check, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
