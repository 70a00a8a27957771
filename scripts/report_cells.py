#!/usr/bin/env python3
"""Counts a level's cells by class, unit and stage, from the stage databases of a run and the flow's logs."""

import argparse
import collections
import concurrent.futures
import csv
import os
import re
import subprocess
import sys

# stage, database, logs that explain what the stage added
STAGES = [
    ("synthesis", "1_synth.odb", []),
    ("floorplan", "2_floorplan.odb", ["2_1_floorplan.log"]),
    ("global place", "3_3_place_gp.odb", ["3_3_place_gp.log"]),
    ("resize", "3_4_place_resized.odb", ["3_4_place_resized.log"]),
    ("placed", "3_place.odb", ["3_5_place_dp.log"]),
    ("clock tree", "4_cts.odb", ["4_1_cts.log"]),
    ("global route", "5_1_grt.odb", ["5_1_grt.log"]),
    ("final", "6_final.odb", ["5_2_route.log", "6_0_eco.log"]),
]

REGISTER = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
EXCLUDED = re.compile(r"^(FILL|TAPCELL|DECAP)")
COUNTED_KINDS = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_ANTENNACELL"}
LEFT_OUT_KINDS = {"CORE_SPACER", "CORE_WELLTAP", "BLOCK", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}

SYNTH_CLASSES = [
    "registers",
    "logic",
    "inverters at register outputs",
    "inverters, other",
    "buffers at kept module boundaries",
    "buffers from mapping",
    "tie cells",
]

# inserted cells by name prefix: class, the stages that may add it and the log lines that must explain it
INSERTED = [
    (r"^(clkbuf|clkload)_?sram", "clock buffers for SRAMs", {"clock tree"}, []),
    (r"^clkbuf_split_", "clock leaf split buffers of the routed top", {"final"}, [r"FLW-0942"]),
    (r"^clkbuf_", "clock tree buffers", {"clock tree"}, [r"CTS-0018"]),
    (r"^delaybuf_", "clock tree delay buffers", {"clock tree"}, [r"CTS-0036"]),
    (r"^clk_(trunk|spine|riser|tap|pad|east_band|west_band)", "clock trunk and tap buffers", {"clock tree"}, [r"FLW-09"]),
    (r"^clk_eco_pad_", "clock balance buffers of the routed top", {"final"}, [r"FLW-0935"]),
    (r"^clkload\d*$", "clock tree load cells", {"clock tree"}, [r"CTS-0018"]),
    (r"^hold\d*$", "hold buffers", {"clock tree", "global route", "final"}, [r"RSZ-0032"]),
    (r"^(rebuffer|split)\d*$", "setup repair buffers", {"resize", "clock tree", "global route", "final"},
     [r"RSZ-004[05]"]),
    (r"^clone\d*$", "setup repair clones", {"resize", "clock tree", "global route", "final"}, [r"RSZ-0049"]),
    (r"^(wire|load_slew|max_cap|fanout|max_length)\d*$", "design-rule repair buffers",
     {"resize", "clock tree", "global route"}, [r"RSZ-00(38|48)"]),
    (r"^place\d*$", "timing-driven placement buffers", {"global place"}, [r"GPL-0109"]),
    (r"^(input|output)\d*$", "port buffers", {"global place"}, [r"RSZ-002[78]"]),
    (r"^scan_port_", "scan port buffers", {"global place"}, [r"FLW-0923"]),
    (r"^ANTENNA", "antenna diodes", {"global route", "final"}, [r"(GRT|DRT)-\d+.*[Aa]ntenna"]),
]
TIE_COPIES = "tie copies, one a load"
CLASSES = SYNTH_CLASSES + [TIE_COPIES] + list(dict.fromkeys(entry[1] for entry in INSERTED))

