#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

LINE = re.compile(r"^READBACK (\S+) (\S+) (slow|fast) (as_is|nominal) (setup|hold) (\S+) slack_ps (\S+) paths (\d+) "
                  r"pins (\d+) worst (\S+) direction (input|output)$")
LATENCY = re.compile(r"^READBACK_LATENCY (\S+) (slow|fast) (as_is|nominal) (\S+) late_ps (\S+) early_ps (\S+) pin (\S+)$")
CHECKS = {"slow": "setup", "fast": "hold"}


def fail(message):
    print(f"VIEW READBACK FAIL {message}")
    sys.exit(1)


def session(tool, script, threads, env, log):
    environment = dict(os.environ, **env)
    command = [tool, "-no_splash", "-threads", str(threads), "-exit", script]
    if os.path.basename(tool) == "sta":
        command.insert(1, "-no_init")
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        return f"{' '.join(command)}: {error}"
    return None if result.returncode == 0 else f"exit status {result.returncode}, see {log}"


def run_all(jobs, sessions):
    """sessions: {name: (tool, script, threads, env, log)}; fails on the first session that fails"""
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {name: pool.submit(session, *arguments) for name, arguments in sessions.items()}
    failures = []
    for name, future in futures.items():
        problem = future.result()
        log = sessions[name][4]
        text = open(log).read() if os.path.exists(log) else ""
        for line in text.splitlines():
            if line.startswith("READBACK FAIL"):
                failures.append(f"{name}: {line}")
        if problem:
            failures.append(f"{name}: {problem}")
        elif not re.search(r"^READBACK PASS ", text, re.M):
            failures.append(f"{name}: no pass line in {log}")
    if failures:
        fail("; ".join(failures))


def read_groups(log, role, corner):
    """{(derate, group): (slack or None, paths, worst)}"""
    groups = {}
    for line in open(log):
        line = line.rstrip("\n")
        if not line.startswith("READBACK "):
            continue
        if line.startswith("READBACK PASS") or line.startswith("READBACK FAIL"):
            continue
        match = LINE.match(line)
        if not match:
            fail(f"{log}: unparsed line {line}")
        if match.group(3) != corner or match.group(5) != CHECKS[corner]:
            fail(f"{log}: line for {match.group(3)} {match.group(5)}, expected {corner} {CHECKS[corner]}")
        if match.group(2) != role:
            continue
        slack = None if match.group(7) == "none" else float(match.group(7))
        groups[(match.group(4), match.group(6))] = (slack, int(match.group(8)), match.group(10), match.group(11))
    if not groups:
        fail(f"{log}: no group lines")
    return groups


def read_latency(log, corner):
    """'clock ps ...' for the harness: the late arrival for setup at the slow corner, the early one for hold"""
    latency = {"as_is": [], "nominal": []}
    for line in open(log):
        match = LATENCY.match(line.rstrip("\n"))
        if match and match.group(2) == corner:
            latency[match.group(3)] += [match.group(4), match.group(5) if corner == "slow" else match.group(6)]
    if not latency["as_is"] or not latency["nominal"]:
        fail(f"{log}: no reference latency")
    return " ".join(latency["as_is"]), " ".join(latency["nominal"])


