#!/usr/bin/env bash
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
copy=$repo/build/fourstate/fault

fail() {
    echo "FOURSTATE FAULT FAIL: $*"
    exit 1
}

# faulty copy
rm -rf "$copy"
mkdir -p "$copy/designs"
cp "$repo/designs/cpr_top.json" "$copy/designs/"
cp -r "$repo/rtl" "$copy/rtl"

python3 - "$copy/rtl/cpr_top.v" <<'EOF' || fail "the fault could not be applied"
import sys

path = sys.argv[1]
reset_form = """  always @(posedge clk) begin
    if (!core_rst_n) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= in_valid;
    end
  end
"""
plain_form = """  always @(posedge clk) begin
    block_valid <= in_valid;
  end
"""
with open(path) as stream:
    text = stream.read()
if text.count(reset_form) != 1:
    sys.exit("the reset of block_valid was not found exactly once")
with open(path, "w") as stream:
    stream.write(text.replace(reset_form, plain_form))
EOF
diff -u "$repo/rtl/cpr_top.v" "$copy/rtl/cpr_top.v" && fail "the copy is unchanged"

# the check must fail, and for the unknown valid bit rather than for a build problem
status=0
"$repo/scripts/check_fourstate.sh" --root "$copy" --work "$copy/run" || status=$?
[ "$status" -ne 0 ] || fail "the check passed on the faulty copy"
[ -f "$copy/run/run.log" ] || fail "the faulty copy was not simulated"
grep -q '^FOURSTATE FAIL: out_valid is x' "$copy/run/run.log" \
    || fail "the check failed on the faulty copy, but not for an unknown out_valid"
echo "FOURSTATE FAULT PASS: the check rejected the copy without the block_valid reset"
