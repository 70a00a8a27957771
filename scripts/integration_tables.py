#!/usr/bin/env python3
import argparse
import collections
import hashlib
import json
import os
import re
import sys
import tomllib

CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
EDGES = ("west", "east", "north", "south")


class InputError(Exception):
    pass


def read_text(path, what):
    if not os.path.isfile(path):
        raise InputError(f"no {what} {path}")
    with open(path) as handle:
        return handle.read()


def number(value, digits=3):
    text = f"{value:.{digits}f}"
    if "." in text:
        text = text.rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


# bus bits in runs of consecutive indices, in the order given
def compress(names):
    runs = []
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        if runs and index is not None and runs[-1][0] == base and runs[-1][2] is not None:
            step = index - runs[-1][2]
            if step in (1, -1) and runs[-1][3] in (0, step):
                runs[-1] = (base, runs[-1][1], index, step)
                continue
        runs.append((base, index, index, 0))
    words = []
    for base, first, last, _ in runs:
        if first is None:
            words.append(base)
        elif first == last:
            words.append(f"{base}[{first}]")
        else:
            words.append(f"{base}[{first}:{last}]")
    return words


def literal(text):
    return f"``{text}``"


def table(headers, rows):
    rows = [[str(cell) if str(cell) != "" else "-" for cell in row] for row in rows]
    widths = [max(len(headers[column]), *(len(row[column]) for row in rows)) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


# views and the run they were written from

class Level:
    def __init__(self, cell, views, signoff, scan):
        self.cell = cell
        self.views = views
        done = os.path.join(views, "views.done")
        self.results = read_text(done, "views record").strip()
        if not os.path.isdir(self.results):
            raise InputError(f"{done} names {self.results}, which does not exist")
        self.run = os.path.basename(os.path.normpath(self.results))
        self.lef = read_lef(os.path.join(views, f"{cell}.lef"), cell)
        self.libs = {corner: read_liberty(os.path.join(views, f"{cell}_{corner}.lib")) for corner, _ in CORNERS}
        for corner, lib in self.libs.items():
            differ = sorted(set(self.lef["pins"]) ^ set(lib["pins"]))
            if differ:
                raise InputError(f"{cell}: the LEF and the {corner} Liberty view differ in {len(differ)} ports, "
                                 f"first {differ[0]}")
        self.sdc = read_sdc(os.path.join(views, f"{cell}.sdc"))
        self.gds = os.path.join(views, f"{cell}.gds")
        self.stripes, die = read_def_supply(os.path.join(self.results, "6_final.def"))
        if any(abs(a - b) > 1e-6 for a, b in zip(die, self.lef["size"])):
            raise InputError(f"{cell}: the LEF outline {self.lef['size']} differs from the final DEF's {die}")
        self.report = read_report(signoff, cell, os.path.join(self.results, "6_final.odb"), self.run)
        self.scan = read_scan(scan, cell, self.run)


def read_lef(path, cell):
    text = read_text(path, "LEF abstract")
    macro = re.search(rf"^MACRO {re.escape(cell)}\n(.*?)^END {re.escape(cell)}\n", text, re.S | re.M)
    if not macro:
        raise InputError(f"{path}: no macro {cell}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise InputError(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        name, pin = match.groups()
        direction = re.search(r"DIRECTION (\w+)", pin)
        use = re.search(r"USE (\w+)", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    raise InputError(f"{path}: pin {name} has a shape on no layer")
                shapes.append((layer, tuple(float(word) for word in words[1:5])))
        if not shapes:
            raise InputError(f"{path}: pin {name} has no shape")
        pins[name] = {"direction": direction.group(1) if direction else None, "use": use.group(1) if use else "SIGNAL",
                      "shapes": shapes}
    declared = len(re.findall(r"^\s*PIN ", body, re.M))
    if len(pins) != declared:
        raise InputError(f"{path}: read {len(pins)} of {declared} pins")
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    layers = re.findall(r"LAYER (M\d+) ;", obstruction.group(1)) if obstruction else []
    kind = re.search(r"CLASS (\w+)", body)
    if not kind:
        raise InputError(f"{path}: no CLASS")
    return {"size": (float(size.group(1)), float(size.group(2))), "pins": pins, "obstructed": layers,
            "class": kind.group(1)}


def read_liberty(path):
    text = read_text(path, "Liberty view")
    nominal = {}
    for key in ("nom_voltage", "nom_temperature"):
        value = re.search(rf"^\s*{key}\s*: ([-\d.]+);", text, re.M)
        if not value:
            raise InputError(f"{path}: no {key}")
        nominal[key] = float(value.group(1))
    pins = {}
    starts = [match for match in re.finditer(r'\n\s*(pin|bus)\("([^"]+)"\)', text)]
    if not starts:
        raise InputError(f"{path}: no pin")
    for position, match in enumerate(starts):
        if match.group(1) != "pin":
            continue
        end = starts[position + 1].start() if position + 1 < len(starts) else len(text)
        chunk = text[match.end():end]
        direction = re.search(r"direction : (\w+);", chunk)
        if not direction:
            raise InputError(f"{path}: pin {match.group(2)} has no direction")
        tree = {}
        for kind in ("min", "max"):
            value = re.search(rf'timing_type : {kind}_clock_tree_path;\s*cell_rise\(scalar\) \{{\s*values\("([-\d.]+)"\)',
                              chunk)
            if value:
                tree[kind] = float(value.group(1))
        through = re.findall(r'related_pin : "([^"]+)";\s*(?:timing_sense : \w+;\s*)?timing_type : combinational;', chunk)
        pins[match.group(2)] = {"direction": direction.group(1), "types": set(re.findall(r"timing_type : (\w+);", chunk)),
                                "tree": tree, "through": sorted(set(through), key=bit_order)}
    return {"pins": pins, "nominal": nominal}


def read_sdc(path):
    text = read_text(path, "SDC").replace("\\\n", " ")
    delays = collections.defaultdict(dict)
    clocks = {}
    exceptions = []
    environment = collections.defaultdict(set)
    for line_number, line in enumerate(text.splitlines(), 1):
        line = " ".join(line.split())
        if not line or line.startswith("#") or line.startswith(("current_design", "set_propagated_clock")):
            continue
        command = line.split()[0]
        if command in ("set_input_delay", "set_output_delay"):
            match = re.fullmatch(r"set_(input|output)_delay (\S+) (.*)\[get_ports \{(.+?)\}\]", line)
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line)
            if not match or not clock or "-clock_fall" in line:
                raise InputError(f"{path}:{line_number}: unread delay: {line}")
            reference = re.search(r"-reference_pin \[get_pins \{(.+?)\}\]", match.group(3))
            entry = delays[(match.group(4), match.group(1), clock.group(1))]
            sides = [side for side in ("min", "max") if f"-{side} " in match.group(3)] or ["min", "max"]
            for side in sides:
                entry[side] = float(match.group(2))
            entry["reference"] = reference.group(1) if reference else "none (ideal clock)"
        elif command == "create_clock":
            match = re.fullmatch(r"create_clock -name (\S+) -period ([\d.]+) \[get_ports \{(\S+)\}\]", line)
            if not match:
                raise InputError(f"{path}:{line_number}: unread clock: {line}")
            clocks.setdefault(match.group(1), {})["period"] = float(match.group(2))
            clocks[match.group(1)]["port"] = match.group(3)
        elif command == "set_clock_uncertainty":
            match = re.fullmatch(r"set_clock_uncertainty -(setup|hold) ([\d.]+) (\S+)", line)
            if not match:
                raise InputError(f"{path}:{line_number}: unread uncertainty: {line}")
            clocks.setdefault(match.group(3), {})[match.group(1)] = float(match.group(2))
        elif command in ("set_max_delay", "set_false_path"):
            value = re.search(r"\] ([\d.]+)$", line) if command == "set_max_delay" else None
            ends = {}
            for side in ("from", "to"):
                part = re.search(rf"-{side} (\[list .*?\]\]|\[get_\w+ \{{[^}}]*\}}\])", line)
                if part:
                    ends[side] = ", ".join(literal(word) for word in compress(re.findall(r"\{([^}]*)\}", part.group(1))))
            if not ends or (command == "set_max_delay" and not value):
                raise InputError(f"{path}:{line_number}: unread exception: {line}")
            words = [word for word in ("-hold", "-setup", "-ignore_clock_latency") if word in line]
            exceptions.append((command, " ".join(words), ends.get("from", "-"), ends.get("to", "-"),
                               number(float(value.group(1))) + " ps" if value else ""))
        elif command == "set_timing_derate":
            match = re.fullmatch(r"set_timing_derate (-cell_delay )?-(early|late) ([\d.]+)( \[get_lib_cells \{(\S+)\}\])?",
                                 line)
            if not match:
                raise InputError(f"{path}:{line_number}: unread derate: {line}")
            cells = match.group(5).split("/")[0] if match.group(5) else "every cell and net"
            environment["derate " + cells].add(f"{match.group(2)} {number(float(match.group(3)))}")
        elif command == "set_driving_cell":
            match = re.fullmatch(r"set_driving_cell -lib_cell (\S+) -pin \{(\S+)\} -input_transition_rise ([\d.]+) "
                                 r"-input_transition_fall ([\d.]+) \[get_ports \{(.+?)\}\]", line)
            if not match:
                raise InputError(f"{path}:{line_number}: unread driving cell: {line}")
            environment[f"driving cell {match.group(1)} (pin {match.group(2)}), input transition "
                        f"{number(float(match.group(3)))} ps rise, {number(float(match.group(4)))} ps fall"].add(match.group(5))
        elif command == "set_load":
            match = re.fullmatch(r"set_load -pin_load ([\d.]+) \[get_ports \{(.+?)\}\]", line)
            if not match:
                raise InputError(f"{path}:{line_number}: unread load: {line}")
            environment[f"load {number(float(match.group(1)))} fF"].add(match.group(2))
        else:
            raise InputError(f"{path}:{line_number}: unread command: {line}")
    if not clocks or not delays:
        raise InputError(f"{path}: no clock or no port delay")
    return {"delays": delays, "clocks": clocks, "exceptions": exceptions, "environment": environment}


def read_def_supply(path):
    if not os.path.isfile(path):
        raise InputError(f"no final DEF {path}")
    scale = None
    die = None
    stripes = []
    net = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                values = [float(value) for value in re.findall(r"-?\d+", line)]
                die = values
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    net = start.group(1)
                    continue
                wire = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
                if wire:
                    layer, width, x0, y0, x1, y1 = wire.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    stripes.append((net, layer, int(width), int(x0), int(y0), int(x1), int(y1)))
    if scale is None or die is None or len(die) != 4 or not stripes:
        raise InputError(f"{path}: no units, outline or supply stripes")
    stripes = [(net, layer, width / scale, min(x0, x1) / scale, min(y0, y1) / scale, max(x0, x1) / scale,
                max(y0, y1) / scale) for net, layer, width, x0, y0, x1, y1 in stripes]
    return stripes, ((die[2] - die[0]) / scale, (die[3] - die[1]) / scale)


def read_report(path, cell, odb, run):
    report = json.loads(read_text(path, "sign-off report"))
    if report.get("name") != cell:
        raise InputError(f"{path} is the sign-off report of {report.get('name')}, not of {cell}")
    recorded = [digest for name, digest in report.get("inputs", {}).items() if name.endswith("6_final.odb")]
    if len(recorded) != 1:
        raise InputError(f"{path} names no final database among its inputs")
    if not os.path.isfile(odb):
        raise InputError(f"no final database {odb}")
    with open(odb, "rb") as handle:
        digest = hashlib.file_digest(handle, "sha256").hexdigest()
    if recorded[0] != digest:
        raise InputError(f"{path} was made on another layout than run {run} ({odb})")
    return report


def read_scan(path, cell, run):
    text = read_text(path, "scan description")
    if not text.startswith(f"# {cell} scan chains"):
        raise InputError(f"{path} does not describe {cell}")
    runs = re.findall(r"^# netlist \S+ run (\S+)$", text, re.M)
    if not runs or runs[0] != run:
        raise InputError(f"{path} was traced on run {runs[0] if runs else 'unknown'}, the views are of run {run}")
    chains = []
    for line in text.splitlines():
        if line.startswith("chain "):
            match = re.fullmatch(r"chain (\d+) in (\S+) out (\S+) clock (\S+) length (\d+) inverting (yes|no) "
                                 r"first (\S+) last (\S+)", line)
            if not match:
                raise InputError(f"{path}: unread chain line: {line}")
            chains.append(match.groups())
    if not chains:
        raise InputError(f"{path}: no chain")
    enable = re.search(r"^# scan_en drives the SE pin of all (\d+) scan flip-flops and of all (\d+) clock gates$", text, re.M)
    kept = re.search(r"^# (\d+) flip-flops are not scanned: (.*)$", text, re.M)
    if not enable or not kept:
        raise InputError(f"{path}: no scan enable or non-scan line")
    names = kept.group(2).split() if kept.group(1) != "0" else []
    notes = (f"``scan_en`` reaches the SE pin of all {enable.group(1)} scan flip-flops and the test enable of all "
             f"{enable.group(2)} clock gates. "
             + (f"Not scanned: {', '.join(literal(name) for name in names)}." if names else "Every flip-flop is scanned."))
    return {"chains": chains, "notes": notes, "runs": runs, "path": path}


def read_config(path):
    config = tomllib.loads(read_text(path, "sign-off configuration"))
    if "include" in config:
        included = tomllib.loads(read_text(config["include"], "included configuration"))
        for key, value in included.items():
            if isinstance(value, dict) and isinstance(config.get(key), dict):
                config[key] = {**value, **config[key]}
            else:
                config.setdefault(key, value)
    return config


def empty_gds_cells(path):
    import klayout.db as db
    if not os.path.isfile(path):
        raise InputError(f"no GDS {path}")
    layout = db.Layout()
    layout.read(path)
    layers = list(layout.layer_indexes())
    return sorted(cell.name for cell in layout.each_cell()
                  if not cell.child_cells() and not any(cell.shapes(layer).size() for layer in layers))


# tables

def signal_pins(level):
    width, height = level.lef["size"]
    found = []
    for name, pin in level.lef["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise InputError(f"{level.cell}: pin {name} has {len(pin['shapes'])} shapes")
        layer, (x0, y0, x1, y1) = pin["shapes"][0]
        if x0 <= 0:
            edge = "west"
        elif x1 >= width:
            edge = "east"
        elif y0 <= 0:
            edge = "south"
        elif y1 >= height:
            edge = "north"
        else:
            raise InputError(f"{level.cell}: pin {name} touches no edge of the outline")
        vertical = edge in ("west", "east")
        along = (y0 + y1) / 2 if vertical else (x0 + x1) / 2
        direction = pin["direction"] or level.libs["slow"]["pins"].get(name, {}).get("direction", "").upper()
        if not direction:
            raise InputError(f"{level.cell}: pin {name} has no direction in the LEF or the Liberty view")
        found.append({"name": name, "edge": edge, "layer": layer, "along": along, "x": (x0 + x1) / 2,
                      "y": (y0 + y1) / 2, "width": (y1 - y0) if vertical else (x1 - x0),
                      "depth": (x1 - x0) if vertical else (y1 - y0), "direction": direction.lower()})
    return sorted(found, key=lambda pin: (EDGES.index(pin["edge"]), pin["along"]))


def span(values, unit="", digits=3):
    low, high = min(values), max(values)
    return f"{number(low, digits)}{unit}" if abs(high - low) < 1e-9 else f"{number(low, digits)} to {number(high, digits)}{unit}"


def pitches(positions):
    steps = [round(b - a, 4) for a, b in zip(positions, positions[1:])]
    return span(steps) if steps else "-"


def edge_rows(level, pins):
    rows = []
    for edge in EDGES:
        on_edge = [pin for pin in pins if pin["edge"] == edge]
        if not on_edge:
            continue
        positions = [pin["along"] for pin in on_edge]
        rows.append([level.cell, edge, len(on_edge), ", ".join(sorted({pin["layer"] for pin in on_edge})),
                     span([pin["width"] * 1000 for pin in on_edge], digits=1),
                     span([pin["depth"] for pin in on_edge]), pitches(positions), number(positions[0]),
                     number(positions[-1])])
    return rows


def order_rows(pins, edge):
    groups = []
    for pin in (pin for pin in pins if pin["edge"] == edge):
        base = re.sub(r"\[\d+\]$", "", pin["name"])
        if groups and groups[-1][0] == base and len(compress([*groups[-1][1], pin["name"]])) == 1:
            groups[-1][1].append(pin["name"])
            groups[-1][2].append(pin["along"])
        else:
            groups.append((base, [pin["name"]], [pin["along"]]))
    return [[literal(compress(names)[0]), len(names), number(positions[0]), number(positions[-1]), pitches(positions)]
            for base, names, positions in groups]


def supply_pin_rows(level):
    rows = []
    width, height = level.lef["size"]
    for name, pin in sorted(level.lef["pins"].items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for layer in sorted({layer for layer, _ in pin["shapes"]}):
            boxes = [box for shape_layer, box in pin["shapes"] if shape_layer == layer]
            vertical = all(box[3] - box[1] > box[2] - box[0] for box in boxes)
            centres = sorted((box[0] + box[2]) / 2 if vertical else (box[1] + box[3]) / 2 for box in boxes)
            widths = [(box[2] - box[0]) if vertical else (box[3] - box[1]) for box in boxes]
            low = min(box[1] if vertical else box[0] for box in boxes)
            high = max(box[3] if vertical else box[2] for box in boxes)
            limit = width if vertical else height
            rows.append([level.cell, literal(name), layer, "north-south" if vertical else "west-east", len(boxes),
                         span(widths), pitches(centres), number(centres[0]), number(limit - centres[-1]),
                         f"{number(low)} to {number(high)}"])
    return rows


def check_m9(level):
    for name in ("VDD", "VSS"):
        pin = level.lef["pins"].get(name)
        if not pin:
            raise InputError(f"{level.cell}: the LEF has no {name} pin")
        lef = sorted(round((box[0] + box[2]) / 2, 3) for layer, box in pin["shapes"] if layer == "M9")
        drawn = sorted(round((x0 + x1) / 2, 3) for net, layer, _, x0, _, x1, _ in level.stripes
                       if net == name and layer == "M9")
        if lef != drawn:
            raise InputError(f"{level.cell}: the LEF's M9 {name} straps differ from the final DEF's")


def m8_rows(level):
    rows = collections.defaultdict(list)
    for net, layer, width, x0, y0, x1, y1 in level.stripes:
        if layer == "M8" and abs(y1 - y0) < 1e-9:
            rows[(y0, net, width)].append((x0, x1))
    if not rows:
        raise InputError(f"{level.cell}: the final DEF has no M8 strap")
    die_width = level.lef["size"][0]
    return [[number(y), literal(net), number(width), len(segments), number(min(x0 for x0, _ in segments)),
             number(die_width - max(x1 for _, x1 in segments))]
            for (y, net, width), segments in sorted(rows.items())]


def m8_summary(level):
    found = collections.defaultdict(list)
    for net, layer, width, x0, y0, x1, y1 in level.stripes:
        if layer == "M8" and abs(y1 - y0) < 1e-9:
            found[net].append((y0, width))
    rows = []
    for net, straps in sorted(found.items()):
        centres = sorted({y for y, _ in straps})
        common = collections.Counter(round(b - a, 3) for a, b in zip(centres, centres[1:])).most_common(1)
        rows.append([literal(net), len(centres), ", ".join(number(width) for width in sorted({w for _, w in straps})),
                     number(common[0][0]) if common else "-", number(centres[0]), number(centres[-1])])
    return rows


def source_rows(level, config):
    sources = config.get("power", {}).get("sources", {})
    if not sources:
        raise InputError("the sign-off configuration has no [power] sources")
    rows = []
    for net, points in sorted(sources.items()):
        straps = [(x0 - width / 2, x1 + width / 2, y0 - width / 2, y1 + width / 2)
                  for stripe_net, layer, width, x0, y0, x1, y1 in level.stripes if stripe_net == net and layer == "M9"]
        for layer, x, y in points:
            if layer != "M9":
                raise InputError(f"source {net} ({x}, {y}) is on {layer}, not on M9")
            if not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, x1, y0, y1 in straps):
                raise InputError(f"source {net} ({x}, {y}) lies on no M9 strap of {net} in run {level.run}; "
                                 "the [power] table is of another grid")
        rows.append([literal(net), len(points), ", ".join(number(x) for x in sorted({x for _, x, _ in points})),
                     ", ".join(number(y) for y in sorted({y for _, _, y in points}))])
    return rows


def insertion_rows(level):
    rows = []
    figures = level.report.get("figures", {})
    for clock in sorted(level.sdc["clocks"]):
        port = level.sdc["clocks"][clock]["port"]
        for corner, name in CORNERS:
            tree = level.libs[corner]["pins"].get(port, {}).get("tree", {})
            if set(tree) != {"min", "max"}:
                raise InputError(f"{level.cell}_{corner}.lib gives no clock tree path for {port}")
            # the top's 1.0 views, whose latest register lacked its tile's own tree, read min above max
            if tree["min"] > tree["max"]:
                raise InputError(f"{level.cell}_{corner}.lib gives {port} a min_clock_tree_path of {tree['min']} ps "
                                 f"above its max_clock_tree_path of {tree['max']} ps")
            key = f"clock_arrival_{clock}_func_{name}_ns"
            if key not in figures:
                raise InputError(f"the sign-off report of {level.cell} has no figure {key}")
            rows.append([level.cell, literal(port), name, number(tree["min"], 1), number(tree["max"], 1),
                         number(figures[key] * 1000, 1)])
    return rows


def clock_rows(level):
    rows = []
    for name, clock in sorted(level.sdc["clocks"].items()):
        if set(clock) != {"port", "period", "setup", "hold"}:
            raise InputError(f"the views' SDC of {level.cell} gives clock {name} only {', '.join(sorted(clock))}")
        rows.append([level.cell, literal(name), literal(clock["port"]), number(clock["period"]), number(clock["setup"]),
                     number(clock["hold"])])
    return rows


def bit_order(port):
    match = re.fullmatch(r"(.+)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (port, -1)


def budget_rows(level):
    groups = collections.defaultdict(list)
    for (port, kind, clock), entry in level.sdc["delays"].items():
        key = (kind, clock, entry.get("min"), entry.get("max"), entry["reference"])
        groups[key].append(port)
    rows = []
    for key, ports in groups.items():
        groups[key] = sorted(ports, key=bit_order)
    for (kind, clock, low, high, reference), ports in sorted(groups.items(), key=lambda item: (item[0][:2], item[1][0])):
        rows.append([", ".join(literal(word) for word in compress(ports)), kind, literal(clock),
                     number(low) if low is not None else "-", number(high) if high is not None else "-",
                     literal(reference)])
    return rows


def arc_rows(level):
    pins = level.libs["slow"]["pins"]
    clocks = {clock.get("port") for clock in level.sdc["clocks"].values()}
    plain = sorted((name for name in pins if name not in clocks and name not in ("VDD", "VSS")), key=bit_order)
    none = [name for name in plain if not pins[name]["types"]]
    setup_only = [name for name in plain if pins[name]["direction"] == "input" and "setup_rising" in pins[name]["types"]
                  and "hold_rising" not in pins[name]["types"]]
    through = [f"{literal(name)} (from {' and '.join(literal(word) for word in compress(pins[name]['through']))})"
               for name in plain if pins[name]["through"]]
    return [[level.cell, "no timing arc", ", ".join(literal(word) for word in compress(none)) or "none"],
            [level.cell, "a setup arc and no hold arc", ", ".join(literal(word) for word in compress(setup_only)) or "none"],
            [level.cell, "a combinational arc", ", ".join(through) or "none"]]


def ir_rows(level):
    check = level.report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        raise InputError(f"the sign-off report of {level.cell} has no ir items")
    rows = []
    for item in check["items"]:
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        figure = re.fullmatch(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.+)", item.get("text", ""))
        if not match or not figure:
            raise InputError(f"the sign-off report of {level.cell} has an unread ir item: {item}")
        rows.append([level.cell, level.run, literal(match.group(1)), number(float(figure.group(1))),
                     figure.group(2), figure.group(3), literal(figure.group(4))])
    return rows


def signoff_rows(level):
    figures = level.report.get("figures", {})
    rows = []
    for label, key, scale, unit in (("verdict", None, None, ""), ("setup slack, func, SS", "setup_slack_func_SS_ns", 1000, " ps"),
                                    ("hold slack, func, FF", "hold_slack_func_FF_ns", 1000, " ps"),
                                    ("setup slack, shift, SS", "setup_slack_shift_SS_ns", 1000, " ps"),
                                    ("hold slack, shift, FF", "hold_slack_shift_FF_ns", 1000, " ps"),
                                    ("power at TT on the workload", "power_mw", 1, " mW"),
                                    ("port skew, SS", "port_skew_ns", 1000, " ps"),
                                    ("clock-pin slew, TT", "clock_slew_ps", 1, " ps")):
        if key is None:
            rows.append([level.cell, level.run, label, f"SIGNOFF {level.report.get('verdict')}"])
            continue
        if key not in figures:
            raise InputError(f"the sign-off report of {level.cell} has no figure {key}")
        rows.append([level.cell, level.run, label, number(figures[key] * scale, 1) + unit])
    return rows


def scan_rows(level):
    return [[chain, literal(scan_in), literal(scan_out), literal(clock), length, inverting, literal(first), literal(last)]
            for chain, scan_in, scan_out, clock, length, inverting, first, last in level.scan["chains"]]


def pin_rows(pins):
    return [[literal(pin["name"]), pin["direction"], pin["edge"], pin["layer"], number(pin["x"]), number(pin["y"])]
            for pin in pins]


# document

def block(lines, name, paragraph, headers, rows):
    lines += [f".. begin {name}.", "", *paragraph, "", *table(headers, rows), "", f".. end {name}.", ""]


def heading(lines, text, mark):
    lines += [text, mark * len(text), ""]


def write(path, top, tile, config_path, config, empty):
    levels = (top, tile)
    if tile.run not in top.scan["runs"][1:]:
        raise InputError(f"the top's netlist was traced with tile run {' '.join(top.scan['runs'][1:]) or 'none'}, "
                         f"the tile's views are of run {tile.run}")
    pins = {level.cell: signal_pins(level) for level in levels}
    check_m9(top)
    read_from = f"Read from top run {literal(top.run)} and tile run {literal(tile.run)}."
    lines = [".. Generated by scripts/integration_tables.py (make integration-tables) from the hand-off views, the final",
             "   DEF and the sign-off report of each level, the scan descriptions and the sign-off configuration's [power]",
             "   table. Edit the generator, not this file.", ""]
    heading(lines, "Chaozhou-CPR integration tables", "=")
    lines += ["These tables are generated from the views and reports of the runs named below. Every length is in um",
              "from the lower-left corner of the level's outline in R0, every time in ps.", ""]

    heading(lines, "Runs", "-")
    block(lines, "runs", [read_from], ["level", "run", "views", "scan chains traced on"],
          [[level.cell, literal(level.run), literal(level.views), ", ".join(literal(run) for run in level.scan["runs"])]
           for level in levels])

    heading(lines, "Corners", "-")
    block(lines, "corners", [read_from + " Operating conditions of the Liberty views."],
          ["level", "view", "corner", "supply (V)", "temperature (C)"],
          [[level.cell, literal(f"{level.cell}_{corner}.lib"), name, number(level.libs[corner]["nominal"]["nom_voltage"], 2),
            number(level.libs[corner]["nominal"]["nom_temperature"], 0)] for level in levels for corner, name in CORNERS])

    heading(lines, "Outline", "-")
    block(lines, "outline", [read_from], ["level", "width", "height", "area (um2)", "LEF class", "obstructed layers"],
          [[level.cell, number(level.lef["size"][0]), number(level.lef["size"][1]),
            number(level.lef["size"][0] * level.lef["size"][1], 1), level.lef["class"],
            span_layers(level.lef["obstructed"])] for level in levels])

    heading(lines, "Pin edges", "-")
    block(lines, "edges", [read_from + " Positions are pin centres along the edge, from its west or south end. "
                           "Width is across the pin in nm, depth is how far the pin reaches into the outline."],
          ["level", "edge", "pins", "layer", "width (nm)", "depth", "pitch", "first", "last"],
          [row for level in levels for row in edge_rows(level, pins[level.cell])])
    for level, edge, name in ((top, "west", "top-west"), (top, "east", "top-east"), (top, "north", "top-north"),
                              (top, "south", "top-south"), (tile, "south", "tile-south")):
        heading(lines, f"Pin order of {level.cell}, {edge} edge", "~")
        block(lines, name, [f"Read from run {literal(level.run)}, from the {'south' if edge in ('west', 'east') else 'west'} end."],
              ["ports", "pins", "first", "last", "pitch"], order_rows(pins[level.cell], edge))

    heading(lines, "Supply grid at the boundary", "-")
    block(lines, "supply-pins", [read_from + " Supply pins of the LEF abstracts. The first strap is measured from the west "
                                 "or south edge, the last from the east or north edge."],
          ["level", "net", "layer", "direction", "straps", "width", "pitch", "first", "last", "extent"],
          [row for level in levels for row in supply_pin_rows(level)])
    block(lines, "m8-summary", [f"M8 straps of top run {literal(top.run)}, from its final DEF."],
          ["net", "straps", "widths", "usual pitch", "lowest", "highest"], m8_summary(top))
    block(lines, "m8", [f"Every M8 strap of top run {literal(top.run)}, from its final DEF, with its distance to the west "
                        "and east edges of the outline. A row may hold several pieces, cut at the tiles."],
          ["y", "net", "width", "pieces", "from west", "from east"], m8_rows(top))
    block(lines, "sources", [f"Supply points of the static drop analysis, from the [power] table of "
                             f"{literal(config_path)}, each on an M9 strap of its net in run {literal(top.run)}."],
          ["net", "points", "strap centres (x)", "heights (y)"], source_rows(top, config))
    macro_power = config.get("power", {}).get("macro_mw", {})
    if not macro_power:
        raise InputError("the sign-off configuration has no [power.macro_mw] table")
    block(lines, "ir", [f"Static drop of each rail from the sign-off reports, with the macro power that "
                        f"{literal(config_path)} assumes: "
                        + ", ".join(f"{number(value)} mW for each {literal(name)}" for name, value in sorted(macro_power.items()))
                        + "."],
          ["level", "run", "net", "drop (%)", "limit (%)", "drop (mV)", "worst at"],
          [row for level in levels for row in ir_rows(level)])

    heading(lines, "Clocks", "-")
    block(lines, "clocks", [read_from + " Clocks of the views' SDC."],
          ["level", "clock", "port", "period", "setup uncertainty", "hold uncertainty"],
          [row for level in levels for row in clock_rows(level)])
    block(lines, "insertion", [read_from + " The clock tree paths are those of the Liberty views (rise), the clock "
                               "arrival of the earliest and of the latest register from the clock pin, a tile's own "
                               "tree included, without a driving cell on the clock port and without derates. The mean "
                               "is the sign-off report's mean clock arrival at the level's own registers in the func "
                               "mode, with the constraints' driving cell and derates, which the port budgets count "
                               "from."],
          ["level", "clock port", "corner", "min tree path", "max tree path", "mean at registers"],
          [row for level in levels for row in insertion_rows(level)])

    heading(lines, "Port budgets of the views' SDC", "-")
    for level in levels:
        block(lines, f"budgets-{level.cell}", [f"Read from the SDC of the views of run {literal(level.run)}. Each delay "
                                               "counts from the clock arrival at the reference pin."],
              ["ports", "delay", "clock", "min", "max", "reference pin"], budget_rows(level))
    block(lines, "exceptions", [read_from + " Exceptions of the views' SDC."],
          ["level", "command", "options", "from", "to", "value"],
          [[level.cell, command, options or "-", source, target, value or "-"]
           for level in levels for command, options, source, target, value in level.sdc["exceptions"]])
    block(lines, "environment", [read_from + " Environment of the views' SDC."],
          ["level", "setting", "applies to"],
          [[level.cell, setting, ", ".join(sorted(values)) if setting.startswith("derate") else
            f"{len(values)} ports"] for level in levels for setting, values in sorted(level.sdc["environment"].items())])

    heading(lines, "What the views leave out", "-")
    block(lines, "arcs", [read_from + " Ports of the slow Liberty views, clocks and supplies aside."],
          ["level", "ports with", "ports"], [row for level in levels for row in arc_rows(level)])
    block(lines, "gds", [read_from + " Cells of the GDS views that hold no shape and no other cell."],
          ["level", "cells without layout"],
          [[level.cell, ", ".join(literal(name) for name in empty[level.cell]) or "none"] for level in levels])

    heading(lines, "Scan chains", "-")
    for level in levels:
        block(lines, f"scan-{level.cell}", [f"Traced from the final netlist of run {literal(level.run)}. {level.scan['notes']}"],
              ["chain", "scan in", "scan out", "clock", "length", "inverting", "first flip-flop", "last flip-flop"],
              scan_rows(level))

    heading(lines, "Sign-off figures", "-")
    block(lines, "signoff", [read_from + " Figures of each level's sign-off report."],
          ["level", "run", "figure", "value"], [row for level in levels for row in signoff_rows(level)])

    heading(lines, "Pin list", "-")
    for level in levels:
        heading(lines, level.cell, "~")
        block(lines, f"pins-{level.cell}", [f"Signal pins of the LEF abstract of run {literal(level.run)}, at their centres."],
              ["pin", "direction", "edge", "layer", "x", "y"], pin_rows(pins[level.cell]))

    text = "\n".join(lines).rstrip() + "\n"
    temporary = path + ".part"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, path)


def span_layers(layers):
    metals = sorted({int(layer[1:]) for layer in layers})
    if not metals:
        return "none"
    if metals == list(range(metals[0], metals[-1] + 1)):
        return f"M{metals[0]} to M{metals[-1]}"
    return ", ".join(f"M{metal}" for metal in metals)


def main():
    parser = argparse.ArgumentParser(description="integration tables of the hand-off views")
    parser.add_argument("--top-views", required=True)
    parser.add_argument("--top-signoff", required=True, help="the top's sign-off report.json")
    parser.add_argument("--top-scan", help="default: cpr_top_scan.txt in the top's views")
    parser.add_argument("--tile-views", required=True)
    parser.add_argument("--tile-signoff", required=True, help="the tile's sign-off report.json")
    parser.add_argument("--tile-scan", help="default: cpr_tile_scan.txt in the tile's views")
    parser.add_argument("--power-config", required=True, help="the top's sign-off configuration with its [power] table")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        top = Level("cpr_top", args.top_views, args.top_signoff,
                    args.top_scan or os.path.join(args.top_views, "cpr_top_scan.txt"))
        tile = Level("cpr_tile", args.tile_views, args.tile_signoff,
                     args.tile_scan or os.path.join(args.tile_views, "cpr_tile_scan.txt"))
        config = read_config(args.power_config)
        empty = {level.cell: empty_gds_cells(level.gds) for level in (top, tile)}
        write(args.out, top, tile, args.power_config, config, empty)
    except (InputError, OSError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print(f"integration_tables: {error}")
        sys.exit(1)
    print(f"integration_tables: {args.out} from top run {top.run} and tile run {tile.run}")


if __name__ == "__main__":
    main()