# summary lines of the resizer, placer and tree builder that say what a stage inserted and why
LOG_LINES = re.compile(r"\[(INFO|WARNING) (RSZ-00(26|27|28|32|34|35|36|37|38|39|40|42|45|46|47|48|49|51|59|62|94|98)|"
                       r"GPL-0109|CTS-00(18|36)|FLW-09(?!2[46])\d\d|(GRT|DRT)-\d+\].*[Aa]ntenna)")


class ReportError(Exception):
    pass


def bare(name):
    return name.replace("\\", "")


# hierarchy levels of an instance name, where an escaped slash belongs to the name
def levels(name):
    return [bare(part) for part in re.split(r"(?<!\\)/", name)]


def family(master):
    match = re.match(r"^([A-Z0-9]+?)(x\d|xp|_ASAP7)", master)
    return match.group(1) if match else master


# instance dump of one stage, written by scripts/report_cells.tcl
class Stage:
    def __init__(self, path):
        self.cells = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 7:
                    raise ReportError(f"{path}:{number}: {len(fields)} fields, 7 expected")
                name, master, kind, x, y, outputs, inputs = fields
                if master != "port" and kind not in COUNTED_KINDS | LEFT_OUT_KINDS:
                    raise ReportError(f"{path}:{number}: {name} is a {master} of the unexpected type {kind}")
                outputs = [tuple(item.rsplit("=", 1)) for item in outputs.split()]
                inputs = [tuple(item.rsplit("=", 1)) for item in inputs.split()]
                self.cells[name] = {"master": master, "kind": kind, "x": float(x), "y": float(y),
                                    "outputs": outputs, "inputs": inputs}
                for pin, net in outputs:
                    self.drivers[net] = (name, pin)
                for pin, net in inputs:
                    self.loads[net].append((name, pin))
        if not any(not name.startswith("port:") for name in self.cells):
            raise ReportError(f"{path} holds no instances")

    def counted(self, name):
        cell = self.cells[name]
        return cell["kind"] in COUNTED_KINDS and not EXCLUDED.match(cell["master"])

    def names(self):
        return [name for name in self.cells if not name.startswith("port:") and self.counted(name)]

    def fanout(self, name):
        return [load for pin, net in self.cells[name]["outputs"] for load in self.loads[net]]

    def fanin(self, name):
        return [self.drivers[net] for pin, net in self.cells[name]["inputs"] if net in self.drivers]


