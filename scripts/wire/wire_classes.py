#!/usr/bin/env python3
"""Wire of the top's signal nets by class, region and layer, at placement, global route and the final layout of two runs."""

import argparse
import collections
import csv
import os
import re
import sys

CLOCK_PORTS = {"clk", "pclk"}
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
SCAN_INPUTS = {"SI", "scan_in"}
SCAN_ENABLES = {"SE", "scan_en"}
PASSING = re.compile(r"^(BUF|HB|INV|CKINV)")
REGISTER = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
TIE = re.compile(r"^TIE(HI|LO)")
LAYERS = [f"M{level}" for level in range(1, 10)]

# net classes, first match wins
CLASSES = [
    "clock",
    "tie",
    "scan links",
    "scan enable",
    "tile and SRAM pins",
    "hold buffer outputs",
    "register outputs",
    "placement buffer outputs",
    "port buffers and ports",
    "other logic",
]

# inserted cells by name, as in scripts/report_cells.py
INSERTED = [
    (re.compile(r"^hold\d*$"), "hold"),
    (re.compile(r"^place\d*$"), "placement"),
    (re.compile(r"^(input|output)\d*$|^scan_port_"), "port"),
    (re.compile(r"^(rebuffer|split|clone)\d*$"), "setup"),
    (re.compile(r"^(wire|load_slew|max_cap|fanout|max_length)\d*$"), "design rule"),
]


class WireError(Exception):
    pass


def bare(name):
    return name.replace("\\", "")


