#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

MODULE = re.compile(r"^module\s+(\w+)\s*\(.*?^endmodule\b", re.M | re.S)
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
KIT_SUFFIX = re.compile(r"^(\w+_ASAP7_75t_)(R|L|SL)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}


def fail(message):
    print(f"GATE_POWER_CELLS FAIL {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def modules(path):
    return {match.group(1): match.group(0) for match in MODULE.finditer(read(path))}


def used_cells(netlists):
    cells = {}
    defined = set()
    for path in netlists:
        text = read(path)
        defined.update(modules(path))
        for match in CELL.finditer(text):
            if match.group(1) not in KEYWORDS:
                cells.setdefault(match.group(1), path)
    return {name: path for name, path in cells.items() if name not in defined}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's Verilog models (RVT)")
    parser.add_argument("--sequential", required=True, help="the project's models of the kit's sequential cells")
    parser.add_argument("--models", nargs="*", default=[], help="SRAM and ICG models, taken as they are")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--timescale", default="1ns/1ps", help="of the cells, whose units Icarus gives SDF delays")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    kit = {}
    for path in sorted(glob.glob(os.path.join(arguments.kit, "asap7sc7p5t_*_RVT_*.v"))):
        kit.update(modules(path))
    if not kit:
        fail(f"no kit models in {arguments.kit}")
    sequential = modules(arguments.sequential)
    if not sequential:
        fail(f"no modules in {arguments.sequential}")
    given = {}
    for path in arguments.models:
        for name in modules(path):
            given[name] = os.path.abspath(path)

    # each cell from the given models, else the project's sequential models, else the kit's RVT model renamed
    chosen = {}
    missing = []
    for cell in sorted(used_cells(arguments.netlist)):
        if cell in given:
            continue
        match = KIT_SUFFIX.match(cell)
        if not match:
            missing.append(f"{cell} (not a kit cell)")
            continue
        base = match.group(1) + "R"
        if base in sequential:
            text = sequential[base]
        elif base in kit:
            text = kit[base]
            if "altos_" in text:
                missing.append(f"{cell} (the kit's model is a UDP table)")
                continue
        else:
            missing.append(f"{cell} (no kit model)")
            continue
        chosen[cell] = re.sub(rf"\b{base}\b", cell, text, count=1)
    if missing:
        fail("no model for " + ", ".join(missing))

    # The cells stay out of the trace, so that it holds the netlists' nets alone.
    with open(arguments.out, "w") as out:
        out.write(f"`timescale {arguments.timescale}\n/* verilator tracing_off */\n")
        for path in sorted(set(given.values())):
            out.write(f'`include "{path}"\n')
        for cell in sorted(chosen):
            out.write(chosen[cell] + "\n\n")
    print(f"GATE_POWER_CELLS {len(chosen)} kit cells and {len(set(given.values()))} model files, {arguments.out}")


if __name__ == "__main__":
    main()
