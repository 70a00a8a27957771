#!/usr/bin/env bash
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
work=
record=
tile_netlist=
openroad=openroad
start_cycle=1000
cycles=500
jobs=${GATE_POWER_JOBS:-4}
run_seconds=${GATE_POWER_RUN_SECONDS:-1800}

while [ $# -gt 0 ]; do
    case $1 in
        --work) work=$2; shift 2 ;;
        --record) record=$2; shift 2 ;;
        --tile-netlist) tile_netlist=$2; shift 2 ;;
        --openroad) openroad=$2; shift 2 ;;
        --start-cycle) start_cycle=$2; shift 2 ;;
        --cycles) cycles=$2; shift 2 ;;
        --) shift; break ;;
        *) echo "gate_power_glitch: unknown option $1" >&2; exit 2 ;;
    esac
done

fail() {
    echo "GATE_POWER_GLITCH FAIL $*"
    exit 1
}

[ -n "$work" ] || fail "no --work folder"
[ $# -gt 0 ] || fail "no session settings after --"
for tool in verilator iverilog vvp python3 timeout "$openroad"; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
for file in "$record.stim" "$record.resp" "$tile_netlist"; do
    [ -s "$file" ] || fail "missing $file"
done
cd "$repo"
tile_netlist=$(realpath "$tile_netlist")
rm -rf "$work"
mkdir -p "$work"

read -r period_ns sources < <(python3 - designs/cpr_top.json <<'EOF'
import glob
import json
import sys

design = json.load(open(sys.argv[1]))
files = [name for pattern in design["files"] for name in sorted(glob.glob(pattern))]
print(design["clocks"][0]["period_ns"], " ".join(files))
EOF
) || fail "cannot read designs/cpr_top.json"
period_ps=$(python3 -c "print(round($period_ns * 1000))")
models="models/fakeregfile_64x64.v models/fakeram7_256x32.v models/ICGx2_ASAP7_75t_SL.v"

# the ports of u_tile_0, recorded at RTL under the top's record
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -Irtl -j "$jobs" --top-module gate_power_tile_record -o record \
    --Mdir "$work/record" scripts/gate_power_tile_record.sv scripts/power_replay.sv $models $sources \
    > "$work/record_build.log" 2>&1 || { tail -5 "$work/record_build.log"; fail "tile recorder build"; }
end_of_run=$(sed -n '$s/ .*//p' "$record.resp")
timeout "$run_seconds" "$work/record/record" "+record=$record" "+dump=$work/record/unused.saif" \
    "+stop_ps=$end_of_run" "+tile_record=$work/tile" +skip_scan_out > "$work/record.log" 2>&1 \
    || { tail -5 "$work/record.log"; fail "tile record"; }
grep -q '^POWER_REPLAY PASS' "$work/record.log" || fail "the RTL replay under the tile recorder did not pass"

# typical delays of the layout, with plain names for Icarus
env "$@" GATE_POWER_SDF="$work/tile.sdf" "$openroad" -no_splash -threads 1 -exit scripts/gate_power_sdf.tcl \
    > "$work/sdf.log" 2>&1 || { grep 'FAIL\|Error' "$work/sdf.log" || true; fail "SDF"; }
python3 scripts/gate_power_glitch.py names --netlist "$tile_netlist" --sdf "$work/tile.sdf" \
    --out-netlist "$work/tile_plain.v" --out-sdf "$work/tile_plain.sdf" --out-map "$work/names.json" || fail "names"

# The cells take picoseconds, the unit in which Icarus reads the SDF's delays, and the clock gate is the one with a
# delay path.
python3 scripts/gate_power_cells.py --kit "$FLOW_HOME/platforms/asap7/verilog/stdcell" \
    --sequential scripts/gate_power_cells.v --netlist "$tile_netlist" --timescale 1ps/1ps --out "$work/cells.v" \
    || fail "cell models"
printf '`timescale 1ps/1ps\n`include "%s"\n' "$(realpath "$work/tile_plain.v")" > "$work/netlist.v"
iverilog -g2012 -gspecify -ginterconnect -Tmax -o "$work/tile.vvp" "$work/cells.v" "$work/netlist.v" \
    scripts/gate_power_tile_replay.sv > "$work/iverilog.log" 2>&1 || { tail -5 "$work/iverilog.log"; fail "iverilog"; }

# the same window without and with delays
start_ps=$((start_cycle * period_ps + period_ps / 4))
stop_ps=$(((start_cycle + cycles) * period_ps + period_ps / 4))
[ "$stop_ps" -le "$end_of_run" ] || fail "the window ends after the record"
pids=()
for kind in zero sdf; do
    sdf=()
    [ "$kind" = sdf ] && sdf=("+sdf=$work/tile_plain.sdf")
    timeout "$run_seconds" vvp -n "$work/tile.vvp" "+record=$work/tile" "+dump=$work/$kind.vcd" "${sdf[@]}" \
        "+start_ps=$start_ps" "+stop_ps=$stop_ps" "+input_delay_ps=$((period_ps / 4))" \
        "+half_period_ps=$((period_ps / 2))" > "$work/$kind.log" 2>&1 &
    pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
    wait "$pid" || status=1
done
for kind in zero sdf; do
    grep -q 'ERROR\|Error\|Unable to match' "$work/$kind.log" && { grep -m3 'ERROR\|Error\|Unable' "$work/$kind.log"; fail "$kind run"; }
    grep -q '^TILE_REPLAY PASS' "$work/$kind.log" || { grep -m5 'TILE_REPLAY\|mismatch' "$work/$kind.log" || true; fail "$kind run"; }
    grep '^TILE_REPLAY stop' "$work/$kind.log" | sed "s/^/$kind: /"
    mkdir -p "$work/$kind"
    python3 scripts/gate_power_glitch.py activity --vcd "$work/$kind.vcd" --scope gate_power_tile_replay/dut \
        --map "$work/names.json" --netlist "$tile_netlist" --period-ps "$period_ps" --window-ps $((stop_ps - start_ps)) \
        --out "$work/$kind/u_tile_0.activity" || fail "$kind activity"
done
[ "$status" -eq 0 ] || fail "a run ended with an error"

env "$@" GATE_POWER_ACTIVITY="$work/zero/u_tile_0.activity $work/sdf/u_tile_0.activity" \
    "$openroad" -no_splash -threads 1 -exit scripts/gate_power_report.tcl > "$work/power.log" 2>&1 \
    || { grep 'FAIL\|Error' "$work/power.log" || true; fail "power session"; }
python3 scripts/gate_power_glitch.py summary --zero "$work/zero/u_tile_0.activity" --sdf "$work/sdf/u_tile_0.activity" \
    --log "$work/power.log" || fail "summary"
echo "GATE_POWER_GLITCH PASS u_tile_0, cycles $start_cycle to $((start_cycle + cycles)), window $start_ps to $stop_ps ps"