class Design:
    """Nets, pins and macros of one dump_nets.tcl file."""

    def __init__(self, path):
        self.path = path
        self.nets = {}  # name: (sigtype, pins, ports)
        self.macros = {}
        self.placed = {}  # instance: (master, box) of every placed cell but fill, taps and macros
        self.cells = {}  # instance: (master, type)
        self.terms = collections.defaultdict(dict)  # instance: {pin: net}
        self.units = None
        count = None
        net = None
        with open(path) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind == "net":
                    net = bare(fields[1])
                    if net in self.nets:
                        raise WireError(f"{path}: net {net} twice")
                    self.nets[net] = (fields[2], [], [])
                elif kind == "pin":
                    instance, master, master_type, pin, direction, x, y = fields[1:]
                    instance = bare(instance)
                    self.nets[net][1].append((instance, master, pin, direction, int(x), int(y)))
                    self.cells[instance] = (master, master_type)
                    self.terms[instance][pin] = net
                elif kind == "port":
                    name, direction, x, y = fields[1:]
                    self.nets[net][2].append((bare(name), direction, int(x), int(y)))
                elif kind == "cell":
                    self.placed[bare(fields[1])] = (fields[2], *map(int, fields[3:7]))
                elif kind == "macro":
                    self.macros[bare(fields[1])] = (fields[2], *map(int, fields[3:7]))
                elif kind == "units":
                    self.units = int(fields[1])
                elif kind == "die":
                    self.die = tuple(map(int, fields[1:5]))
                elif kind == "nets":
                    count = int(fields[1])
                else:
                    raise WireError(f"{path}: cannot read the line {line.strip()[:80]}")
        if count is None or count != len(self.nets) or not self.units:
            raise WireError(f"{path} is cut short ({len(self.nets)} nets read, {count} written)")
        self._bands()

    def _bands(self):
        tiles = [box for master, *box in self.macros.values() if master == "cpr_tile"]
        if len(tiles) != 8:
            raise WireError(f"{self.path}: {len(tiles)} tiles")
        self.array_left = min(box[0] for box in tiles)
        self.array_right = max(box[2] for box in tiles)
        middle_low = sorted(box[3] for box in tiles)[0]
        middle_high = sorted(box[1] for box in tiles)[-1]
        if middle_high <= middle_low:
            raise WireError(f"{self.path}: no middle channel between the tile rows")
        self.middle = (middle_low, middle_high)
        self.strips = (min(box[1] for box in tiles), max(box[3] for box in tiles))

    def region(self, x, y):
        if x < self.array_left:
            return "west band"
        if x >= self.array_right:
            return "east band"
        if self.middle[0] <= y <= self.middle[1]:
            return "middle channel"
        if y < self.strips[0] or y > self.strips[1]:
            return "strips"
        return "between tiles"

    def driver(self, net):
        _, pins, ports = self.nets[net]
        drivers = [pin for pin in pins if pin[3] == "OUTPUT"] + [port for port in ports if port[1] == "INPUT"]
        return drivers[0] if len(drivers) == 1 else None

    def inserted(self, instance):
        # a hierarchical netlist gives an inserted cell the path of its module
        leaf = instance.rsplit("/", 1)[-1]
        for pattern, kind in INSERTED:
            if pattern.match(leaf):
                return kind
        return None

    def passes(self, instance):
        master, _ = self.cells[instance]
        return bool(PASSING.match(master)) and "A" in self.terms[instance] and "Y" in self.terms[instance]

    def clock_nets(self):
        """Nets from a clock port through buffers and inverters, and nets the database marks CLOCK."""
        found = {name for name, (sigtype, _, _) in self.nets.items() if sigtype == "CLOCK"}
        marked = len(found)
        ahead = [name for name, (_, _, ports) in self.nets.items() if any(port[0] in CLOCK_PORTS for port in ports)]
        if len(ahead) != len(CLOCK_PORTS):
            raise WireError(f"{self.path}: {len(ahead)} nets on the clock ports")
        while ahead:
            net = ahead.pop()
            found.add(net)
            for instance, master, pin, direction, _, _ in self.nets[net][1]:
                if direction == "INPUT" and pin == "A" and self.passes(instance):
                    onward = self.terms[instance]["Y"]
                    if onward not in found:
                        ahead.append(onward)
        for name in found:
            loads = [pin for pin in self.nets[name][1] if pin[3] == "INPUT"]
            if not any(pin[2] in CLOCK_PINS or self.passes(pin[0]) for pin in loads):
                raise WireError(f"{self.path}: clock net {name} reaches no clock pin")
        return found, marked

    def behind(self, pins):
        """Nets that reach the given input pins through buffers alone, with the buffers between."""
        found = set()
        ahead = [net for name, (_, pins_of, _) in self.nets.items() for net in [name]
                 if any(re.sub(r"\[\d+\]$", "", pin[2]) in pins and pin[3] == "INPUT" for pin in pins_of)]
        while ahead:
            net = ahead.pop()
            if net in found:
                continue
            found.add(net)
            driver = self.driver(net)
            if driver and len(driver) == 6 and self.passes(driver[0]) and not self.cells[driver[0]][0].startswith(("INV", "CKINV")):
                ahead.append(self.terms[driver[0]]["A"])
        return found

    def classify(self):
        """{net: (class, region, fanout, hpwl)} and the count of nets the database marks CLOCK."""
        clock, marked = self.clock_nets()
        scan = self.behind(SCAN_INPUTS)
        enable = self.behind(SCAN_ENABLES)
        if not scan or not enable:
            raise WireError(f"{self.path}: {len(scan)} scan link nets, {len(enable)} scan enable nets")
        table = {}
        for name, (sigtype, pins, ports) in self.nets.items():
            points = [(pin[4], pin[5]) for pin in pins] + [(port[2], port[3]) for port in ports]
            if len(points) < 2:
                table[name] = ("unconnected", "none", 0, 0)
                continue
            xs, ys = zip(*points)
            hpwl = max(xs) - min(xs) + max(ys) - min(ys)
            driver = self.driver(name)
            if driver is None:
                raise WireError(f"{self.path}: net {name} has {'no' if not pins else 'more than one'} driver")
            where = self.region(*driver[-2:])
            master = driver[1] if len(driver) == 6 else ""
            inserted = self.inserted(driver[0]) if len(driver) == 6 else None
            macro_pins = any(self.cells[pin[0]][1] == "BLOCK" for pin in pins)
            if name in clock:
                kind = "clock"
            elif TIE.match(master):
                kind = "tie"
            elif name in scan:
                kind = "scan links"
            elif name in enable:
                kind = "scan enable"
            elif macro_pins:
                kind = "tile and SRAM pins"
            elif inserted == "hold":
                kind = "hold buffer outputs"
            elif REGISTER.match(master):
                kind = "register outputs"
            elif inserted == "placement":
                kind = "placement buffer outputs"
            elif inserted == "port" or len(driver) == 4 or any(port[1] == "OUTPUT" for port in ports):
                kind = "port buffers and ports"
            else:
                kind = "other logic"
            table[name] = (kind, where, len(pins) + len(ports) - 1, hpwl)
        return table, marked


