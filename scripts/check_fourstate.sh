#!/usr/bin/env bash
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
root=$repo
work=$repo/build/fourstate/run
compile_seconds=${FOURSTATE_COMPILE_SECONDS:-120}
run_seconds=${FOURSTATE_RUN_SECONDS:-120}

# --root names another tree with designs/cpr_top.json and its RTL, such as a faulty copy
while [ $# -gt 0 ]; do
    case $1 in
        --root) root=$(cd "$2" && pwd); shift 2 ;;
        --work) work=$2; shift 2 ;;
        *) echo "check_fourstate: unknown option $1" >&2; exit 2 ;;
    esac
done

fail() {
    echo "FOURSTATE CHECK FAIL: $*"
    exit 1
}

for tool in iverilog vvp timeout python3; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done

# sources from the design file
design=$root/designs/cpr_top.json
[ -f "$design" ] || fail "missing $design"
mkdir -p "$work"
command_file=$work/cpr_fourstate.cmd

python3 - "$root" "$design" "$repo" > "$command_file" <<'EOF' || fail "cannot read the file list of $design"
import glob
import json
import os
import sys

root, design_file, repo = sys.argv[1:4]
with open(design_file) as stream:
    design = json.load(stream)

print("+timescale+1ps/1ps")
for folder in design.get("inc", []):
    path = os.path.join(root, folder)
    if not os.path.isdir(path):
        sys.exit(f"include folder {path} is missing")
    print(f"+incdir+{path}")

print(os.path.join(repo, "tb/cpr_fourstate_tb.v"))
for model in ["fakeregfile_64x64.v", "fakeram7_256x32.v", "ICGx2_ASAP7_75t_SL.v"]:
    print(os.path.join(repo, "models", model))

files = []
for pattern in design["files"]:
    matches = sorted(glob.glob(os.path.join(root, pattern)))
    if not matches:
        sys.exit(f"pattern {pattern} matches no file")
    files += matches
for name in files:
    print(name)
EOF

while read -r entry; do
    case $entry in
        +*) ;;
        *) [ -f "$entry" ] || fail "missing source $entry" ;;
    esac
done < "$command_file"

# compile
simulation=$work/cpr_fourstate.vvp
rm -f "$simulation" "$work/compile.log" "$work/run.log"
status=0
timeout "$compile_seconds" iverilog -g2012 -s cpr_fourstate_tb -o "$simulation" -c "$command_file" \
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
grep -q '^FOURSTATE FAIL' "$work/run.log" && fail "the testbench reported an unknown or wrong output"
grep -q '^FOURSTATE PASS' "$work/run.log" || fail "no pass line in $work/run.log"
echo "FOURSTATE CHECK PASS"
