#!/usr/bin/env python3
"""Each fault is planted in a copy of the placed or final top, its settings or its tile view, and check_targets.tcl
or check_clock_tree.tcl must fail on it."""

import argparse
import os
import re
import shutil
import subprocess
import sys

from check_faults import latency_edit, run, run_cases

# The final top misses its cell estimate and its clock bars, so the faults are judged against a copy of the targets
# with those bounds loosened until the clean top passes. Each fault then has to make the figure cross the bound.
LOOSE_BOUNDS = {"cells_max": 38000, "clock_skew_max": 200, "clock_latency_max": 500}

# odb edits, each run in openroad between read_db and write_db with $block and $dbu set
EDITS = {
    "outline_aspect": """
        set die [$block getDieArea]
        $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + [$die dx] / 10}] [$die yMax]]
    """,
    "channel_row": """
        set inst [$block findInst u_tile_3]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 10 * $dbu}] $y
        $inst setPlacementStatus FIRM
    """,
    "channel_middle": """
        set inst [$block findInst u_tile_0]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y + 3 * $dbu}]
        $inst setPlacementStatus FIRM
    """,
    "signal_on_m8": """
        set net [odb::dbNet_create $block fault_m8_net]
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        $encoder newPath [[ord::get_db_tech] findLayer M8] ROUTED
        $encoder addPoint [expr {20 * $dbu}] [expr {20 * $dbu}]
        $encoder addPoint [expr {40 * $dbu}] [expr {20 * $dbu}]
        $encoder end
    """,
    "cell_count": """
        set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
        for {set index 0} {$index < 8000} {incr index} {
            odb::dbInst_create $block $master fault_cell_$index
        }
    """,
    "slvt_everywhere": """
        set db [ord::get_db]
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] ne "CORE"} continue
            if {[regsub {_(L|R)$} [$master getName] _SL faster]} {
                set master [$db findMaster $faster]
                if {$master ne "NULL"} { $inst swapMaster $master }
            }
        }
    """,
    # twenty buffers between the clock port and the whole tree
    "clock_latency": latency_edit(20),
}

# the scan input behind a net, past any buffers, for the placed edits
SCAN_LOAD = """
    proc scan_load {net} {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set found [scan_load [[$inst findITerm Y] getNet]]
                if {$found ne "NULL"} { return $found }
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
        }
        return NULL
    }
"""

# odb edits of the placed top for the pin, macro and scan checks
PLACED_EDITS = {
    "pin_north": """
        set bterm [$block findBTerm {in_data[0]}]
        foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
        set die [$block getDieArea]
        set x [expr {[$die xMin] + [$die dx] / 4}]
        set y [$die yMax]
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] $x [expr {$y - 192}] [expr {$x + 24}] $y
        $pin setPlacementStatus FIRM
    """,
    "supply_pins_gone": """
        odb::dbBTerm_destroy [$block findBTerm VDD]
    """,
    "tile_mirrored": """
        set inst [$block findInst u_tile_1]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    """,
    "delay_ram_r0": """
        set inst NULL
        foreach candidate [$block getInsts] {
            if {[string match *u_ram_north?u_macro [$candidate getName]]} { set inst $candidate }
        }
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    """,
    "tile_scan_out_open": """
        [[$block findInst u_tile_6] findITerm {scan_out[2]}] disconnect
    """,
    # chain 1 goes from u_tile_4 straight on to u_tile_6
    "tile_bypassed": """
        set tile [$block findInst u_tile_5]
        set input [$tile findITerm {scan_in[1]}]
        set net [$input getNet]
        set output [[$tile findITerm {scan_out[1]}] getNet]
        $input disconnect
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $net
            }
        }
    """,
    "tile_scan_en": """
        [[$block findInst u_tile_3] findITerm scan_en] disconnect
    """,
    # the first flip-flop of chain 5 moved to the head of chain 4
    "chain_moved": SCAN_LOAD + """
        set moved [scan_load [[$block findBTerm {scan_in[5]}] getNet]]
        set head [$moved getNet]
        set output [[$moved getInst] findITerm QN]
        set next [scan_load [$output getNet]]
        $next disconnect
        $next connect $head
        set first [scan_load [[$block findBTerm {scan_in[4]}] getNet]]
        set start [$first getNet]
        $moved disconnect
        $moved connect $start
        $first disconnect
        $first connect [$output getNet]
    """,
}

