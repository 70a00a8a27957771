#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib

LINE = re.compile(r"^GATE_POWER (\S+) (\S+) (\S+) (\S+) internal_mw (\S+) switching_mw (\S+) leakage_mw (\S+) "
                  r"total_mw (\S+)$")
OTHER = re.compile(r"^GATE_POWER_(DESIGN|NETS|WINDOW|MACROS) ")
MACROS = re.compile(r"^GATE_POWER_MACROS cpr_top \S+ (.*)$")
TOP_GROUPS = ["clock_tree", "registers", "logic", "sram", "tile_nets"]
TILE_GROUPS = ["clock_tree", "registers", "logic"]
TILES = [f"u_tile_{index}" for index in range(8)]


def fail(message):
    print(f"GATE_POWER_SUMMARY FAIL {message}")
    sys.exit(1)


def read_log(path, level, corner):
    figures = {}
    passed = False
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        for line in stream:
            line = line.rstrip("\n")
            if line.startswith("GATE_POWER FAIL"):
                fail(f"{path}: {line}")
            if line == f"GATE_POWER PASS {level} {corner}":
                passed = True
                continue
            match = LINE.match(line)
            if not match:
                if line.startswith("GATE_POWER") and not OTHER.match(line):
                    fail(f"{path}: unparsed line {line}")
                continue
            if match.group(1) != level or match.group(2) != corner:
                fail(f"{path}: line for {match.group(1)} {match.group(2)}, expected {level} {corner}")
            values = [float(value) for value in match.group(5, 6, 7, 8)]
            if abs(values[0] + values[1] + values[2] - values[3]) > 1e-3 * max(1.0, values[3]):
                fail(f"{path}: parts of {match.group(3)} {match.group(4)} do not add up")
            figures[(match.group(3), match.group(4))] = values[3]
    if not passed:
        fail(f"{path}: no pass line, the session did not finish")
    return figures


def figure(figures, window, scope, group, path):
    key = (f"{window}:{scope}", group)
    if key not in figures:
        fail(f"{path}: no {group} figure for {window}:{scope}")
    return figures[key]


def block(work, corner, window):
    top_path = f"{work}/top_{corner}.log"
    tile_path = f"{work}/tile_{corner}.log"
    top_log = read_log(top_path, "cpr_top", corner)
    tile_log = read_log(tile_path, "cpr_tile", corner)
    top = {group: figure(top_log, window, "top", group, top_path) for group in TOP_GROUPS + ["total"]}
    parts = sum(top[group] for group in TOP_GROUPS)
    if abs(parts - top["total"]) > 1e-3 * max(1.0, top["total"]):
        fail(f"{top_path}: groups add up to {parts:.4f} mW, total {top['total']:.4f} mW")
    tiles = {scope: {group: figure(tile_log, window, scope, group, tile_path) for group in TILE_GROUPS + ["total", "sram"]}
             for scope in TILES}
    for scope, groups in tiles.items():
        parts = sum(groups[group] for group in TILE_GROUPS + ["sram"])
        if abs(parts - groups["total"]) > 1e-3 * max(1.0, groups["total"]):
            fail(f"{tile_path}: groups of {scope} add up to {parts:.4f} mW, total {groups['total']:.4f} mW")
    return top, tiles


