#!/usr/bin/env bash
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
root=$repo
work=""
bench=""
module=""
tag=""
compile_seconds=120
run_seconds=120

# --root names another tree with designs/cpr_top.json and its RTL, such as a faulty copy. The bench prints a line
# that starts with TAG PASS, and one that starts with TAG FAIL for every miss.
while [ $# -gt 0 ]; do
    case $1 in
        --bench) bench=$2; shift 2 ;;
        --module) module=$2; shift 2 ;;
        --tag) tag=$2; shift 2 ;;
        --root) root=$(cd "$2" && pwd); shift 2 ;;
        --work) work=$2; shift 2 ;;
        --compile-seconds) compile_seconds=$2; shift 2 ;;
        --run-seconds) run_seconds=$2; shift 2 ;;
        *) echo "check_top_bench: unknown option $1" >&2; exit 2 ;;
    esac
done

fail() {
    echo "${tag:-TOP BENCH} CHECK FAIL: $*"
    exit 1
}

[ -n "$bench" ] && [ -n "$module" ] && [ -n "$tag" ] && [ -n "$work" ] || fail "--bench, --module, --tag and --work are needed"
for tool in iverilog vvp timeout python3; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done

# sources from the design file
design=$root/designs/cpr_top.json
[ -f "$design" ] || fail "missing $design"
mkdir -p "$work"
command_file=$work/$module.cmd
python3 "$repo/scripts/top_sim_sources.py" --root "$root" --repo "$repo" --bench "$bench" \
    > "$command_file" || fail "cannot read the file list of $design"
while read -r entry; do
    case $entry in
        +*) ;;
        *) [ -f "$entry" ] || fail "missing source $entry" ;;
    esac
done < "$command_file"

# compile
simulation=$work/$module.vvp
rm -f "$simulation" "$work/compile.log" "$work/run.log"
status=0
timeout "$compile_seconds" iverilog -g2012 -s "$module" -o "$simulation" -c "$command_file" \
    > "$work/compile.log" 2>&1 || status=$?
cat "$work/compile.log"
[ "$status" -eq 124 ] && fail "iverilog timed out after $compile_seconds s"
[ "$status" -eq 0 ] || fail "iverilog exited with $status"
[ -s "$simulation" ] || fail "iverilog wrote no simulation"

# run
status=0
timeout "$run_seconds" vvp -n "$simulation" > "$work/run.log" 2>&1 || status=$?
cat "$work/run.log"
[ "$status" -eq 124 ] && fail "vvp timed out after $run_seconds s"
[ "$status" -eq 0 ] || fail "vvp exited with $status"
grep -q "^$tag FAIL" "$work/run.log" && fail "the testbench reported a miss"
grep -q "^$tag PASS" "$work/run.log" || fail "no pass line in $work/run.log"
echo "$tag CHECK PASS"