def compare(level, corner, references, views, allowance, uncompared):
    """One row a group; returns the number of disagreements. Each side holds one or two runs, whose nominal slacks
    span the range that the side can show; the two ranges must come within the allowance of each other."""
    misses = 0
    check = CHECKS[corner]
    names = sorted({group for table in references + views for _, group in table})
    for group in names:
        entries = [table.get(("nominal", group)) for table in references + views]
        signed = [references[0].get(("as_is", group)), views[0].get(("as_is", group))]
        if None in entries or None in signed:
            print(f"VIEW_GROUP {level} {corner} {check} {group}: DISAGREE, no figure on one side")
            misses += 1
            continue
        direction = entries[0][3]
        slacks = [entry[0] for entry in entries]
        if group in uncompared:
            print(f"VIEW_GROUP {level} {corner} {check} {group}: not compared ({uncompared[group]}), layout "
                  f"{signed[0][0]} ps, view {signed[1][0]} ps")
            continue
        if all(slack is None for slack in slacks):
            print(f"VIEW_GROUP {level} {corner} {check} {group}: no path on either side")
            continue
        if None in slacks:
            print(f"VIEW_GROUP {level} {corner} {check} {group}: DISAGREE, paths on one side only {slacks}")
            misses += 1
            continue
        layout = slacks[:len(references)]
        view = slacks[len(references):]
        # The views hold one clock-to-output time, the latest, so hold at an output reads optimistic in the view.
        one_sided = direction == "output" and check == "hold"
        pessimism = min(layout) - max(view)
        optimism = min(view) - max(layout)
        agree = pessimism <= allowance and (one_sided or optimism <= allowance)
        misses += 0 if agree else 1
        span = lambda values: " to ".join(f"{value:.1f}" for value in sorted(set(values)))
        print(f"VIEW_GROUP {level} {corner} {check} {group}: {'agree' if agree else 'DISAGREE'} layout {span(layout)} "
              f"view {span(view)} ps, apart by {max(pessimism, optimism, 0.0):.1f} ps"
              f"{' (view may be optimistic)' if one_sided else ''}; signed-off layout {signed[0][0]:.1f} "
              f"view {signed[1][0]:.1f} ps, derates cost the layout {layout[0] - signed[0][0]:.1f} ps "
              f"(worst {entries[0][2]})")
    return misses


def need(paths):
    for path in paths:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"missing file {path}")


