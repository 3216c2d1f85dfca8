#!/usr/bin/env python3
"""Hand-off views read as the chip reads them, against the routed block."""

import argparse
import pathlib
import re
import sys

PREFIXES = ("ex0_", "ex1_")
GROUPS = ("md", "oe", "ack", "imp", "ring")


def fail(message):
    print(f"VIEWS CHECK FAIL: {message}")
    sys.exit(2)


def read(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# Top constraints
# The budgets of the block's SDC count from a register inside it. At the top
# they count from the copy's clock pin, moved by that register's latency:
# an input launches at the late latency for setup and the early one for hold,
# and an output is captured at the early one for setup and the late one for
# hold.

BRACED = r"\[get_(?:ports|pins|clocks) \{([^}]+)\}\]"
PORT_DELAY = re.compile(
    r"^(set_input_delay|set_output_delay) (\S+) -clock " + BRACED
    + r" -(min|max) -add_delay -reference_pin " + BRACED + r" " + BRACED + "$")


def latencies(path):
    found = {}
    lines = read(path).splitlines()
    if not lines or lines[0].split("\t") != ["clock", "register", "early_ps", "late_ps"]:
        fail(f"{path} does not start with the clock latency header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"{path}: cannot read '{line}'")
        found[fields[0]] = {"register": fields[1], "early": float(fields[2]), "late": float(fields[3])}
    return found


def top_sdc(sdc_path, latency_path):
    latency = latencies(latency_path)
    clock_ports = {}
    out = ["# Port budgets of both copies, from the block's hand-off SDC"]
    statements = re.sub(r"\\\n", " ", read(sdc_path)).splitlines()
    for number, line in enumerate(statements, 1):
        if not line or line.startswith("#") or line.startswith("current_design"):
            continue
        command = line.split()[0]
        if command == "create_clock":
            match = re.match(r"^create_clock -name (\S+) -period (\S+) " + BRACED + "$", line)
            if not match:
                fail(f"{sdc_path}, statement {number}: cannot read '{line}'")
            clock_ports[match[1]] = match[3]
            out.append(line)
        elif command in ("set_clock_uncertainty", "set_propagated_clock"):
            out.append(line)
        elif command in ("set_input_delay", "set_output_delay"):
            match = PORT_DELAY.match(line)
            if not match:
                fail(f"{sdc_path}, statement {number}: cannot read '{line}'")
            _, value, clock, side, register, port = match.groups()
            if clock not in latency or latency[clock]["register"] != register:
                fail(f"{sdc_path}, statement {number}: the clock latency file names no {register} for {clock}")
            late_or_early = "late" if (command == "set_input_delay") == (side == "max") else "early"
            shift = latency[clock][late_or_early] * (1 if command == "set_input_delay" else -1)
            for prefix in PREFIXES:
                out.append(f"{command} {float(value) + shift:.2f} -clock [get_clocks {{{clock}}}] -{side}"
                           f" -add_delay -reference_pin [get_pins {{u_{prefix[:-1]}/{clock_ports[clock]}}}]"
                           f" [get_ports {{{prefix}{port}}}]")
        elif command in ("set_load", "set_driving_cell", "set_case_analysis"):
            match = re.match(r"^(.*) " + BRACED + "$", line)
            if not match or not line.split()[-2] == "[get_ports":
                fail(f"{sdc_path}, statement {number}: cannot read '{line}'")
            port = match[2]
            if port in clock_ports.values() and command == "set_driving_cell":
                # The latency file holds the latency of a clock edge with no
                # slew at the pin, as the model was written.
                out.append(f"set_input_transition 0 [get_ports {{{port}}}]")
            elif port in clock_ports.values():
                out.append(line)
            else:
                out.extend(f"{match[1]} [get_ports {{{prefix}{port}}}]" for prefix in PREFIXES)
        elif command == "set_timing_derate" and "[" not in line:
            # The model writes its clock-to-output arcs without the block's
            # derates and its checks with them. A plain derate at the top, as
            # a chip sets it, covers the arcs and leaves the checks alone.
            out.append(line)
        elif command in ("set_max_delay", "set_false_path", "set_timing_derate"):
            # Bounds on resets, scan and the crossings stay inside the block,
            # and so do the derates of its SRAMs.
            continue
        else:
            fail(f"{sdc_path}, statement {number}: no rule for '{line}'")
    if set(clock_ports) != set(latency):
        fail(f"clocks {sorted(clock_ports)} of the SDC but latencies for {sorted(latency)}")
    return "\n".join(out) + "\n"


# Comparison

def report(path):
    rows = {"slack": {}, "common_path_free": {}, "names": set(), "size": None}
    for line in read(path).splitlines():
        fields = line.split("\t")
        if fields[0] in ("slack", "common_path_free") and len(fields) == 8:
            group, side, prefix, delay, slack = fields[1:6]
            if slack == "none":
                fail(f"{path}: no path for {prefix}{group} {side} ({delay})")
            rows[fields[0]][(group, side, prefix, delay)] = (float(slack), fields[6], fields[7])
        elif fields[0] in ("port", "pin") and len(fields) == 2:
            rows["names"].add(fields[1])
        elif fields[0] in ("die", "size") and len(fields) == 3:
            rows["size"] = (float(fields[1]), float(fields[2]))
        else:
            fail(f"{path}: cannot read '{line}'")
    if rows["size"] is None or not rows["names"] or not rows["slack"]:
        fail(f"{path} lacks its outline, its pins or its slacks")
    return rows


def netlist_ports(path):
    text = read(path)
    match = re.search(r"^module betanzos\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"{path} holds no module betanzos")
    names = set()
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", match[2], re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            names.update(f"{name}[{bit}]" for bit in range(low, high + 1))
        else:
            names.add(name)
    listed = {name.strip() for name in match[1].split(",")}
    declared = {name.split("[")[0] for name in names}
    if listed != declared:
        fail(f"{path}: the port list and the declarations of betanzos differ")
    return names


def compare(args):
    block = {"ss": report(args.block_ss), "ff": report(args.block_ff)}
    top = {"ss": report(args.top_ss), "ff": report(args.top_ff)}
    ports = netlist_ports(args.netlist)
    failures = []

    # Abstract against netlist and layout
    for corner in ("ss", "ff"):
        pins = top[corner]["names"]
        if pins != ports:
            failures.append(f"{corner.upper()}: LEF pins ({len(pins)}) and netlist ports ({len(ports)}) differ: "
                            f"{len(ports - pins)} missing ({', '.join(sorted(ports - pins)[:5])}), "
                            f"{len(pins - ports)} extra ({', '.join(sorted(pins - ports)[:5])})")
        if block[corner]["names"] != ports:
            failures.append(f"layout ports and netlist ports differ at {corner.upper()}")
        size, die = top[corner]["size"], block[corner]["size"]
        if any(abs(a - b) > 0.0005 for a, b in zip(size, die)):
            failures.append(f"{corner.upper()}: LEF size {size[0]:.3f} x {size[1]:.3f} um, die {die[0]:.3f} x {die[1]:.3f} um")
    print(f"abstract: {len(top['ss']['names'])} pins for {len(ports)} netlist ports, "
          f"{top['ss']['size'][0]:.3f} x {top['ss']['size'][1]:.3f} um on a die of "
          f"{block['ss']['size'][0]:.3f} x {block['ss']['size'][1]:.3f} um")

    # Slack by port group
    # The block's figure counts a credit for the clock path that its port
    # register shares with the register that the budgets count from. The
    # views can't give it, so they are held to the figure without it.
    print()
    print("slack in ps; credit: the block's own credit for a shared clock path; diff: views less block less credit")
    print(f"{'group':<9} {'check':<9} {'block':>7} {'credit':>7} {'views':>7} {'diff':>6}  worst port in the views")
    for group in GROUPS:
        for side in ("in", "out"):
            for check, corner, delay in (("setup SS", "ss", "max"), ("hold FF", "ff", "min")):
                block_path = args.block_ss if corner == "ss" else args.block_ff
                top_path = args.top_ss if corner == "ss" else args.top_ff
                key = (group, side, "", delay)
                if key not in block[corner]["slack"] or key not in block[corner]["common_path_free"]:
                    fail(f"{block_path}: no slack for {group} {side}")
                signed_off = block[corner]["slack"][key][0]
                free = block[corner]["common_path_free"][key][0]
                copies = []
                for prefix in PREFIXES:
                    top_key = (group, side, prefix, delay)
                    if top_key not in top[corner]["slack"]:
                        fail(f"{top_path}: no slack for {prefix}{group} {side}")
                    copies.append(top[corner]["slack"][top_key])
                view_slack, start, end = min(copies)
                difference = view_slack - free
                worst = start if side == "in" else end
                print(f"{group + ' ' + side:<9} {check:<9} {signed_off:7.1f} {signed_off - free:7.1f} "
                      f"{view_slack:7.1f} {difference:+6.1f}  {worst}")
                if abs(copies[0][0] - copies[1][0]) > 0.05:
                    failures.append(f"{group} {side} {check}: the two copies differ "
                                    f"({copies[0][0]:.1f}, {copies[1][0]:.1f} ps)")
                if abs(difference) > args.tolerance:
                    failures.append(f"{group} {side} {check}: views {view_slack:.1f} ps, block {free:.1f} ps "
                                    f"without its credit, {difference:+.1f} ps beyond {args.tolerance:g}")
    print()
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        print(f"VIEWS CHECK FAIL: {len(failures)} findings")
        return 1
    print(f"VIEWS CHECK PASS: every port group within {args.tolerance:g} ps of the block, pins and outline agree")
    return 0


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
sdc = commands.add_parser("top-sdc", help="write the top's constraints for one corner")
sdc.add_argument("sdc", help="the block's functional SDC from the views")
sdc.add_argument("latency", help="the corner's clock latency file from the views")
sdc.add_argument("-o", "--output", required=True)
check = commands.add_parser("compare", help="compare the top's slack and abstract with the block's")
check.add_argument("--block-ss", required=True)
check.add_argument("--block-ff", required=True)
check.add_argument("--top-ss", required=True)
check.add_argument("--top-ff", required=True)
check.add_argument("--netlist", required=True, help="the block's netlist from the views")
check.add_argument("--tolerance", type=float, required=True, help="ps")
args = parser.parse_args()

if args.command == "top-sdc":
    pathlib.Path(args.output).write_text(top_sdc(args.sdc, args.latency))
    sys.exit(0)
sys.exit(compare(args))