PLACED_CASES = [
    ("pin_north", "in_data[0] is not on the west edge"),
    ("supply_pins_gone", "supply net VDD has no pin on M9"),
    ("tile_mirrored", "u_tile_1 (cpr_tile) is MX, planned R0"),
    ("delay_ram_r0", "(fakeregfile_64x64) is R0, planned MY"),
    ("tile_scan_out_open", "chain 2 stops at u_tile_6"),
    ("tile_bypassed", "chains 0, 1, 2, 3 pass 8/7/8/8 macro scan chains"),
    ("tile_scan_en", "scan_en of u_tile_3 is not driven from scan_en"),
    ("chain_moved", "chains 4, 5, 6 hold"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vars", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--stage", choices=("placed", "final"), default="final")
    parser.add_argument("--spef", help="parasitics of the final top")
    parser.add_argument("--sdc", help="the func mode's constraints")
    parser.add_argument("--targets", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", default="1")
    args = parser.parse_args()
    if args.stage == "final" and not (args.spef and args.sdc):
        parser.error("--stage final needs --spef and --sdc")

    if os.path.exists(args.work):
        shutil.rmtree(args.work)
    os.makedirs(args.work)
    here = os.path.dirname(os.path.abspath(__file__))
    targets_check = os.path.join(here, "check_targets.tcl")
    clock_check = os.path.join(here, "check_clock_tree.tcl")

    def folder_of(name):
        folder = os.path.join(args.work, name)
        os.makedirs(folder, exist_ok=True)
        return folder

    def edited_text(name, source, filename, change):
        with open(source) as stream:
            text = stream.read()
        changed = change(text)
        if changed == text:
            raise RuntimeError(f"{name}: the edit changed nothing in {source}")
        path = os.path.join(folder_of(name), filename)
        with open(path, "w") as stream:
            stream.write(changed)
        return path

    def loosen(text):
        for name, value in LOOSE_BOUNDS.items():
            text, count = re.subn(rf"^set {name} \S+$", f"set {name} {value}", text, flags=re.M)
            if count != 1:
                raise RuntimeError(f"{args.targets} sets {name} {count} times")
        return text

    # The placed top is held to the targets as they stand.
    judged_targets = args.targets
    if args.stage == "final":
        judged_targets = edited_text("loose", args.targets, "targets.tcl", loosen)

    def check(name, script, odb=args.odb, vars_file=args.vars, targets=judged_targets):
        env = dict(os.environ, CHECK_VARS=vars_file, CHECK_ODB=odb, CHECK_SPEF=args.spef or "",
                   CHECK_SDC=args.sdc or "", CHECK_TARGETS=targets, CHECK_STAGE=args.stage, CHECK_CORNER="slow")
        log = os.path.join(folder_of(name), os.path.basename(script) + ".log")
        return run([args.openroad, "-no_splash", "-threads", args.threads, "-exit", script], env, log)

    def edited_odb(name, edits=EDITS):
        folder = folder_of(name)
        odb = os.path.join(folder, f"{args.stage}.odb")
        script = os.path.join(folder, "edit.tcl")
        with open(script, "w") as stream:
            stream.write(f"source {args.vars}\nread_db {args.odb}\nset block [ord::get_db_block]\n")
            stream.write("set dbu [$block getDbUnitsPerMicron]\n")
            stream.write(edits[name])
            stream.write(f"\nwrite_db {odb}\n")
        code, output = run([args.openroad, "-no_splash", "-exit", script], dict(os.environ),
                           os.path.join(folder, "edit.log"))
        if code != 0 or not os.path.exists(odb):
            raise RuntimeError(f"{name}: the edit did not run\n{output[-2000:]}")
        return odb

    if args.stage == "placed":
        return placed_cases(check, lambda name: edited_odb(name, PLACED_EDITS), targets_check)

    # the tile's slow view as the settings name it
    with open(args.vars) as stream:
        vars_text = stream.read()
    views = set(re.findall(r"[^\s\"]*/cpr_tile_slow\.lib", vars_text))
    if len(views) != 1:
        raise RuntimeError(f"{args.vars} names {len(views)} slow tile views")
    view = views.pop()

    # a view whose own tree is 300 ps slower, under the same file name
    def slower_tree(text):
        pattern = r"(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(\")([0-9.]+)"
        return re.sub(pattern, lambda match: f"{match.group(1)}{float(match.group(2)) + 300:.5f}", text)

    slow_view = edited_text("tile_view_slower", view, "cpr_tile_slow.lib", slower_tree)
    slow_vars = edited_text("tile_view_slower", args.vars, "vars.tcl",
                            lambda text: text.replace(view, os.path.abspath(slow_view)))
    no_view_vars = edited_text("tile_view_missing", args.vars, "vars.tcl",
                               lambda text: re.sub(r"^(set env\(SLOW_LIB_FILES\) .*?) ?" + re.escape(view),
                                                   r"\1", text, flags=re.M))
    layer_vars = edited_text("routing_layer", args.vars, "vars.tcl",
                             lambda text: text.replace('set env(MAX_ROUTING_LAYER) "M7"',
                                                       'set env(MAX_ROUTING_LAYER) "M8"'))

    cases = [
        ("outline_aspect", targets_check, dict(odb=edited_odb("outline_aspect")), "outside 1.9 to 2.1"),
        ("channel_row", targets_check, dict(odb=edited_odb("channel_row")), "along a row from u_tile_2 to u_tile_3"),
        ("channel_middle", targets_check, dict(odb=edited_odb("channel_middle")),
         "between rows from u_tile_4 to u_tile_0"),
        ("signal_on_m8", targets_check, dict(odb=edited_odb("signal_on_m8")),
         "fault_m8_net has a shape on M8, above M7"),
        ("routing_layer", targets_check, dict(vars_file=layer_vars), "MAX_ROUTING_LAYER is M8"),
        ("cell_count", targets_check, dict(odb=edited_odb("cell_count")), "FAIL cells"),
        ("slvt_everywhere", targets_check, dict(odb=edited_odb("slvt_everywhere")), "FAIL vt"),
        ("tile_view_slower", clock_check, dict(vars_file=slow_vars), "FAIL skew"),
        ("tile_view_missing", clock_check, dict(vars_file=no_view_vars), "no view cpr_tile_slow.lib"),
        ("clock_latency", clock_check, dict(odb=edited_odb("clock_latency")), "FAIL latency"),
    ]
    return run_cases(check, cases, (targets_check, clock_check))


def placed_cases(check, edited_odb, script):
    """The clean placed top must pass, and each placed edit must fail with its own line; 1 on any miss."""
    code, output = check("clean", script)
    if code != 0:
        print("FAIL the clean placed top does not pass check_targets.tcl")
        print(output[-3000:])
        return 1
    missed = 0
    for name, expected in PLACED_CASES:
        code, output = check(name, script, odb=edited_odb(name))
        lines = [line for line in output.splitlines() if line.startswith("FAIL") and expected in line]
        if code != 0 and lines:
            print(f"fault caught check_targets {name}: {lines[0]}")
        else:
            missed += 1
            print(f"FAULT MISSED check_targets {name}: exit {code}, no FAIL line with '{expected}'")
    return 1 if missed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL {error}")
        sys.exit(1)
