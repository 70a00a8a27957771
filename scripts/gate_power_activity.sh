#!/usr/bin/env bash
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
work=
top_netlist=
tile_netlist=
test_name=workload
settle_cycles=32
jobs=${GATE_POWER_JOBS:-4}
run_seconds=${GATE_POWER_RUN_SECONDS:-900}
tile_scopes="u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7"

while [ $# -gt 0 ]; do
    case $1 in
        --work) work=$2; shift 2 ;;
        --top-netlist) top_netlist=$2; shift 2 ;;
        --tile-netlist) tile_netlist=$2; shift 2 ;;
        --test) test_name=$2; shift 2 ;;
        --settle) settle_cycles=$2; shift 2 ;;
        *) echo "gate_power_activity: unknown option $1" >&2; exit 2 ;;
    esac
done

fail() {
    echo "GATE_POWER_ACTIVITY FAIL $*"
    exit 1
}

[ -n "$work" ] || fail "no --work folder"
for tool in verilator python3 timeout; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
for file in "$top_netlist" "$tile_netlist"; do
    [ -n "$file" ] && [ -s "$file" ] || fail "missing netlist '$file'"
done
cd "$repo"
top_netlist=$(realpath "$top_netlist")
tile_netlist=$(realpath "$tile_netlist")
rm -rf "$work"
mkdir -p "$work"

# sources and clock period
design=designs/cpr_top.json
[ -f "$design" ] || fail "missing $design"
read -r period_ns sources < <(python3 - "$design" <<'EOF'
import glob
import json
import sys

design = json.load(open(sys.argv[1]))
files = [name for pattern in design["files"] for name in sorted(glob.glob(pattern))]
print(design["clocks"][0]["period_ns"], " ".join(files))
EOF
) || fail "cannot read $design"
[ -n "$sources" ] || fail "$design names no RTL"
period_ps=$(python3 -c "print(round($period_ns * 1000))")
models="models/fakeregfile_64x64.v models/fakeram7_256x32.v models/ICGx2_ASAP7_75t_SL.v"
for file in $models $sources tb/cpr_tb.sv scripts/power_record.sv scripts/power_replay.sv scripts/gate_power_cells.v; do
    [ -f "$file" ] || fail "missing $file"
done
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
[ -d "$kit" ] || fail "missing $kit"
verilate=(verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP
    -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -Irtl -j "$jobs")

# record
# The bench runs at RTL under the recorder, which writes every input change of cpr_top and its outputs at each
# falling edge of clk.
"${verilate[@]}" --top-module cpr_power_record -o record --Mdir "$work/record" scripts/power_record.sv $models \
    $sources tb/cpr_tb.sv > "$work/record_build.log" 2>&1 || { tail -5 "$work/record_build.log"; fail "recorder build"; }
timeout "$run_seconds" "$work/record/record" "+test=$test_name" "+period_ns=$period_ns" "+record=$work/$test_name" \
    > "$work/record.log" 2>&1 || { tail -5 "$work/record.log"; fail "bench run $test_name"; }
grep -q '^POWER_RECORD FAIL' "$work/record.log" && fail "recorder, see $work/record.log"
grep -q '^BENCH PASS' "$work/record.log" || fail "bench run $test_name did not pass, see $work/record.log"
read -r first last < <(sed -n 's/^POWER_RECORD sustained_first \([0-9-]*\) sustained_last \([0-9-]*\) .*/\1 \2/p' \
    "$work/record.log") || fail "no sustained window in $work/record.log"
[ "$first" -ge 0 ] && [ "$last" -gt $((first + settle_cycles)) ] || fail "sustained traffic from cycle $first to $last"
end_of_run=$(sed -n '$s/ .*//p' "$work/$test_name.resp")
[ -n "$end_of_run" ] && [ "$end_of_run" -gt 0 ] || fail "empty response record"

# The window is that of the RTL figures. It opens 32 cycles after the first sustained block and closes with the last,
# each a quarter period after a falling edge.
start_ps=$(((first + settle_cycles) * period_ps + period_ps / 4))
end_ps=$((last * period_ps + period_ps / 4))

# gate-level replay
python3 scripts/gate_power_cells.py --kit "$kit" --sequential scripts/gate_power_cells.v --models $models \
    --netlist "$top_netlist" "$tile_netlist" --out "$work/cells.v" || fail "cell models"
"${verilate[@]}" --trace-saif --trace-underscore --top-module cpr_power_replay -o replay --Mdir "$work/replay" \
    "$work/cells.v" "$top_netlist" "$tile_netlist" scripts/power_replay.sv > "$work/replay_build.log" 2>&1 \
    || { tail -5 "$work/replay_build.log"; fail "gate-level replay build"; }

# Verilator's SAIF gives wrong high times when tracing starts late, so the window is the difference of a run to its
# start and one to its end, both traced from time 0. The third run, to the end of the record, is sign-off's window.
pids=()
for part in before:$start_ps after:$end_ps run:$end_of_run; do
    name=${part%%:*}
    timeout "$run_seconds" "$work/replay/replay" "+record=$work/$test_name" "+dump=$work/$name.saif" \
        "+stop_ps=${part##*:}" +skip_scan_out > "$work/replay_$name.log" 2>&1 &
    pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
    wait "$pid" || status=1
done
for name in before after run; do
    grep -q '^POWER_REPLAY FAIL' "$work/replay_$name.log" && { grep '^POWER_REPLAY\|^mismatch' "$work/replay_$name.log" || true; fail "replay $name"; }
    grep -q '^POWER_REPLAY PASS' "$work/replay_$name.log" || { tail -5 "$work/replay_$name.log"; fail "replay $name did not finish"; }
    grep '^POWER_REPLAY stop' "$work/replay_$name.log"
done
[ "$status" -eq 0 ] || fail "a replay ended with an error"

python3 scripts/gate_power_activity.py --before "$work/before.saif" --after "$work/after.saif" \
    --design cpr_power_replay/dut --scopes ". $tile_scopes" --period-ps "$period_ps" --out "$work/sustained" \
    --netlist "$top_netlist" --scope-netlist "$tile_netlist" \
    || fail "sustained activity"
python3 scripts/gate_power_activity.py --before none --after "$work/run.saif" \
    --design cpr_power_replay/dut --scopes ". $tile_scopes" --period-ps "$period_ps" --out "$work/run" \
    --netlist "$top_netlist" --scope-netlist "$tile_netlist" \
    || fail "activity of the whole run"
echo "GATE_POWER_ACTIVITY PASS $test_name, sustained cycles $first to $last, window $start_ps to $end_ps ps, run to $end_of_run ps"
