#!/usr/bin/env python3
"""Where the wire of the second run went: spread of the placed cells, scan links, register trees and long nets."""

import argparse
import collections
import os
import re
import sys

from wire_classes import LAYERS, PASSING, REGISTER, Design, WireError, read_routed, table

BIN = 5000  # 5 um in database units
LOGIC = {"other logic", "placement buffer outputs", "register outputs", "hold buffer outputs", "port buffers and ports"}


def normal(name):
    return name.replace("/", ".")


def spread(design):
    """{region: (cells, cell area, occupied area, area of the cells' box)} in um2, by 5 um bins."""
    regions = collections.defaultdict(lambda: [0, 0, set(), [10 ** 12, 10 ** 12, 0, 0]])
    for name, (master, x0, y0, x1, y1) in design.placed.items():
        where = design.region((x0 + x1) // 2, (y0 + y1) // 2)
        entry = regions[where]
        entry[0] += 1
        entry[1] += (x1 - x0) * (y1 - y0)
        entry[2].add(((x0 + x1) // 2 // BIN, (y0 + y1) // 2 // BIN))
        box = entry[3]
        box[:] = [min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1)]
    square = design.units ** 2
    return {where: (cells, area / square, len(bins) * BIN * BIN / square, (box[2] - box[0]) * (box[3] - box[1]) / square)
            for where, (cells, area, bins, box) in regions.items()}


def scan_loads(design, net, seen=None):
    """The SI pins (and tile scan inputs) a net reaches through buffers, with the buffers' input pins on the way."""
    seen = seen if seen is not None else set()
    found = []
    for instance, master, pin, direction, x, y in design.nets[net][1]:
        if direction != "INPUT":
            continue
        if re.sub(r"\[\d+\]$", "", pin) in ("SI", "scan_in"):
            found.append((instance, pin, x, y))
        elif pin == "A" and design.passes(instance) and not master.startswith(("INV", "CKINV")):
            onward = design.terms[instance]["Y"]
            if onward not in seen:
                seen.add(onward)
                if scan_loads(design, onward, seen):
                    found.append((instance, pin, x, y))
    return found


def hpwl(points):
    if len(points) < 2:
        return 0
    xs, ys = zip(*points)
    return max(xs) - min(xs) + max(ys) - min(ys)


def scan_share(design, classes):
    """Half-perimeter wire of the scan link nets, with and without the pins that lead to a scan input."""
    total, functional, links, link_length = 0, 0, 0, 0
    for name, (kind, *_rest) in classes.items():
        if kind != "scan links":
            continue
        _, pins, ports = design.nets[name]
        scan = {(instance, pin) for instance, pin, _, _ in scan_loads(design, name)}
        every = [(pin[4], pin[5]) for pin in pins] + [(port[2], port[3]) for port in ports]
        rest = [(pin[4], pin[5]) for pin in pins if (pin[0], pin[2]) not in scan] + [(port[2], port[3]) for port in ports]
        total += hpwl(every)
        functional += hpwl(rest)
        driver = design.driver(name)
        for instance, pin, x, y in scan_loads(design, name):
            if pin == "SI" or pin.startswith("scan_in"):
                links += 1
                link_length += abs(x - driver[-2]) + abs(y - driver[-1])
    return total, functional, links, link_length


def scan_targets(design, net, seen=None):
    """The SI pins and tile scan inputs that a net reaches through buffers: (instance, pin, x, y)."""
    seen = seen if seen is not None else {net}
    found = []
    for instance, master, pin, direction, x, y in design.nets[net][1]:
        if direction != "INPUT":
            continue
        if pin == "SI" or pin.startswith("scan_in"):
            found.append((instance, pin, x, y))
        elif pin == "A" and design.passes(instance) and not master.startswith(("INV", "CKINV")):
            onward = design.terms[instance]["Y"]
            if onward not in seen:
                seen.add(onward)
                found += scan_targets(design, onward, seen)
    return found


def reaches_port(design, net, port, depth=4):
    """Whether a net meets the given output port directly or through a few buffers."""
    if any(each[0] == port for each in design.nets[net][2]):
        return True
    return depth > 0 and any(reaches_port(design, design.terms[pin[0]]["Y"], port, depth - 1) for pin in design.nets[net][1]
                             if pin[3] == "INPUT" and pin[2] == "A" and design.passes(pin[0]))


def chains(design):
    """{chain: (flip-flops, length)}, walked from each scan_in port; lengths from the driver of a link to its SI."""
    found = {}
    for name, (_, pins, ports) in design.nets.items():
        for port in ports:
            match = re.match(r"scan_in\[(\d+)\]$", port[0])
            if not match:
                continue
            chain, flops, length, net, seen = int(match[1]), 0, 0, name, set()
            x0, y0 = port[2], port[3]
            while net not in seen:
                seen.add(net)
                driver = design.driver(net)
                if driver is None:
                    raise WireError(f"{design.path}: {net} of chain {chain} has no single driver")
                if len(driver) == 6 and not design.passes(driver[0]) or len(driver) == 4:
                    x0, y0 = driver[-2:]
                loads = scan_targets(design, net)
                if not loads:
                    break
                if len(loads) > 1:
                    raise WireError(f"{design.path}: {net} of chain {chain} reaches {len(loads)} scan inputs")
                instance, pin, x, y = loads[0]
                length += abs(x - x0) + abs(y - y0)
                if pin == "SI":
                    flops += 1
                    net = design.terms[instance].get("QN") or design.terms[instance].get("Q")
                else:
                    net = design.terms[instance][pin.replace("scan_in", "scan_out")]
            if not reaches_port(design, net, f"scan_out[{chain}]"):
                raise WireError(f"{design.path}: chain {chain} ends on {net}, not at scan_out[{chain}]")
            found[chain] = (flops, length)
    if len(found) != 8:
        raise WireError(f"{design.path}: {len(found)} scan chains walked")
    return found


def roots(design):
    """{net: root}, where the root is the first driver behind a net's buffers and inverters: an instance or a port."""
    found = {}
    for name in design.nets:
        net, seen = name, set()
        while True:
            driver = design.driver(net)
            if driver is None:
                found[name] = None
                break
            if len(driver) == 6 and design.passes(driver[0]) and net not in seen:
                seen.add(net)
                net = design.terms[driver[0]]["A"]
                continue
            found[name] = driver
            break
    return found


def root_kind(design, driver):
    if driver is None:
        return "none"
    if len(driver) == 4:
        return "clock port" if driver[0] in ("clk", "pclk") else "input ports"
    instance, master = driver[0], driver[1]
    if master.startswith("TIE"):
        return "tie cells"
    if design.cells[instance][1] == "BLOCK":
        return "tile and SRAM outputs"
    if REGISTER.match(master):
        unit = normal(instance).split(".")[0]
        return "registers, u_derot_coef" if unit == "u_derot_coef" else "registers, other units"
    return "logic"


def register_trees(design, routed, classes):
    """{register: (nets, routed wire, box of the loads)} over the register's output, its inverters and buffers."""
    trees = {}
    for instance, (master, *_box) in design.placed.items():
        if not REGISTER.match(master):
            continue
        start = design.terms[instance].get("QN") or design.terms[instance].get("Q")
        if start is None:
            continue
        nets, ahead, loads, wire = set(), [start], [], 0
        while ahead:
            net = ahead.pop()
            if net in nets:
                continue
            nets.add(net)
            wire += sum(routed[net].values()) if routed is not None else 0
            for load, load_master, pin, direction, x, y in design.nets[net][1]:
                if direction != "INPUT":
                    continue
                if pin == "A" and design.passes(load):
                    ahead.append(design.terms[load]["Y"])
                elif pin not in ("SI",):
                    loads.append((x, y))
        trees[normal(instance)] = (len(nets), wire, hpwl(loads), len(loads))
    return trees


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--nets", required=True, help="folder of dump_nets.tcl files")
    parser.add_argument("--runs", nargs=2, required=True, metavar="LABEL=FINAL", help="two runs: a label and the final results folder")
    parser.add_argument("--out", required=True, help="file for the tables")
    options = parser.parse_args()
    runs = [given.split("=", 1) for given in options.runs]
    (old, _), (new, _) = runs
    out = open(options.out, "w")

    designs, routed = {}, {}
    for label, final in runs:
        for stage in ("place", "final"):
            design = Design(os.path.join(options.nets, f"{stage}_{label}.tsv"))
            designs[stage, label] = (design, design.classify()[0])
        routed[label] = read_routed(os.path.join(final, "6_final.def"))
    units = designs["final", old][0].units

    # spread of the placed cells
    for stage in ("place", "final"):
        spreads = {label: spread(designs[stage, label][0]) for label in (old, new)}
        rows = []
        for where in ("west band", "strips", "middle channel", "between tiles", "east band"):
            row = [where]
            for label in (old, new):
                cells, area, occupied, box = spreads[label].get(where, (0, 0, 0, 0))
                row += [f"{cells:,}", f"{area:,.0f}", f"{occupied:,.0f}", f"{100 * area / occupied:.1f}" if occupied else "-"]
            rows.append(row)
        table(f"cells by region at {stage}: count, cell area, area of the 5 um bins they occupy (um2) and density (%)",
              ["region"] + [f"{what} {label}" for label in (old, new) for what in ("cells", "area", "bins", "density")], rows, out)

    # half-perimeter wire by class and region at placement
    regions = ("west band", "strips", "middle channel", "between tiles", "east band")
    for label in (old, new):
        design, classes = designs["place", label]
        totals = collections.defaultdict(collections.Counter)
        for name, (kind, where, fanout, length) in classes.items():
            totals[kind][where] += length
        rows = [[kind] + [f"{totals[kind][where] / units:,.0f}" for where in regions] for kind in totals if kind != "unconnected"]
        table(f"half-perimeter wire at placement by class and region of the driver, {label}, um", ["class", *regions], rows, out)

    # logic nets of like fanout
    buckets = [(1, 1), (2, 3), (4, 7), (8, 15), (16, 10 ** 6)]
    for stage in ("place", "final"):
        rows = []
        for low, high in buckets:
            row = [f"{low}" if low == high else f"{low} to {high}" if high < 10 ** 6 else f"{low} and more"]
            for label in (old, new):
                design, classes = designs[stage, label]
                picked = [name for name, (kind, _, fanout, _) in classes.items() if kind in LOGIC and low <= fanout <= high]
                length = sum(classes[name][3] for name in picked)
                wire = sum(sum(routed[label][name].values()) for name in picked) if stage == "final" else None
                row += [f"{len(picked):,}", f"{length / units / max(1, len(picked)):.2f}"]
                if wire is not None:
                    row += [f"{wire / units / max(1, len(picked)):.2f}", f"{wire / units:,.0f}"]
            rows.append(row)
        header = ["loads"]
        for label in (old, new):
            header += [f"nets {label}", f"hpwl/net {label}"] + ([f"wire/net {label}", f"wire {label}"] if stage == "final" else [])
        table(f"logic nets (not clock, tie, scan, tile or SRAM) by loads at {stage}, um", header, rows, out)

    # scan links
    rows = []
    for stage in ("place", "final"):
        row = [stage]
        for label in (old, new):
            design, classes = designs[stage, label]
            total, functional, links, link_length = scan_share(design, classes)
            row += [f"{links:,}", f"{link_length / units:,.0f}", f"{total / units:,.0f}", f"{(total - functional) / units:,.0f}"]
        rows.append(row)
    table("scan link nets: links, driver to SI distance, half-perimeter wire with and without the pins toward SI, um",
          ["stage"] + [f"{what} {label}" for label in (old, new) for what in ("links", "distance", "hpwl", "scan part")], rows, out)
    rows = []
    walked = {label: chains(designs["place", label][0]) for label in (old, new)}
    walked_final = {label: chains(designs["final", label][0]) for label in (old, new)}
    for chain in range(8):
        row = [str(chain)]
        for label in (old, new):
            flops, length = walked[label][chain]
            row += [f"{flops:,}", f"{length / units:,.0f}", f"{walked_final[label][chain][1] / units:,.0f}"]
        rows.append(row)
    table("scan chains walked from scan_in: flip-flops, driver to SI distance at placement and final, um",
          ["chain"] + [f"{what} {label}" for label in (old, new) for what in ("flops", "placed", "final")], rows, out)

    # register trees
    trees = {label: register_trees(designs["final", label][0], routed[label], designs["final", label][1]) for label in (old, new)}
    both = set(trees[old]) & set(trees[new])
    gone = sorted(set(trees[old]) - set(trees[new]))
    added = sorted(set(trees[new]) - set(trees[old]))
    out.write(f"\nregisters: {len(trees[old]):,} in {old}, {len(trees[new]):,} in {new}, {len(both):,} in both, "
              f"{len(gone)} in {old} alone, {len(added)} in {new} alone\n")
    rows = []
    for label, names in ((old, both), (new, both), (old, gone), (new, added)):
        picked = [trees[label][name] for name in names]
        rows.append([f"{label}, {'in both' if names is both else 'in one run'}", f"{len(picked):,}",
                     f"{sum(entry[3] for entry in picked):,}", f"{sum(entry[1] for entry in picked) / units:,.0f}",
                     f"{sum(entry[2] for entry in picked) / units:,.0f}"])
    table("register output trees (output, inverters and buffers): registers, loads, routed wire, half-perimeter of the loads, um",
          ["registers", "count", "loads", "wire", "loads' hpwl"], rows, out)
    changes = sorted(both, key=lambda name: trees[new][name][1] - trees[old][name][1], reverse=True)
    rows = [[name, f"{trees[old][name][3]}", f"{trees[new][name][3]}", f"{trees[old][name][1] / units:.1f}",
             f"{trees[new][name][1] / units:.1f}", f"{trees[old][name][2] / units:.1f}", f"{trees[new][name][2] / units:.1f}"]
            for name in changes[:15]]
    table("register output trees that grew most", ["register", f"loads {old}", f"loads {new}", f"wire {old}", f"wire {new}",
                                                   f"box {old}", f"box {new}"], rows, out)
    grown = [trees[new][name][3] - trees[old][name][3] for name in both]
    out.write(f"\nregisters in both runs with more loads in {new}: {sum(1 for step in grown if step > 0)}, "
              f"fewer: {sum(1 for step in grown if step < 0)}; wire of their trees "
              f"{sum(trees[old][name][1] for name in both) / units:,.0f} um in {old} and {sum(trees[new][name][1] for name in both) / units:,.0f} um in {new}\n")
    for label, names in ((old, gone), (new, added)):
        prefixes = collections.Counter(re.sub(r"\\?\[\d+\\?\]", "[]", name) for name in names)
        out.write(f"registers in {label} alone, by name: " + ", ".join(f"{name} {count}" for name, count in prefixes.most_common(12)) + "\n")

    # routed wire by the root of each net's buffers and inverters
    kinds = ["clock port", "registers, u_derot_coef", "registers, other units", "logic", "tie cells",
             "tile and SRAM outputs", "input ports", "none"]
    totals, counts = {}, {}
    for label in (old, new):
        design, classes = designs["final", label]
        totals[label], counts[label] = collections.Counter(), collections.Counter()
        found = roots(design)
        for name, driver in found.items():
            kind = root_kind(design, driver)
            totals[label][kind] += sum(routed[label][name].values())
            counts[label][kind] += 1
    rows = [[kind, f"{counts[old][kind]:,}", f"{counts[new][kind]:,}", f"{totals[old][kind] / units:,.0f}",
             f"{totals[new][kind] / units:,.0f}", f"{(totals[new][kind] - totals[old][kind]) / units:+,.0f}"]
            for kind in kinds if counts[old][kind] or counts[new][kind]]
    rows.append(["total", f"{sum(counts[old].values()):,}", f"{sum(counts[new].values()):,}", f"{sum(totals[old].values()) / units:,.0f}",
                 f"{sum(totals[new].values()) / units:,.0f}", f"{(sum(totals[new].values()) - sum(totals[old].values())) / units:+,.0f}"])
    table("routed wire by the root behind each net's buffers and inverters, um",
          ["root", f"nets {old}", f"nets {new}", old, new, "change"], rows, out)

    # register trees by group of like names
    groups = {}
    for label in (old, new):
        groups[label] = collections.defaultdict(lambda: [0, 0, 0])
        for name, (nets, wire, box, loads) in trees[label].items():
            group = re.sub(r"\\?\[\d+\\?\]", "[]", name)
            group = re.sub(r"\$_\w+$", "", group)
            entry = groups[label][group]
            entry[0] += 1
            entry[1] += loads
            entry[2] += wire
    names = set(groups[old]) | set(groups[new])
    ranked = sorted(names, key=lambda group: abs(groups[new].get(group, [0, 0, 0])[2] - groups[old].get(group, [0, 0, 0])[2]), reverse=True)
    rows = []
    for group in ranked[:20]:
        before, after = groups[old].get(group, [0, 0, 0]), groups[new].get(group, [0, 0, 0])
        rows.append([group[:58], f"{before[0]}", f"{after[0]}", f"{before[1]:,}", f"{after[1]:,}", f"{before[2] / units:,.0f}",
                     f"{after[2] / units:,.0f}", f"{(after[2] - before[2]) / units:+,.0f}"])
    table("register output trees by group of like names, largest changes, um",
          ["registers", f"count {old}", f"count {new}", f"loads {old}", f"loads {new}", f"wire {old}", f"wire {new}", "change"], rows, out)

    # long nets
    rows = []
    for low, high in [(0, 10), (10, 25), (25, 50), (50, 100), (100, 10 ** 6)]:
        row = [f"{low} to {high}" if high < 10 ** 6 else f"{low} and more"]
        for label in (old, new):
            lengths = [sum(layers.values()) / units for layers in routed[label].values()]
            picked = [length for length in lengths if low <= length < high]
            row += [f"{len(picked):,}", f"{sum(picked):,.0f}"]
        rows.append(row)
    table("routed nets by length, um", ["length"] + [f"{what} {label}" for label in (old, new) for what in ("nets", "wire")], rows, out)
    for label in (old, new):
        design, classes = designs["final", label]
        longest = sorted(routed[label], key=lambda name: sum(routed[label][name].values()), reverse=True)[:12]
        rows = []
        for name in longest:
            driver = design.driver(name)
            rows.append([name[:60], classes[name][0], classes[name][1], str(classes[name][2]),
                         f"{sum(routed[label][name].values()) / units:.1f}", f"{classes[name][3] / units:.1f}",
                         f"{driver[0][:40]} {driver[1] if len(driver) == 6 else 'port'}"])
        table(f"longest routed nets, {label}", ["net", "class", "region", "loads", "wire", "hpwl", "driver"], rows, out)
    out.close()
    with open(options.out) as stream:
        sys.stdout.write(stream.read())


if __name__ == "__main__":
    try:
        main()
    except WireError as error:
        print(f"FAIL wire_detail: {error}")
        sys.exit(1)
