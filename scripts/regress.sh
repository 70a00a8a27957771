#!/usr/bin/env bash
set -uo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
blocks=32768
seeds="1 2 3 4"
jobs=4
out=$repo/build/regress
rtl=$repo/rtl
directed=0
phases=""
compile_seconds=${REGRESS_COMPILE_SECONDS:-600}
case_seconds=${REGRESS_CASE_SECONDS:-1800}
run_seconds=${REGRESS_RUN_SECONDS:-1800}

# --directed runs the committed cases of the sign-off bench instead of long generated ones,
# --rtl names another RTL folder, such as a faulty copy, and --phases builds a copy of that RTL
# with another PHASES_PER_TILE and has the model write its cases for it
while [ $# -gt 0 ]; do
    case $1 in
        --directed) directed=1; shift ;;
        --blocks) blocks=$2; shift 2 ;;
        --seeds) seeds=$2; shift 2 ;;
        --jobs) jobs=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --rtl) rtl=$(cd "$2" && pwd); shift 2 ;;
        --phases) phases=$2; shift 2 ;;
        *) echo "regress: unknown option $1" >&2; exit 2 ;;
    esac
done

fail() {
    echo "REGRESS FAIL: $*"
    exit 1
}

for tool in python3 verilator make timeout; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[ -n "$seeds" ] || fail "no seeds"
[ "$jobs" -ge 1 ] && [ "$jobs" -le 4 ] || fail "--jobs must be 1 to 4"
[ -f "$rtl/cpr_top.v" ] || fail "no cpr_top.v in $rtl"
own=$(sed -n 's/^localparam integer PHASES_PER_TILE = \([0-9]*\);$/\1/p' "$rtl/cpr_config.vh")
[ "$(echo "$own" | wc -w)" -eq 1 ] || fail "no single PHASES_PER_TILE line in $rtl/cpr_config.vh"
[ -n "$phases" ] || phases=$own
[ "$phases" = 3 ] || [ "$phases" = 4 ] || fail "--phases must be 3 or 4"
# the committed cases are written for the design as it stands
[ "$directed" -eq 0 ] || [ "$phases" = "$own" ] || fail "--directed takes the RTL's own PHASES_PER_TILE"

mkdir -p "$out"
if [ "$phases" != "$own" ]; then
    copy=$out/rtl
    rm -rf "$copy.new"
    cp -r "$rtl" "$copy.new"
    rm -rf "$copy"
    mv "$copy.new" "$copy"
    sed -i "s/^localparam integer PHASES_PER_TILE = $own;\$/localparam integer PHASES_PER_TILE = $phases;/" \
        "$copy/cpr_config.vh"
    grep -qx "localparam integer PHASES_PER_TILE = $phases;" "$copy/cpr_config.vh" \
        || fail "the copy of the RTL in $copy was not set to PHASES_PER_TILE = $phases"
    rtl=$copy
fi
logs=$out/logs
rm -rf "$logs"
mkdir -p "$logs"
started=$(date +%s)