def dump(openroad, source, out, environment):
    log = out + ".log"
    if os.path.exists(out):
        os.remove(out)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "report_cells.tcl")
    with open(log, "w") as stream:
        result = subprocess.run([openroad, "-no_splash", "-threads", "1", "-exit", script],
                                env={**os.environ, **environment, "REPORT_OUT": out}, stdout=stream,
                                stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode != 0 or not os.path.isfile(out):
        with open(log) as stream:
            tail = stream.read().strip().splitlines()[-3:]
        raise ReportError(f"report_cells.tcl failed on {source}: {' | '.join(tail)}")
    return out


# kept-module netlist of synthesis, for the cells that only the module boundaries explain
def parse_netlist(path, top):
    with open(path) as stream:
        text = stream.read()
    modules = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        name, body = bare(match.group(1)), match.group(3)
        ports = {"input": set(), "output": set()}
        for port in re.finditer(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)", body, re.M):
            ports[port.group(1)].add(bare(port.group(2)))
        cells = []
        for cell in re.finditer(r"^  (\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\);", body, re.S | re.M):
            kind = bare(cell.group(1))
            if kind in ("input", "output", "wire", "reg", "assign", "inout"):
                continue
            pins = {pin: re.sub(r"\[\d+\]$", "", bare(net.strip()))
                    for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", cell.group(3))}
            cells.append((kind, bare(cell.group(2)), pins))
        modules[name] = (ports, cells)
    if top not in modules:
        raise ReportError(f"{path} has no module {top}")

    boundary = {}
    def walk(module, path_prefix):
        ports, cells = modules[module]
        for kind, name, pins in cells:
            full = path_prefix + name
            if kind in modules:
                walk(kind, full + "/")
            elif kind.startswith("BUF") and module != top and pins.get("Y") in ports["output"] \
                    and (pins.get("A") in ports["input"] or pins.get("A") in ports["output"]):
                boundary[full] = "buffers at kept module boundaries"
    walk(top, "")
    return boundary


def unit_of_name(name):
    path = levels(name)
    head = path[0]
    if len(path) == 1:
        parts = head.split(".")
        if len(parts) == 1:
            return None
        head = ".".join(parts[:-1])
    scopes = [part for part in head.split(".") if not re.match(r"^g_\w+\[\d+\]$", part)]
    if not scopes:
        return None
    return re.sub(r"\[\d+\]$", "", scopes[0])


# classes of the cells of every stage, by the stage that first held each name
def classify(stages, boundary):
    first = {}
    origin = {}
    synthesis = stages[0][1]
    for name in synthesis.names():
        cell = synthesis.cells[name]
        master = cell["master"]
        if REGISTER.match(master):
            kind = "registers"
        elif master.startswith("TIE"):
            kind = "tie cells"
        elif master.startswith("INV"):
            drivers = [synthesis.cells[driver]["master"] for driver, pin in synthesis.fanin(name)
                       if not driver.startswith("port:")]
            kind = "inverters at register outputs" if drivers and REGISTER.match(drivers[0]) else "inverters, other"
        elif master.startswith("BUF"):
            kind = boundary.get(bare(name), "buffers from mapping")
        else:
            kind = "logic"
        origin[name] = kind
        first[name] = stages[0][0]

    unknown = collections.Counter()
    for label, stage in stages[1:]:
        for name in stage.names():
            if name in origin:
                continue
            first[name] = label
            master = stage.cells[name]["master"]
            if master.startswith("TIE") and label == "floorplan":
                origin[name] = TIE_COPIES
                continue
            leaf = levels(name)[-1]
            for pattern, kind, allowed, _ in INSERTED:
                if re.match(pattern, leaf):
                    if label not in allowed:
                        unknown[f"{kind} ({name}) at {label}"] += 1
                    origin[name] = kind
                    break
            else:
                unknown[f"{re.sub(r'[0-9_]+$', '', leaf)} ({master}) at {label}"] += 1
                origin[name] = "unclassified"
    if unknown:
        listed = ", ".join(f"{count} {what}" for what, count in unknown.most_common(8))
        raise ReportError(f"cells of no known class: {listed}")
    return origin, first


# unit of every cell of a stage: its own name for synthesized cells, otherwise the units it drives, then those that
# drive it, then the nearest attributed cell
def attribute(stage, origin):
    units = {}
    method = {}
    for name, cell in stage.cells.items():
        if name.startswith("port:"):
            units[name] = "(input ports)" if cell["kind"] == "INPUT" else "(output ports)"
        elif cell["kind"] == "BLOCK":
            units[name] = "(macro pins)"
    for name in stage.names():
        kind = origin[name]
        if kind.startswith("clock"):
            units[name], method[name] = "(clock tree)", "clock"
        elif kind in SYNTH_CLASSES or len(levels(name)) > 1:
            unit = unit_of_name(name)
            if unit is None and kind == "registers":
                unit = "(own)"
            if unit is not None:
                units[name], method[name] = unit, "name"

    pending = [name for name in stage.names() if name not in method]
    for how, neighbours in (("loads", stage.fanout), ("drivers", stage.fanin)):
        changed = True
        while changed and pending:
            changed = False
            remaining = []
            for name in pending:
                votes = collections.Counter(units[other] for other, pin in neighbours(name)
                                            if other in units and (other in method or other.startswith("port:")
                                                                   or stage.cells[other]["kind"] == "BLOCK"))
                if votes:
                    units[name], method[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0], how
                    changed = True
                else:
                    remaining.append(name)
            pending = remaining

    placed = [(cell["x"], cell["y"], name) for name, cell in stage.cells.items()
              if name in method and (cell["x"] or cell["y"])]
    if pending and placed:
        grid = collections.defaultdict(list)
        for x, y, name in placed:
            grid[(int(x // 5), int(y // 5))].append((x, y, name))
        for name in pending:
            x, y = stage.cells[name]["x"], stage.cells[name]["y"]
            best = None
            for radius in range(0, 40):
                for i in range(int(x // 5) - radius, int(x // 5) + radius + 1):
                    for j in range(int(y // 5) - radius, int(y // 5) + radius + 1):
                        for u, v, other in grid.get((i, j), []):
                            distance = abs(u - x) + abs(v - y)
                            if best is None or distance < best[0]:
                                best = (distance, other)
                if best:
                    break
            if best:
                units[name], method[name] = units[best[1]], "location"
    for name in stage.names():
        if name not in method:
            units[name], method[name] = "(unattributed)", "none"
    return units, method


# hold buffers by the pins at the end of their chain
def hold_endpoints(stage, origin):
    kinds = collections.Counter()
    roots = collections.Counter()
    for name in stage.names():
        if origin.get(name) != "hold buffers":
            continue
        pins = set()
        pending = [name]
        seen = {name}
        while pending:
            current = pending.pop()
            for other, pin in stage.fanout(current):
                if other.startswith("port:"):
                    pins.add("port")
                elif origin.get(other) in ("hold buffers", "setup repair buffers", "design-rule repair buffers",
                                           "timing-driven placement buffers") and other not in seen:
                    seen.add(other)
                    pending.append(other)
                elif not other.startswith("port:"):
                    pins.add(pin)
        if pins == {"SI"}:
            kinds["scan input (SI)"] += 1
        elif pins == {"D"}:
            kinds["data input (D)"] += 1
        else:
            kinds["other: " + "+".join(sorted(pins))] += 1
        root = name
        while True:
            drivers = stage.fanin(root)
            if not drivers or origin.get(drivers[0][0]) != "hold buffers":
                break
            root = drivers[0][0]
        driver = stage.fanin(root)
        if not driver or driver[0][0].startswith("port:"):
            roots["input port"] += 1
        else:
            master = stage.cells[driver[0][0]]["master"]
            roots["register" if REGISTER.match(master) else family(master)] += 1
    return kinds, roots


# nets with the most inserted buffers of one class, by the cell that drives the buffer tree
def buffer_trees(stage, origin, kind):
    trees = collections.Counter()
    for name in stage.names():
        if origin.get(name) != kind:
            continue
        root = name
        seen = {root}
        while True:
            drivers = stage.fanin(root)
            if not drivers or origin.get(drivers[0][0]) != kind or drivers[0][0] in seen:
                break
            root = drivers[0][0]
            seen.add(root)
        drivers = stage.fanin(root)
        trees[bare(drivers[0][0]) if drivers else "(none)"] += 1
    return trees


def scan_log(paths):
    lines = []
    for path in paths:
        with open(path) as stream:
            for line in stream:
                if LOG_LINES.search(line):
                    lines.append(line.strip())
    return lines


def table(rows, header):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    text = [" | ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                       for index, (cell, width) in enumerate(zip(row, widths))) for row in [header] + rows]
    text.insert(1, "-+-".join("-" * width for width in widths))
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="top module of the level")
    parser.add_argument("--results", nargs="+", required=True,
                        help="result folders of the run, earliest first; a later folder's stage file wins")
    parser.add_argument("--logs", nargs="+", required=True, help="log folders of the run, earliest first")
    parser.add_argument("--last-stage", default="final", choices=[stage[0] for stage in STAGES])
    parser.add_argument("--trial", help="netlist of the trial synthesis, compared with the flow's")
    parser.add_argument("--trial-lefs", nargs="*", default=[], help="technology, cell and macro LEF files")
    parser.add_argument("--out", required=True, help="folder for the dumps, summary.txt and the CSV tables")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=3)
    options = parser.parse_args()

    try:
        summary = report(options)
    except (ReportError, OSError, subprocess.SubprocessError) as error:
        print(f"FAIL report_cells: {error}")
        return 1
    print(summary)
    return 0


def locate(folders, name, what):
    found = [os.path.join(folder, name) for folder in folders if os.path.isfile(os.path.join(folder, name))]
    if not found:
        raise ReportError(f"no {what} {name} in {' '.join(folders)}")
    return found[-1]


def report(options):
    options.results = list(dict.fromkeys(os.path.normpath(folder) for folder in options.results))
    options.logs = list(dict.fromkeys(os.path.normpath(folder) for folder in options.logs))
    os.makedirs(options.out, exist_ok=True)
    last = [stage[0] for stage in STAGES].index(options.last_stage)
    stage_list = STAGES[:last + 1]
    sources = [(label, locate(options.results, database, "stage database")) for label, database, _ in stage_list]

    # Each folder continues the one before it, so a stage may not come from an earlier folder than the stage
    # before it, and the last stage must be in the last folder. A stand-in from an earlier folder would report an
    # earlier state of the run.
    folders = [options.results.index(os.path.dirname(path)) for _, path in sources]
    for (label, path), previous, current in zip(sources[1:], folders, folders[1:]):
        if current < previous:
            raise ReportError(f"the {label} stage comes from {path}, a folder earlier than the stage before it")
    if folders[-1] != len(options.results) - 1:
        raise ReportError(f"the last folder {options.results[-1]} holds no {stage_list[-1][1]}")
    netlist = locate(options.results, "1_2_yosys.v", "synthesized netlist")

    # logs: every stage past synthesis must have at least one, and every one that is there is read
    logs = {}
    for label, _, names in stage_list[1:]:
        found = [os.path.join(folder, name) for name in names for folder in options.logs
                 if os.path.isfile(os.path.join(folder, name))]
        if not found:
            raise ReportError(f"no log of the {label} stage ({' or '.join(names)}) in {' '.join(options.logs)}")
        logs[label] = found

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.threads)) as pool:
        for label, path in sources:
            out = os.path.join(options.out, label.replace(" ", "_") + ".cells")
            jobs[label] = pool.submit(dump, options.openroad, path, out, {"REPORT_ODB": path})
        if options.trial:
            out = os.path.join(options.out, "trial.cells")
            jobs["trial"] = pool.submit(dump, options.openroad, options.trial, out,
                                        {"REPORT_VERILOG": options.trial, "REPORT_TOP": options.level,
                                         "REPORT_LEFS": " ".join(options.trial_lefs)})
        dumps = {label: job.result() for label, job in jobs.items()}

    stages = [(label, Stage(dumps[label])) for label, _ in sources]
    boundary = parse_netlist(netlist, options.level)
    origin, first = classify(stages, boundary)

    # every inserted class must be explained by its stage's log
    log_lines = {label: scan_log(paths) for label, paths in logs.items()}
    for label, stage in stages[1:]:
        added = collections.Counter(origin[name] for name in stage.names() if first[name] == label)
        for pattern, kind, _, needed in INSERTED:
            if added[kind] and needed and not any(re.search(need, line) for need in needed
                                                  for line in log_lines[label]):
                raise ReportError(f"{added[kind]} {kind} added at {label}, but {' '.join(logs[label])} has no "
                                  f"line matching {' or '.join(needed)}")
        if added[TIE_COPIES] and not any("RSZ-0042" in line for line in log_lines[label]):
            raise ReportError(f"{added[TIE_COPIES]} tie copies at {label}, but its log has no RSZ-0042 line")

    runs = " ".join(os.path.basename(os.path.normpath(folder)) for folder in options.results)
    lines = [f"cells of {options.level}, run {runs}", "fill, tap, decap cells and macros left out", ""]

    # classes by stage
    counts = {label: collections.Counter(origin[name] for name in stage.names()) for label, stage in stages}
    rows = [[kind] + [counts[label][kind] for label, _ in stages] for kind in CLASSES
            if any(counts[label][kind] for label, _ in stages)]
    rows.append(["total"] + [sum(counts[label].values()) for label, _ in stages])
    lines += ["cells by class and stage", table(rows, ["class"] + [label for label, _ in stages]), ""]

    # removals and master changes
    rows = []
    for (previous_label, previous), (label, stage) in zip(stages, stages[1:]):
        removed = collections.Counter(origin[name] for name in previous.names() if name not in stage.cells)
        swapped = resized = vt = 0
        for name in stage.names():
            if name in previous.cells and previous.cells[name]["master"] != stage.cells[name]["master"]:
                before, after = previous.cells[name]["master"], stage.cells[name]["master"]
                if before.startswith("DFF") and after.startswith("SDF"):
                    swapped += 1
                elif re.sub(r"_(L|R|SL)$", "", before) == re.sub(r"_(L|R|SL)$", "", after):
                    vt += 1
                else:
                    resized += 1
        rows.append([label, sum(removed.values()), ", ".join(f"{count} {kind}" for kind, count in removed.most_common())
                     or "-", swapped, resized, vt])
    lines += ["removed and changed cells", table(rows, ["stage", "removed", "removed by class", "scan swap",
                                                        "resized", "Vt swapped"]), ""]

    # units at synthesis and at the last stage
    final_label, final = stages[-1]
    synthesis_units, _ = attribute(stages[0][1], origin)
    final_units, final_method = attribute(final, origin)
    by_unit = collections.defaultdict(collections.Counter)
    for name in final.names():
        by_unit[final_units[name]][origin[name]] += 1
    at_synthesis = collections.Counter(synthesis_units[name] for name in stages[0][1].names())
    added_columns = [kind for kind in CLASSES[len(SYNTH_CLASSES):] if any(by_unit[unit][kind] for unit in by_unit)]
    rows = []
    for unit in sorted(set(by_unit) | set(at_synthesis), key=lambda unit: -sum(by_unit[unit].values())):
        rows.append([unit, at_synthesis[unit], sum(by_unit[unit][kind] for kind in SYNTH_CLASSES)]
                    + [by_unit[unit][kind] for kind in added_columns] + [sum(by_unit[unit].values())])
    rows.append(["total", sum(at_synthesis.values()), sum(row[2] for row in rows)]
                + [sum(by_unit[unit][kind] for unit in by_unit) for kind in added_columns]
                + [len(final.names())])
    lines += [f"cells by unit, at synthesis and at {final_label} (synthesized cells that are left, then those added "
              f"by class)", table(rows, ["unit", "synthesis", "kept"] + added_columns + [final_label]), ""]
    methods = collections.Counter(final_method[name] for name in final.names())
    lines += ["units were taken from the cell name for " + ", ".join(
        f"{methods[how]} cells by {how}" for how in ("name", "clock", "loads", "drivers", "location", "none")
        if methods[how]), ""]

    # synthesized cells by unit and class
    synthesis_by_unit = collections.defaultdict(collections.Counter)
    for name in stages[0][1].names():
        synthesis_by_unit[synthesis_units[name]][origin[name]] += 1
    present = [kind for kind in SYNTH_CLASSES if any(synthesis_by_unit[unit][kind] for unit in synthesis_by_unit)]
    rows = [[unit] + [synthesis_by_unit[unit][kind] for kind in present] + [sum(synthesis_by_unit[unit].values())]
            for unit in sorted(synthesis_by_unit, key=lambda unit: -sum(synthesis_by_unit[unit].values()))]
    lines += ["synthesized cells by unit and class", table(rows, ["unit"] + present + ["total"]), ""]

    # trial synthesis against the flow's
    if options.trial:
        trial = Stage(dumps["trial"])
        trial_units, _ = attribute(trial, {name: trial_class(trial, name) for name in trial.names()})
        trial_counts = collections.defaultdict(collections.Counter)
        for name in trial.names():
            trial_counts[trial_units[name]][trial_class(trial, name)] += 1
        rows = []
        for unit in sorted(set(trial_counts) | set(synthesis_by_unit),
                           key=lambda unit: -sum(synthesis_by_unit[unit].values())):
            rows.append([unit, sum(trial_counts[unit].values()), sum(synthesis_by_unit[unit].values()),
                         sum(synthesis_by_unit[unit].values()) - sum(trial_counts[unit].values())])
        rows.append(["total", len(trial.names()), len(stages[0][1].names()),
                     len(stages[0][1].names()) - len(trial.names())])
        lines += [f"trial synthesis ({options.trial}) against the flow's, by unit",
                  table(rows, ["unit", "trial", "flow", "difference"]), ""]
        trial_families = collections.Counter(family(trial.cells[name]["master"]) for name in trial.names())
        flow_families = collections.Counter(family(stages[0][1].cells[name]["master"]) for name in stages[0][1].names())
        rows = [[kind, trial_families[kind], flow_families[kind], flow_families[kind] - trial_families[kind]]
                for kind in sorted(set(trial_families) | set(flow_families),
                                   key=lambda kind: -abs(flow_families[kind] - trial_families[kind]))[:16]]
        lines += ["cell families with the largest differences", table(rows, ["family", "trial", "flow",
                                                                            "difference"]), ""]

    # hold buffers by endpoint, and the nets that took the most inserted buffers
    if any(origin[name] == "hold buffers" for name in final.names()):
        kinds, roots = hold_endpoints(final, origin)
        lines += [f"hold buffers at {final_label} by the pins they delay",
                  table([[kind, count] for kind, count in kinds.most_common()], ["endpoints", "buffers"]),
                  "and by the cell that drives the chain",
                  table([[kind, count] for kind, count in roots.most_common()], ["driver", "chains"]), ""]
    for kind in ("timing-driven placement buffers", "design-rule repair buffers", "port buffers"):
        trees = buffer_trees(final, origin, kind)
        if trees:
            lines += [f"{kind}: {sum(trees.values())} in {len(trees)} trees, the largest by driver",
                      table([[driver, count] for driver, count in trees.most_common(10)], ["driver", "buffers"]), ""]

    # what the logs say
    lines.append("resizer, placer and tree summary lines")
    for label, _ in stages[1:]:
        messages = collections.Counter(re.sub(r"^\[(INFO|WARNING) ", "[", line) for line in log_lines[label])
        lines.append(f"{label} ({', '.join(os.path.basename(path) for path in logs[label])}):")
        lines += [f"  {line}" + (f" (x{count})" if count > 1 else "") for line, count in messages.items()] \
            or ["  none"]

    with open(os.path.join(options.out, "classes.csv"), "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["stage", "class", "cells"])
        for label, _ in stages:
            for kind in CLASSES:
                if counts[label][kind]:
                    writer.writerow([label, kind, counts[label][kind]])
    with open(os.path.join(options.out, "units.csv"), "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["stage", "unit", "class", "cells"])
        for unit in sorted(by_unit):
            for kind, count in sorted(by_unit[unit].items()):
                writer.writerow([final_label, unit, kind, count])
    text = "\n".join(lines) + "\n"
    with open(os.path.join(options.out, "summary.txt"), "w") as stream:
        stream.write(text)
    return text


def trial_class(stage, name):
    master = stage.cells[name]["master"]
    if REGISTER.match(master):
        return "registers"
    if master.startswith("TIE"):
        return "tie cells"
    if master.startswith("INV"):
        return "inverters, other"
    if master.startswith("BUF"):
        return "buffers from mapping"
    return "logic"


if __name__ == "__main__":
    sys.exit(main())
