#!/usr/bin/env bash
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
activity=
work=
openroad=openroad
glitch=
pdk=

while [ $# -gt 0 ]; do
    case $1 in
        --activity) activity=$2; shift 2 ;;
        --work) work=$2; shift 2 ;;
        --openroad) openroad=$2; shift 2 ;;
        --glitch) glitch=$2; shift 2 ;;
        --pdk) pdk=$2; shift 2 ;;
        --) shift; break ;;
        *) echo "gate_power_fault: unknown option $1" >&2; exit 2 ;;
    esac
done

fail() {
    echo "GATE_POWER_FAULT FAIL $*"
    exit 1
}

[ -n "$activity" ] && [ -n "$work" ] && [ -n "$glitch" ] && [ -n "$pdk" ] || fail "give --activity, --work, --glitch and --pdk"
[ $# -gt 0 ] || fail "no session settings after --"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cd "$repo"
tile=$activity/sustained/u_tile_0.activity
for file in "$activity/replay/replay" "$activity/workload.stim" "$activity/workload.resp" "$activity/after.saif" \
    "$tile" "$activity/sustained/top.activity"; do
    [ -s "$file" ] || fail "missing $file, run make power-gate first"
done
rm -rf "$work"
mkdir -p "$work"
missed=0

# The step must have failed, with the pattern in its log.
expect() {
    local name=$1 pattern=$2 log=$3 status=$4
    if [ "$status" -eq 0 ]; then
        echo "FAULT MISSED $name: the step passed"
        missed=1
    elif ! grep -q -- "$pattern" "$log"; then
        echo "FAULT MISSED $name: the step failed for another reason, see $log"
        grep -m3 'FAIL' "$log" || tail -3 "$log"
        missed=1
    else
        echo "fault caught $name: $(grep -m1 -- "$pattern" "$log" | cut -c1-200)"
    fi
}

session() {
    local log=$1
    shift
    local status=0
    env "$@" "$openroad" -no_splash -threads 1 -exit scripts/gate_power_report.tcl > "$log" 2>&1 || status=$?
    return $status
}

# the tile's nets named as flat synthesis would name them, '.' where the layout has '/'
mkdir -p "$work/renamed"
awk 'NR == 1 { print; next } { gsub("/", ".", $1); print }' "$tile" > "$work/renamed/u_tile_0.activity"
cmp -s "$tile" "$work/renamed/u_tile_0.activity" && fail "no net was renamed"
status=0
session "$work/renamed.log" "$@" GATE_POWER_ACTIVITY="$work/renamed/u_tile_0.activity" || status=$?
expect "renamed nets" "nets have no activity" "$work/renamed.log" "$status"

# activity of another netlist, the top's, on the tile's layout
status=0
session "$work/other.log" "$@" GATE_POWER_ACTIVITY="$activity/sustained/top.activity" || status=$?
expect "another netlist" "was simulated on another netlist" "$work/other.log" "$status"

# the same, with the tile's digest, so that the names alone must tell
mkdir -p "$work/names"
{ sed -n '1s/netlist [0-9a-f]*$/netlist /p' "$activity/sustained/top.activity" | tr -d '\n'
  sed -n '1s/.* netlist //p' "$tile"; sed 1d "$activity/sustained/top.activity"; } > "$work/names/top.activity"
status=0
session "$work/names.log" "$@" GATE_POWER_ACTIVITY="$work/names/top.activity" || status=$?
expect "another netlist, names only" "nets have no activity" "$work/names.log" "$status"

# one line that does not parse
mkdir -p "$work/unparsed"
{ cat "$tile"; echo "u_weights/net1 12"; } > "$work/unparsed/u_tile_0.activity"
status=0
session "$work/unparsed.log" "$@" GATE_POWER_ACTIVITY="$work/unparsed/u_tile_0.activity" || status=$?
expect "unparsed line" "unparsed line" "$work/unparsed.log" "$status"

# a missing activity file
status=0
session "$work/missing.log" "$@" GATE_POWER_ACTIVITY="$work/none/u_tile_0.activity" || status=$?
expect "missing file" "no activity file" "$work/missing.log" "$status"

# parasitics for half of the tile's nets, cut at the end of a net
spef=$(env "$@" sh -c 'echo "$GATE_POWER_SPEF"')
[ -s "$spef" ] || fail "missing the tile's SPEF"
awk -v total="$(grep -c '^\*END' "$spef")" '{ print } /^\*END/ && ++ended >= total / 2 { exit }' "$spef" \
    > "$work/half.spef"
status=0
session "$work/spef.log" "$@" GATE_POWER_SPEF="$work/half.spef" GATE_POWER_ACTIVITY="$tile" || status=$?
expect "half the parasitics" "drivers with loads have no parasitics" "$work/spef.log" "$status"

# a SAIF file cut short, as from a simulation that stopped
head -c 5000000 "$activity/after.saif" > "$work/cut.saif"
status=0
python3 scripts/gate_power_activity.py --before none --after "$work/cut.saif" --design cpr_power_replay/dut \
    --scopes ". u_tile_0" --period-ps 888 --netlist "$activity/cells.v" --scope-netlist "$activity/cells.v" \
    --out "$work/cut" > "$work/cut.log" 2>&1 || status=$?
expect "cut SAIF" "GATE_POWER_ACTIVITY FAIL" "$work/cut.log" "$status"

# a session log without its pass line, as from a crash
mkdir -p "$work/crash"
for name in top_TT tile_TT; do
    [ -s "$activity/../$name.log" ] || fail "missing $activity/../$name.log, run make power-gate first"
    grep -v '^GATE_POWER PASS' "$activity/../$name.log" > "$work/crash/$name.log"
done
status=0
python3 scripts/gate_power_summary.py --work "$work/crash" --corners TT > "$work/crash.log" 2>&1 || status=$?
expect "crashed session" "no pass line" "$work/crash.log" "$status"

# one output bit of the record flipped in the window, which the gate-level replay must report
cp "$activity/workload.stim" "$work/workload.stim"
line=$(( $(wc -l < "$activity/workload.resp") / 2 ))
awk -v target="$line" 'NR == target { last = substr($2, length($2) - 2, 1); flipped = (last == "0") ? "1" : "0";
    $2 = substr($2, 1, length($2) - 3) flipped substr($2, length($2) - 1) } { print }' \
    "$activity/workload.resp" > "$work/workload.resp"
