#!/usr/bin/env bash
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
base=$repo/build/apb_reset/fault

fail() {
    echo "APB RESET FAULT FAIL: $*"
    exit 1
}

# Each copy puts back one way of loading from a reset-dependent enable: the pclk side taking a transfer in its
# access phase, with the holding registers and the toggle on one enable, and the core decoding from c_open.
plant() {
    local name=$1 file=$2
    shift 2
    local copy=$base/$name
    rm -rf "$copy"
    mkdir -p "$copy/designs"
    cp "$repo/designs/cpr_top.json" "$copy/designs/"
    cp -r "$repo/rtl" "$copy/rtl"
    python3 - "$copy/rtl/$file" "$@" <<'PYTHON' || fail "fault $name could not be applied"
import sys

path = sys.argv[1]
pairs = sys.argv[2:]
with open(path) as stream:
    text = stream.read()
for old, new in zip(pairs[0::2], pairs[1::2]):
    if text.count(old) != 1:
        sys.exit(f"'{old}' was not found exactly once in {path}")
    text = text.replace(old, new)
with open(path, "w") as stream:
    stream.write(text)
PYTHON
    diff -q "$repo/rtl/$file" "$copy/rtl/$file" > /dev/null && fail "the copy $name is unchanged"
    return 0
}

# the check must fail on each copy, and for the miss that the fault causes
expect() {
    local name=$1 pattern=$2
    local copy=$base/$name
    local status=0
    "$repo/scripts/check_apb_reset.sh" --root "$copy" --work "$copy/run" > "$copy/check.log" 2>&1 || status=$?
    [ "$status" -ne 0 ] || fail "the check passed on the copy $name"
    [ -f "$copy/run/run.log" ] || fail "the copy $name was not simulated"
    grep -q "$pattern" "$copy/run/run.log" || fail "the check failed on the copy $name, but not with '$pattern'"
    echo "fault caught $name: $(grep -m1 "$pattern" "$copy/run/run.log")"
}

plant take_in_access cpr_apb_slave.v \
    'assign take = p_rst_n & setup & idle & linked & open_sync;' \
    'assign take = p_rst_n & access & idle & linked & open_sync;' \
    'assign refuse = p_rst_n & access & idle;' \
    'assign refuse = p_rst_n & access & idle & ~linked;' \
    'end else if (send && open_sync) begin' \
    'end else if (take) begin'
expect take_in_access 'in place of the NOISE write'

plant decode_from_c_open cpr_apb_core.v \
    'assign request = decode_open & (req_sync ^ req_copy);' \
    'assign request = c_open & (req_sync ^ req_copy);'
expect decode_from_c_open "access register's input changed"

echo "APB RESET FAULT PASS: the check rejected both copies"