if [ "$directed" -eq 1 ]; then
    cases=$repo/tests/cases
    tests=$(python3 -c '
import json, sys
bench = json.load(open(sys.argv[1]))["bench"]
print(" ".join(arg.split("=", 1)[1] for entry in bench["plusargs"] for arg in entry.split() if arg.startswith("+test=")))
' "$repo/designs/cpr_top.json") || fail "cannot read the runs of designs/cpr_top.json"
    [ -n "$tests" ] || fail "designs/cpr_top.json names no run"
else
    cases=$out/cases
    rm -rf "$cases"
    mkdir -p "$cases"
    tests=""
    for seed in $seeds; do
        tests="$tests regress_$seed"
    done

    # cases from the model, one process a seed
    pids=()
    for seed in $seeds; do
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 1; done
        timeout "$case_seconds" python3 "$repo/model/gen_regress.py" --seed "$seed" --blocks "$blocks" \
            --phases "$phases" --out "$cases" > "$logs/case.$seed.log" 2>&1 &
        pids+=($!)
    done
    status=0
    for pid in "${pids[@]}"; do
        wait "$pid" || status=1
    done
    cat "$logs"/case.*.log
    [ "$status" -eq 0 ] || fail "the model could not write every case (logs in $logs)"
fi
for test in $tests; do
    for kind in stim exp apb; do
        [ -s "$cases/$test.$kind.hex" ] || fail "missing case file $test.$kind.hex"
    done
done

# the bench with room for the longest case, and a watcher bound into every tile
depth=8192
for test in $tests; do
    for kind in stim exp; do
        lines=$(wc -l < "$cases/$test.$kind.hex")
        [ "$lines" -lt "$depth" ] || depth=$((lines + 16))
    done
done
objects=$out/obj
rm -rf "$objects"
timeout "$compile_seconds" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    -j "$jobs" --Mdir "$objects" --top-module cpr_tb -o bench -GSTIM_DEPTH="$depth" -GEXP_DEPTH="$depth" \
    -I"$rtl" "$repo/models/fakeregfile_64x64.v" "$repo/models/fakeram7_256x32.v" \
    "$repo/models/ICGx2_ASAP7_75t_SL.v" "$rtl"/*.v "$repo/tb/cpr_tb.sv" "$repo/tb/cpr_tile_watch.sv" \
    > "$logs/build.log" 2>&1 \
    || fail "the bench did not build (log $logs/build.log)"
[ -x "$objects/bench" ] || fail "verilator wrote no bench"

# one run a case
pids=()
seed=0
for test in $tests; do
    seed=$((seed + 1))
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 1; done
    (cd "$repo" && timeout "$run_seconds" "$objects/bench" +verilator+seed+"$seed" +test="$test" \
        +cases="$cases" +period_ns=0.888 > "$logs/run.$test.log" 2>&1; echo $? > "$logs/run.$test.status") &
    pids+=($!)
done
for pid in "${pids[@]}"; do
    wait "$pid"
done

# verdict and figures
failed=0
total=0
rate=""
latency_min=""
latency_max=""
for test in $tests; do
    log=$logs/run.$test.log
    code=$(cat "$logs/run.$test.status" 2>/dev/null || echo none)
    line=$(grep -E "^$test: [0-9]+ blocks checked" "$log" | head -1)
    if [ "$code" != 0 ] || grep -q 'BENCH FAIL' "$log" || [ "$(grep -c '^BENCH PASS$' "$log")" != 1 ] \
        || [ -z "$line" ] || ! grep -qE "^$test: each tile took" "$log"; then
        echo "$test: FAIL (exit $code) $(grep -m1 'BENCH FAIL' "$log")"
        failed=1
        continue
    fi
    checked=$(echo "$line" | awk '{print $2}')
    total=$((total + checked))
    if [ "$directed" -eq 1 ]; then
        echo "$test: $checked blocks"
        grep -E "^$test: each tile" "$log"
        continue
    fi
    seed_rate=$(awk '/^FIGURE symbols_per_cycle/ {print $3}' "$log")
    seed_min=$(awk '/^FIGURE latency_min_cycles/ {print $3}' "$log")
    seed_max=$(awk '/^FIGURE latency_max_cycles/ {print $3}' "$log")
    if [ -z "$seed_rate" ] || [ -z "$seed_min" ] || [ -z "$seed_max" ]; then
        echo "$test: FAIL, figures missing from $log"
        failed=1
        continue
    fi
    echo "$test: $checked blocks, $seed_rate symbols per cycle, latency $seed_min to $seed_max"
    grep -E "^$test: each tile" "$log"
    rate=$(awk -v a="$rate" -v b="$seed_rate" 'BEGIN {print (a == "" || b < a) ? b : a}')
    latency_min=$(awk -v a="$latency_min" -v b="$seed_min" 'BEGIN {print (a == "" || b < a) ? b : a}')
    latency_max=$(awk -v a="$latency_max" -v b="$seed_max" 'BEGIN {print (a == "" || b > a) ? b : a}')
done
[ "$failed" -eq 0 ] || fail "a run failed (logs in $logs)"

if [ "$directed" -eq 1 ]; then
    echo "REGRESS PASS: $total blocks in the runs $tests, tile ports watched, in $(( $(date +%s) - started )) s"
    exit 0
fi
echo "FIGURE symbols_per_cycle $rate"
echo "FIGURE latency_min_cycles $latency_min"
echo "FIGURE latency_max_cycles $latency_max"
echo "REGRESS PASS: $total blocks ($((8 * total)) symbols) over seeds $seeds at PHASES_PER_TILE = $phases" \
    "in $(( $(date +%s) - started )) s"