cmp -s "$activity/workload.resp" "$work/workload.resp" && fail "the response record was not changed"
stop=$(sed -n "${line}s/ .*//p" "$work/workload.resp")
status=0
"$activity/replay/replay" "+record=$work/workload" "+dump=$work/replay.saif" "+stop_ps=$((stop + 1000))" \
    +skip_scan_out > "$work/replay.log" 2>&1 || status=$?
grep -q '^POWER_REPLAY PASS' "$work/replay.log" && status=0
grep -q '^POWER_REPLAY FAIL' "$work/replay.log" && status=1
expect "changed record" "the replay does not reproduce" "$work/replay.log" "$status"

# a cell whose kit model is a UDP table, with no model of the project's
printf 'module cut (input D, input CLK, output QN);\n  DFFHQNx1_ASAP7_75t_L flop (.D(D), .CLK(CLK), .QN(QN));\nendmodule\n' \
    > "$work/udp.v"
status=0
python3 scripts/gate_power_cells.py --kit "$FLOW_HOME/platforms/asap7/verilog/stdcell" \
    --sequential scripts/gate_power_cells.v --netlist "$work/udp.v" --out "$work/udp_cells.v" > "$work/udp.log" 2>&1 \
    || status=$?
expect "cell without a model" "the kit's model is a UDP table" "$work/udp.log" "$status"

# a layout without its physical cells, for the decap bound
printf 'COMPONENTS 1 ;\n - u0 INVx1_ASAP7_75t_R ;\nEND COMPONENTS\n' > "$work/bare.def"
status=0
python3 scripts/gate_power_fill.py --def "top=$work/bare.def" "tile=$work/bare.def" --pdk "$pdk" \
    --liberty "$FLOW_HOME/platforms/asap7/lib/NLDM" > "$work/fill.log" 2>&1 || status=$?
expect "no decaps" "no fill, decap or tap cells" "$work/fill.log" "$status"

# the glitch run's files: a VCD cut short, and the SDF with the layout's names, which Icarus cannot place
for file in "$glitch/zero.vcd" "$glitch/tile.vvp" "$glitch/tile.sdf" "$glitch/tile.stim" "$glitch/names.json"; do
    [ -s "$file" ] || fail "missing $file, run make power-gate-glitch first"
done
head -c 3000000 "$glitch/zero.vcd" | head -n -1 > "$work/cut.vcd"
status=0
python3 scripts/gate_power_glitch.py activity --vcd "$work/cut.vcd" --scope gate_power_tile_replay/dut \
    --map "$glitch/names.json" --netlist "$activity/cells.v" --period-ps 888 --window-ps 444000 \
    --out "$work/cut_vcd.activity" > "$work/cut_vcd.log" 2>&1 || status=$?
expect "cut VCD" "GATE_POWER_GLITCH FAIL" "$work/cut_vcd.log" "$status"
status=0
timeout 900 vvp -n "$glitch/tile.vvp" "+record=$glitch/tile" "+dump=$work/names.vcd" "+sdf=$glitch/tile.sdf" \
    +start_ps=0 +stop_ps=8880 +input_delay_ps=222 +half_period_ps=444 > "$work/names.log" 2>&1 || status=$?
grep -q 'ERROR' "$work/names.log" && status=1
expect "SDF names Icarus cannot place" "SDF ERROR" "$work/names.log" "$status"

[ "$missed" -eq 0 ] || fail "a planted fault was missed"
echo "GATE_POWER_FAULT PASS"
