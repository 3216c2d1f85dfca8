#!/usr/bin/env python3
"""Writes LVT and SLVT aliases of the kit's RVT cell models for gate-level simulation."""

import argparse
import re
import sys
from pathlib import Path

SUFFIXES = ("L", "SL")

# Flops and latches get a small output delay. The clock tree has no delay in
# this simulation, and without one a flop behind more clock buffers could take
# the new value of the flop before it, depending on the simulator's order.
STORAGE = ("DFF", "SDF", "DHL", "DLL")
CLOCK_TO_OUTPUT_NS = 0.02


def read_modules(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\w+_ASAP7_75t_R)\s*(\((.*?)\))?\s*;(.*?)\bendmodule", text, re.S):
        name, _, port_list, body = match.groups()
        ports = [port.strip() for port in (port_list or "").split(",") if port.strip()]
        directions = {}
        for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", body):
            for port in re.sub(r"\b(wire|reg)\b", "", declaration.group(2)).split(","):
                directions[port.strip()] = declaration.group(1)
        missing = [port for port in ports if port not in directions]
        if missing:
            raise ValueError(f"{path.name}: {name} declares no direction for {', '.join(missing)}")
        modules[name] = [(directions[port], port) for port in ports]
    return modules


def alias(name, ports, suffix):
    base = name[: -len("R")]
    delayed = [port for direction, port in ports if direction == "output" and name.startswith(STORAGE)]
    lines = [f"module {base}{suffix} ({', '.join(port for _, port in ports)});"]
    lines += [f"    {direction} {port};" for direction, port in ports]
    lines += [f"    wire {port}_cell;" for port in delayed]
    connections = ", ".join(f".{port}({port}_cell)" if port in delayed else f".{port}({port})" for _, port in ports)
    lines.append(f"    {name} kit_cell ({connections});")
    lines += [f"    assign #{CLOCK_TO_OUTPUT_NS} {port} = {port}_cell;" for port in delayed]
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("models", nargs="+", type=Path, help="the kit's RVT model files")
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    modules = {}
    try:
        for path in args.models:
            modules.update(read_modules(path))
    except (OSError, ValueError) as error:
        sys.exit(f"cell_aliases: {error}")
    if not any(name.startswith("SDFH") for name in modules):
        sys.exit("cell_aliases: the models hold no SDFH scan flop")

    blocks = [alias(name, ports, suffix) for suffix in SUFFIXES for name, ports in sorted(modules.items())]
    args.output.write_text("`timescale 1ns / 1ps\n\n" + "\n\n".join(blocks) + "\n")
    print(f"cell_aliases: {len(modules)} cells, {len(blocks)} aliases in {args.output}")


if __name__ == "__main__":
    main()