def same_run(views, layout_file):
    """The views name the run they were written from in views.done, which must be the layout's."""
    record = os.path.join(views, "views.done")
    if not os.path.isfile(record):
        fail(f"missing file {record}, so the views' run is unknown")
    run = open(record).read().strip()
    if run.endswith(".odb"):
        run = os.path.dirname(run)
    if os.path.realpath(run) != os.path.realpath(os.path.dirname(layout_file)):
        fail(f"the views in {views} come from {run}, the layout from {os.path.dirname(layout_file)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["cpr_top", "cpr_tile"], required=True)
    parser.add_argument("--views", required=True, help="folder with LEVEL.lef, LEVEL.v and LEVEL_{slow,fast}.lib")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--allowance-ps", type=float, required=True)
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--odb", help="cpr_top: the final database")
    parser.add_argument("--spef", help="cpr_top: its parasitics; cpr_tile: the top's")
    parser.add_argument("--macro-views", help="cpr_top: folder of the tile views that the top was built with")
    parser.add_argument("--top-netlist", help="cpr_tile: the top's final netlist")
    parser.add_argument("--tile-netlist", help="cpr_tile: the tile's final netlist")
    parser.add_argument("--tile-spef", help="cpr_tile: the tile's parasitics")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--script", default="scripts/view_readback.tcl")
    arguments = parser.parse_args()

    level = arguments.level
    corners = arguments.corners.split()
    os.makedirs(arguments.work, exist_ok=True)
    need([arguments.sdc, arguments.script, f"{arguments.views}/{level}.lef", f"{arguments.views}/{level}.v"]
         + [f"{arguments.views}/{level}_{corner}.lib" for corner in corners])
    base = {"FLOW_HOME": os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "READBACK_LEVEL": level,
            "READBACK_SDC": arguments.sdc}
    harness = {"READBACK_ROLE": "harness", "READBACK_LEF": f"{arguments.views}/{level}.lef",
               "READBACK_NETLIST": f"{arguments.views}/{level}.v", "READBACK_WORK": arguments.work}
    log = lambda role, corner: f"{arguments.work}/{level}_{role}_{corner}.log"

    if level == "cpr_top":
        if not (arguments.odb and arguments.spef and arguments.macro_views):
            fail("cpr_top needs --odb, --spef and --macro-views")
        need([arguments.odb, arguments.spef] + [f"{arguments.macro_views}/cpr_tile_{corner}.lib" for corner in corners])
        same_run(arguments.views, arguments.odb)
        # The signed-off top first, since the harness takes its reference latencies from it. The views count from
        # the clock pins, so both sides leave the clock ports undriven (view_readback.tcl); the data inputs are
        # driven by the SDC's cell in one pair of sessions and undriven in the other.
        layouts = {}
        for corner in corners:
            layout = dict(base, READBACK_ROLE="layout", READBACK_CORNER=corner, READBACK_ODB=arguments.odb,
                          READBACK_SPEF=arguments.spef,
                          READBACK_MACRO_LIBS=f"{arguments.macro_views}/cpr_tile_{corner}.lib")
            layouts[f"layout {corner}"] = (arguments.openroad, arguments.script, 1, layout, log("layout", corner))
            layouts[f"layout_ideal_inputs {corner}"] = (arguments.openroad, arguments.script, 1,
                                                        dict(layout, READBACK_IDEAL_INPUTS="1"),
                                                        log("layout_ideal_inputs", corner))
        run_all(arguments.jobs, layouts)
        sessions = {}
        for corner in corners:
            for name, ideal in (("harness", {}), ("harness_ideal_inputs", {"READBACK_IDEAL_INPUTS": "1"})):
                reference = "layout_ideal_inputs" if ideal else "layout"
                late, nominal = read_latency(log(reference, corner), corner)
                view = dict(base, **harness, **ideal, READBACK_CORNER=corner,
                            READBACK_LIB=f"{arguments.views}/{level}_{corner}.lib",
                            READBACK_LATENCY=late, READBACK_LATENCY_NOMINAL=nominal)
                sessions[f"{name} {corner}"] = (arguments.openroad, arguments.script, 1, view, log(name, corner))
        run_all(arguments.jobs, sessions)
        reference_logs = [("layout", "layout"), ("layout_ideal_inputs", "layout_ideal_inputs")]
        view_logs = [("harness", "harness"), ("harness_ideal_inputs", "harness_ideal_inputs")]
        # Both resets are bounded by a set_max_delay that ignores clock latency, while the view folds the latency of
        # the capturing register into its check, so no bound on the view's error applies to them.
        uncompared = {name: "set_max_delay -ignore_clock_latency, which the view's check arcs cannot follow"
                      for name in ["rst_n", "presetn"]}
    else:
        if not (arguments.top_netlist and arguments.spef and arguments.tile_netlist and arguments.tile_spef):
            fail("cpr_tile needs --top-netlist, --spef, --tile-netlist and --tile-spef")
        need([arguments.top_netlist, arguments.spef, arguments.tile_netlist, arguments.tile_spef])
        same_run(arguments.views, arguments.tile_netlist)
        sessions = {}
        for corner in corners:
            top = dict(base, READBACK_CORNER=corner, READBACK_TOP_NETLIST=arguments.top_netlist,
                       READBACK_TOP_SPEF=arguments.spef)
            sessions[f"flat {corner}"] = (arguments.sta, arguments.script, 1, dict(
                top, READBACK_ROLE="flat", READBACK_TILE_NETLIST=arguments.tile_netlist,
                READBACK_TILE_SPEF=arguments.tile_spef), log("flat", corner))
            sessions[f"macro {corner}"] = (arguments.sta, arguments.script, 1, dict(
                top, READBACK_ROLE="macro", READBACK_LIB=f"{arguments.views}/{level}_{corner}.lib"),
                log("macro", corner))
            # the view's pins against its LEF and netlist
            sessions[f"pins {corner}"] = (arguments.openroad, arguments.script, 1, dict(
                base, **harness, READBACK_CORNER=corner, READBACK_LIB=f"{arguments.views}/{level}_{corner}.lib",
                READBACK_PINS_ONLY="1"), log("pins", corner))
        run_all(arguments.jobs, sessions)
        reference_logs = [("flat", "flat"), ("flat", "flat_ideal_inputs")]
        view_logs = [("macro", "macro")]
        uncompared = {}

    misses = 0
    for corner in corners:
        references = [read_groups(log(name, corner), role, corner) for name, role in reference_logs]
        views = [read_groups(log(name, corner), role, corner) for name, role in view_logs]
        misses += compare(level, corner, references, views, arguments.allowance_ps, uncompared)
    if misses:
        fail(f"{level}: {misses} port groups disagree or are missing, logs in {arguments.work}")
    print(f"VIEW READBACK PASS {level}, allowance {arguments.allowance_ps:g} ps, logs in {arguments.work}")


if __name__ == "__main__":
    main()