def read_routed(path):
    """{net: {layer: length}} in database units, from the ROUTED paths of a DEF, as the sign-off's wire length is read."""
    lengths = {}
    with open(path) as stream:
        text = stream.read()
    found = re.search(r"^NETS (\d+) ;$(.*?)^END NETS$", text, re.M | re.S)
    if not found:
        raise WireError(f"{path} has no NETS section")
    entries = [entry for entry in re.split(r"\s;$", found[2], flags=re.M) if entry.strip()]
    if len(entries) != int(found[1]):
        raise WireError(f"{path}: {len(entries)} nets read, {found[1]} declared")
    for entry in entries:
        head, *paths = re.split(r"\n\s+(?:NEW|\+ (?:ROUTED|FIXED|COVER|NOSHIELD)) ", entry)
        if not head.strip().startswith("- "):
            raise WireError(f"{path}: cannot read the net {head.strip()[:80]}")
        name = bare(head.split()[1])
        layers = collections.Counter()
        for route in paths:
            words = re.findall(r"\([^)]*\)|\S+", route.split(" + ")[0])
            layer, last, drawn = words[0], None, True
            if layer not in LAYERS:
                raise WireError(f"{path}: net {name} has a path on {layer}")
            for word in words[1:]:
                if word[0] == "(":
                    x, y, *_ = word.split()[1:-1]
                    point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                    if last and drawn and last != point:
                        if last[0] != point[0] and last[1] != point[1]:
                            raise WireError(f"{path}: net {name} has a diagonal wire")
                        layers[layer] += abs(point[0] - last[0]) + abs(point[1] - last[1])
                    last, drawn = point, True
                elif word == "RECT":
                    break
                elif word == "VIRTUAL":
                    drawn = False
                elif word in ("TAPER", "MASK"):
                    continue
                elif re.match(r"^(VIA\d+|TAPERRULE|\w+)$", word):
                    continue
                else:
                    raise WireError(f"{path}: net {name}: cannot read {word}")
        lengths[name] = layers
    return lengths


def read_guides(path, gcell):
    """{net: {layer: length}} in database units: a guide box n cells long stands for n - 1 cells of wire."""
    lengths = {}
    with open(path) as stream:
        lines = [line.strip() for line in stream]
    at = 0
    while at < len(lines):
        name = lines[at]
        if not name:
            at += 1
            continue
        if lines[at + 1] != "(":
            raise WireError(f"{path}: line {at + 2} should open the guides of {name}")
        layers = lengths.setdefault(bare(name), collections.Counter())
        at += 2
        while lines[at] != ")":
            x0, y0, x1, y1, layer = lines[at].split()
            dx, dy = int(x1) - int(x0), int(y1) - int(y0)
            # a box is one cell wide, or a little wider in the last cell at the die's edge
            if not gcell <= min(dx, dy) < 2 * gcell:
                raise WireError(f"{path}: guide {lines[at]} of {name} is not one cell wide")
            layers[layer] += max(dx, dy) - min(dx, dy)
            at += 1
        at += 1
    return lengths


def summed(rows, key, value):
    totals = collections.Counter()
    for row in rows:
        totals[key(row)] += value(row)
    return totals


def table(title, header, rows, out):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    out.write(f"\n{title}\n\n{rule}\n")
    out.write("  ".join(str(cell).ljust(width) if at == 0 else str(cell).rjust(width)
                        for at, (cell, width) in enumerate(zip(header, widths))).rstrip() + "\n")
    out.write(rule + "\n")
    for row in rows:
        out.write("  ".join(str(cell).ljust(width) if at == 0 else str(cell).rjust(width)
                            for at, (cell, width) in enumerate(zip(row, widths))).rstrip() + "\n")
    out.write(rule + "\n")


def microns(value, units):
    return f"{value / units:,.0f}"