def signoff_figures(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if report.get("verdict") != "PASS":
        fail(f"{path}: verdict {report.get('verdict')}")
    names = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    figures = report.get("figures", {})
    if any(name not in figures for name in names):
        fail(f"{path}: no power figures")
    return {name: figures[name] for name in names}


def macro_allowance(limits, log):
    try:
        with open(limits, "rb") as stream:
            given = tomllib.load(stream).get("power", {}).get("macro_mw", {})
    except (OSError, ValueError) as error:
        fail(f"cannot read {limits}: {error}")
    counts = None
    try:
        for line in open(log):
            match = MACROS.match(line.rstrip("\n"))
            if match:
                fields = match.group(1).split()
                counts = dict(zip(fields[0::2], (int(count) for count in fields[1::2])))
    except (OSError, ValueError) as error:
        fail(f"cannot read the macros of {log}: {error}")
    if counts is None:
        fail(f"{log}: no macro count")
    for master in given:
        if master not in counts:
            fail(f"{limits}: power.macro_mw names {master}, which the top does not hold")
    allowance = sum(milliwatts * counts[master] for master, milliwatts in given.items())
    print(f"GATE_POWER_ALLOWANCE {allowance:.3f} mW from power.macro_mw of {limits}")
    return allowance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder with top_CORNER.log and tile_CORNER.log")
    parser.add_argument("--corners", default="TT SS")
    parser.add_argument("--instances", type=int, default=32, help="instances of the block in the DSP")
    parser.add_argument("--signoff-top", help="sign-off's report.json of the top")
    parser.add_argument("--signoff-tile", help="sign-off's report.json of the tile")
    parser.add_argument("--signoff-corner", default="TT")
    parser.add_argument("--signoff-limits", help="sign-off's limits of the top, whose power.macro_mw is added to "
                        "the SRAMs' Liberty power")
    arguments = parser.parse_args()

    print(f"{'corner':6} {'level':8} {'clock':>8} {'regs':>8} {'logic':>8} {'SRAMs':>8} {'tile nets':>9} {'total':>8}")
    for corner in arguments.corners.split():
        top, tiles = block(arguments.work, corner, "sustained")
        sums = {group: sum(tiles[scope][group] for scope in TILES) for group in TILE_GROUPS + ["total"]}
        total = top["total"] + sums["total"]
        print(f"{corner:6} {'top':8} {top['clock_tree']:8.2f} {top['registers']:8.2f} {top['logic']:8.2f} "
              f"{top['sram']:8.2f} {top['tile_nets']:9.3f} {top['total']:8.2f}")
        print(f"{corner:6} {'8 tiles':8} {sums['clock_tree']:8.2f} {sums['registers']:8.2f} {sums['logic']:8.2f} "
              f"{'':8} {'':9} {sums['total']:8.2f}")
        spread = [tiles[scope]["total"] for scope in TILES]
        print(f"GATE_POWER_TILES {corner} sustained tile_mw {min(spread):.3f} to {max(spread):.3f}")
        print(f"GATE_POWER_BLOCK {corner} sustained block_mw {total:.2f} tiles_share {sums['total'] / total:.3f} "
              f"instances {arguments.instances} total_w {total * arguments.instances / 1000:.3f}")

    # Sign-off averages over the whole workload run at one corner and counts each tile with the figure of its own
    # run, which is u_tile_7 in the top's bench.
    if arguments.signoff_top or arguments.signoff_tile:
        if not (arguments.signoff_top and arguments.signoff_tile and arguments.signoff_limits):
            fail("give --signoff-top, --signoff-tile and --signoff-limits")
        corner = arguments.signoff_corner
        allowance = macro_allowance(arguments.signoff_limits, f"{arguments.work}/top_{corner}.log")
        top, tiles = block(arguments.work, corner, "run")
        signoff_top = signoff_figures(arguments.signoff_top)
        signoff_tile = signoff_figures(arguments.signoff_tile)
        tile = tiles["u_tile_7"]
        own = top["clock_tree"] + top["registers"] + top["logic"]
        signoff_own = signoff_top["clock_power_mw"] + signoff_top["sequential_power_mw"] + \
            signoff_top["combinational_power_mw"]
        total = top["total"] + sum(tiles[scope]["total"] for scope in TILES)
        comparable = total + allowance
        rows = [
            ("tile u_tile_7 clock tree", tile["clock_tree"], signoff_tile["clock_power_mw"]),
            ("tile u_tile_7 registers", tile["registers"], signoff_tile["sequential_power_mw"]),
            ("tile u_tile_7 logic", tile["logic"], signoff_tile["combinational_power_mw"]),
            ("tile u_tile_7 total", tile["total"], signoff_tile["power_mw"]),
            ("top cells", own, signoff_own),
            ("SRAMs and tile nets", top["sram"] + top["tile_nets"],
             signoff_top["macro_power_mw"] - 8 * signoff_tile["power_mw"] - allowance),
            ("block with SRAM allowance", comparable, signoff_top["power_mw"]),
        ]
        print(f"whole run at {corner}, this flow against sign-off (mW)")
        for name, ours, theirs in rows:
            print(f"GATE_POWER_SIGNOFF {name.replace(' ', '_')} this {ours:.3f} signoff {theirs:.3f} "
                  f"ratio {ours / theirs:.4f}")
    print("GATE_POWER_SUMMARY PASS")


if __name__ == "__main__":
    main()
