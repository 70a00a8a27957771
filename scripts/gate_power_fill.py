#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from collections import Counter

PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)\w*_ASAP7_75t_(R|L|SL)$")
VT_LIBERTY = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CORNERS = ("TT", "SS")


def fail(message):
    print(f"GATE_POWER_FILL FAIL {message}")
    sys.exit(1)


def read(path):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            return stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def physical_cells(def_path):
    text = read(def_path)
    match = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        fail(f"{def_path}: no COMPONENTS section")
    counts = Counter()
    for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", match.group(1), re.M):
        if PHYSICAL.match(master):
            counts[master] += 1
    if not counts:
        fail(f"{def_path}: no fill, decap or tap cells")
    return counts


def device_pairs(text, name):
    """pairs of transistors in the kit's netlist of the cell, None where it has no subcircuit"""
    match = re.search(rf"^\.subckt {re.escape(name)} .*?^\.ends", text, re.M | re.S)
    if not match:
        return None
    nmos = len(re.findall(r"^M\S+(?:\s+\S+){4}\s+nmos_", match.group(0), re.M))
    pmos = len(re.findall(r"^M\S+(?:\s+\S+){4}\s+pmos_", match.group(0), re.M))
    if nmos != pmos:
        fail(f"{name} has {nmos} n and {pmos} p devices")
    return nmos


def liberty_leakage(path, cell):
    """mean leakage to VDD over the states of the cell, in W"""
    text = read(path)
    unit = re.search(r'leakage_power_unit\s*:\s*"1(pW|nW|uW)"', text)
    start = text.find(f"cell ({cell})")
    if not unit or start < 0:
        fail(f"{path}: no leakage unit or no {cell}")
    end = re.compile(r"^\s*pin \(", re.M).search(text, start)
    body = text[start:end.start() if end else len(text)]
    values = [float(value) for value, pin in re.findall(
        r"leakage_power \(\) \{\s*value : ([0-9.eE+-]+);\s*when : \"[^\"]*\";\s*related_pg_pin : (\w+);", body)
        if pin == "VDD"]
    if not values:
        fail(f"{path}: no leakage of {cell}")
    return sum(values) / len(values) * {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6}[unit.group(1)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defs", nargs="+", required=True, help="LEVEL=DEF, the tile's as 'tile'")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--pdk", required=True, help="the ASAP7 kit, whose netlist/ holds the cells' transistors")
    parser.add_argument("--liberty", required=True, help="folder of the NLDM views")
    parser.add_argument("--corners", default="TT SS")
    arguments = parser.parse_args()

    levels = {}
    for item in arguments.defs:
        level, _, path = item.partition("=")
        levels[level] = physical_cells(path)
    if "tile" not in levels or "top" not in levels:
        fail("give top=DEF and tile=DEF")
    masters = sorted(set().union(*levels.values()))

    # A decap holds cross-coupled pairs whose devices are on with source and drain on one rail, so it leaks through
    # its gates and junctions alone. The kit gives it no Liberty view. Each pair is bounded here by the mean leakage
    # of an INVx1 of its threshold, which also has a subthreshold path between the rails.
    pairs = {}
    for vt in ("R", "L", "SL"):
        netlist = read(os.path.join(arguments.pdk, f"netlist/asap7sc7p5t_28_{vt}.sp"))
        for master in masters:
            if master.endswith(f"_75t_{vt}"):
                pairs[master] = device_pairs(netlist, master)
                if pairs[master] is None:
                    print(f"GATE_POWER_FILL {master} has no devices in the kit's netlist")
                elif pairs[master] == 0:
                    fail(f"{master} has a subcircuit without devices")
    for corner in arguments.corners.split():
        if corner not in CORNERS:
            fail(f"no corner {corner}")
        bound = {}
        for vt in ("R", "L", "SL"):
            library = os.path.join(arguments.liberty,
                                   f"asap7sc7p5t_INVBUF_{VT_LIBERTY[vt]}_{corner}_nldm_220122.lib.gz")
            bound[vt] = liberty_leakage(library, f"INVx1_ASAP7_75t_{vt}")
            print(f"GATE_POWER_FILL {corner} INVx1_ASAP7_75t_{vt} leakage_pw {bound[vt] * 1e12:.2f}")
        totals = {}
        for level, counts in levels.items():
            decaps = sum(count for master, count in counts.items() if pairs[master])
            devices = sum(count * pairs[master] for master, count in counts.items() if pairs[master])
            totals[level] = sum(count * pairs[master] * bound[PHYSICAL.match(master).group(2)]
                                for master, count in counts.items() if pairs[master])
            others = sum(count for master, count in counts.items() if not pairs[master])
            print(f"GATE_POWER_FILL {corner} {level} decaps {decaps} pairs {devices} bound_uw "
                  f"{totals[level] * 1e6:.2f} fill_and_tap {others}")
        block = totals["top"] + arguments.tiles * totals["tile"]
        print(f"GATE_POWER_FILL {corner} block bound_uw {block * 1e6:.2f}")
    print("GATE_POWER_FILL PASS")


if __name__ == "__main__":
    main()
