#!/usr/bin/env bash
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
work=$repo/build/power-work/activity
test_name=workload
settle_cycles=32
build_jobs=${POWER_BUILD_JOBS:-2}
run_seconds=${POWER_RUN_SECONDS:-300}

while [ $# -gt 0 ]; do
    case $1 in
        --work) work=$2; shift 2 ;;
        --test) test_name=$2; shift 2 ;;
        --settle) settle_cycles=$2; shift 2 ;;
        *) echo "power_activity: unknown option $1" >&2; exit 2 ;;
    esac
done

fail() {
    echo "POWER_ACTIVITY FAIL $*"
    exit 1
}

for tool in verilator python3 timeout; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
mkdir -p "$work"
cd "$repo"

# sources and clock period from the design file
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
for file in $models $sources tb/cpr_tb.sv scripts/power_record.sv scripts/power_replay.sv; do
    [ -f "$file" ] || fail "missing $file"
done
verilate=(verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP
    -Wno-TIMESCALEMOD -Wno-ZERODLY -Irtl -j "$build_jobs")

# record
# The bench runs unchanged under a recorder that writes every input change and the outputs at each falling edge of
# clk. Verilator stops with an internal error when it traces this bench, so the trace comes from a replay of the
# record into the RTL alone.
"${verilate[@]}" --top-module cpr_power_record -o record --Mdir "$work/record" scripts/power_record.sv $models \
    $sources tb/cpr_tb.sv > "$work/record_build.log" 2>&1 || { tail -5 "$work/record_build.log"; fail "recorder build"; }
timeout "$run_seconds" "$work/record/record" "+test=$test_name" "+period_ns=$period_ns" "+record=$work/$test_name" \
    > "$work/record.log" 2>&1 || { tail -5 "$work/record.log"; fail "bench run $test_name"; }
grep -q '^POWER_RECORD FAIL' "$work/record.log" && fail "recorder, see $work/record.log"
grep -q '^BENCH PASS' "$work/record.log" || fail "bench run $test_name did not pass, see $work/record.log"
read -r first last < <(sed -n 's/^POWER_RECORD sustained_first \([0-9-]*\) sustained_last \([0-9-]*\) .*/\1 \2/p' \
    "$work/record.log") || fail "no sustained window in $work/record.log"
[ "$first" -ge 0 ] && [ "$last" -gt $((first + settle_cycles)) ] || fail "sustained traffic from cycle $first to $last"

# window
# The bench counts a cycle at each falling edge of clk. The window starts once the sustained blocks have filled the
# pipeline and ends with the last sustained input, a quarter period after a falling edge so that no edge lies on it.
start_ps=$(((first + settle_cycles) * period_ps + period_ps / 4))
end_ps=$((last * period_ps + period_ps / 4))

# replay
"${verilate[@]}" --trace-saif --top-module cpr_power_replay -o replay --Mdir "$work/replay" scripts/power_replay.sv \
    $models $sources > "$work/replay_build.log" 2>&1 || { tail -5 "$work/replay_build.log"; fail "replay build"; }
for part in before:$start_ps after:$end_ps; do
    name=${part%%:*}
    timeout "$run_seconds" "$work/replay/replay" "+record=$work/$test_name" "+dump=$work/$name.saif" \
        "+stop_ps=${part##*:}" > "$work/replay_$name.log" 2>&1 || { tail -5 "$work/replay_$name.log"; fail "replay $name"; }
    grep -q '^POWER_REPLAY FAIL' "$work/replay_$name.log" && fail "replay $name, see $work/replay_$name.log"
    grep -q '^POWER_REPLAY PASS' "$work/replay_$name.log" || fail "replay $name, see $work/replay_$name.log"
    grep '^POWER_REPLAY stop' "$work/replay_$name.log"
done

python3 scripts/power_activity.py --before "$work/before.saif" --after "$work/after.saif" --scope cpr_power_replay/dut \
    --period-ps "$period_ps" --out "$work/activity.txt"
echo "POWER_ACTIVITY PASS $test_name, sustained cycles $first to $last, window $start_ps to $end_ps ps"