def delta(new, old, units):
    return f"{(new - old) / units:+,.0f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--nets", required=True, help="folder of dump_nets.tcl files (place_, grt_, final_ and the run's label)")
    parser.add_argument("--runs", nargs=2, required=True, metavar="LABEL=ROUTE:FINAL",
                        help="two runs: a label, the route results folder (route.guide) and the final one (6_final.def)")
    parser.add_argument("--gcell", type=int, required=True, help="global route cell in database units")
    parser.add_argument("--out", required=True, help="folder for tables.txt and one nets_<stage>_<label>.csv a stage")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    runs = []
    for given in options.runs:
        label, folders = given.split("=", 1)
        route, final = folders.split(":")
        runs.append((label, route, final))

    results = {}
    for label, route, final in runs:
        stages = {}
        for stage in ("place", "cts", "grt", "final"):
            design = Design(os.path.join(options.nets, f"{stage}_{label}.tsv"))
            classes, marked = design.classify()
            stages[stage] = (design, classes, marked)
        design = stages["final"][0]
        routed = read_routed(os.path.join(final, "6_final.def"))
        guides = read_guides(os.path.join(route, "route.guide"), options.gcell)
        missing = set(stages["final"][1]) ^ set(routed)
        if missing:
            raise WireError(f"{label}: {len(missing)} nets in one of the final database and the DEF alone, "
                            f"for example {sorted(missing)[:3]}")
        unknown = set(guides) - set(stages["grt"][1])
        if unknown:
            raise WireError(f"{label}: {len(unknown)} guided nets are not in the global route database, "
                            f"for example {sorted(unknown)[:3]}")
        results[label] = (stages, routed, guides)
        for stage, (stage_design, classes, _) in stages.items():
            with open(os.path.join(options.out, f"nets_{stage}_{label}.csv"), "w", newline="") as stream:
                writer = csv.writer(stream)
                extra = {"final": LAYERS, "grt": ["guide"]}.get(stage, [])
                writer.writerow(["net", "class", "region", "fanout", "hpwl_um"] + [f"{layer}_um" for layer in extra])
                for name, (kind, where, fanout, hpwl) in sorted(classes.items()):
                    if stage == "final":
                        wire = [f"{routed[name][layer] / stage_design.units:.3f}" for layer in LAYERS]
                    elif stage == "grt":
                        wire = [f"{sum(guides.get(name, {}).values()) / stage_design.units:.3f}"]
                    else:
                        wire = []
                    writer.writerow([name, kind, where, fanout, f"{hpwl / stage_design.units:.3f}"] + wire)

    old, new = [label for label, _, _ in runs]
    units = results[old][0]["final"][0].units
    out = open(os.path.join(options.out, "tables.txt"), "w")

    # routed wire by layer
    layer_totals = {label: collections.Counter() for label in results}
    for label, (stages, routed, _) in results.items():
        for name, layers in routed.items():
            if stages["final"][1][name][0] != "unconnected" or layers:
                layer_totals[label].update(layers)
    rows = [[layer, microns(layer_totals[old][layer], units), microns(layer_totals[new][layer], units),
             delta(layer_totals[new][layer], layer_totals[old][layer], units)]
            for layer in LAYERS if layer_totals[old][layer] or layer_totals[new][layer]]
    rows.append(["total", microns(sum(layer_totals[old].values()), units), microns(sum(layer_totals[new].values()), units),
                 delta(sum(layer_totals[new].values()), sum(layer_totals[old].values()), units)])
    table("routed wire by layer, um (6_final.def)", ["layer", old, new, "change"], rows, out)

    # by class, each stage
    def by_class(label, stage, measure):
        stages, routed, guides = results[label]
        classes = stages[stage][1]
        totals, counts = collections.Counter(), collections.Counter()
        for name, (kind, where, fanout, hpwl) in classes.items():
            counts[kind] += 1
            if measure == "hpwl":
                totals[kind] += hpwl
            elif measure == "guide":
                totals[kind] += sum(guides.get(name, {}).values())
            else:
                totals[kind] += sum(routed[name].values())
        return counts, totals

    kinds = CLASSES + ["unconnected"]
    for stage, measure, title in [("place", "hpwl", "half-perimeter wire at placement (3_place.odb), um"),
                                  ("cts", "hpwl", "half-perimeter wire after the clock tree (4_cts.odb), um"),
                                  ("grt", "hpwl", "half-perimeter wire at global route (5_1_grt.odb), um"),
                                  ("grt", "guide", "global route guides (route.guide), um"),
                                  ("final", "hpwl", "half-perimeter wire of the final layout (6_final.odb), um"),
                                  ("final", "routed", "routed wire of the final layout (6_final.def), um")]:
        old_counts, old_totals = by_class(old, stage, measure)
        new_counts, new_totals = by_class(new, stage, measure)
        rows = [[kind, f"{old_counts[kind]:,}", f"{new_counts[kind]:,}", microns(old_totals[kind], units),
                 microns(new_totals[kind], units), delta(new_totals[kind], old_totals[kind], units)]
                for kind in kinds if old_counts[kind] or new_counts[kind]]
        rows.append(["total", f"{sum(old_counts.values()):,}", f"{sum(new_counts.values()):,}",
                     microns(sum(old_totals.values()), units), microns(sum(new_totals.values()), units),
                     delta(sum(new_totals.values()), sum(old_totals.values()), units)])
        table(title, ["class", f"nets {old}", f"nets {new}", old, new, "change"], rows, out)

    # routed wire by class and layer
    for label in (old, new):
        stages, routed, _ = results[label]
        totals = collections.defaultdict(collections.Counter)
        for name, (kind, *_rest) in stages["final"][1].items():
            totals[kind].update(routed[name])
        shown = [layer for layer in LAYERS if any(totals[kind][layer] for kind in totals)]
        rows = [[kind] + [microns(totals[kind][layer], units) for layer in shown] for kind in kinds if kind in totals]
        table(f"routed wire by class and layer, {label}, um", ["class"] + shown, rows, out)

    # change by class and layer
    changes = {}
    for label in (old, new):
        stages, routed, _ = results[label]
        changes[label] = collections.defaultdict(collections.Counter)
        for name, (kind, *_rest) in stages["final"][1].items():
            changes[label][kind].update(routed[name])
    shown = [layer for layer in LAYERS if layer_totals[old][layer] or layer_totals[new][layer]]
    rows = [[kind] + [delta(changes[new][kind][layer], changes[old][kind][layer], units) for layer in shown]
            for kind in kinds if kind in changes[old] or kind in changes[new]]
    rows.append(["total"] + [delta(layer_totals[new][layer], layer_totals[old][layer], units) for layer in shown])
    table(f"routed wire, change from {old} to {new} by class and layer, um", ["class"] + shown, rows, out)

    # routed wire by region of the driver
    regions = ["west band", "strips", "middle channel", "between tiles", "east band", "none"]
    totals = {}
    for label in (old, new):
        stages, routed, _ = results[label]
        totals[label] = collections.Counter()
        for name, (kind, where, *_rest) in stages["final"][1].items():
            totals[label][where] += sum(routed[name].values())
    rows = [[where, microns(totals[old][where], units), microns(totals[new][where], units),
             delta(totals[new][where], totals[old][where], units)] for where in regions if totals[old][where] or totals[new][where]]
    table("routed wire by the region of the net's driver, um", ["region", old, new, "change"], rows, out)

    for label in (old, new):
        stages, routed, _ = results[label]
        totals = collections.defaultdict(collections.Counter)
        for name, (kind, where, *_rest) in stages["final"][1].items():
            totals[kind][where] += sum(routed[name].values())
        shown = [where for where in regions if any(totals[kind][where] for kind in totals)]
        rows = [[kind] + [microns(totals[kind][where], units) for where in shown] for kind in kinds if kind in totals]
        table(f"routed wire by class and region, {label}, um", ["class"] + shown, rows, out)

    # clock nets as the database marks them
    for label in (old, new):
        marks = ", ".join(f"{stage} {results[label][0][stage][2]}" for stage in ("place", "cts", "grt", "final"))
        out.write(f"\nnets marked CLOCK in {label}: {marks}\n")
    out.close()
    with open(os.path.join(options.out, "tables.txt")) as stream:
        sys.stdout.write(stream.read())


if __name__ == "__main__":
    try:
        main()
    except WireError as error:
        print(f"FAIL wire_classes: {error}")
        sys.exit(1)
