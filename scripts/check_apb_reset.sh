#!/usr/bin/env bash
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)

exec "$repo/scripts/check_top_bench.sh" --bench tb/cpr_apb_reset_tb.v --module cpr_apb_reset_tb --tag "APB RESET" \
    --work "$repo/build/apb_reset/run" --compile-seconds "${APB_RESET_COMPILE_SECONDS:-120}" \
    --run-seconds "${APB_RESET_RUN_SECONDS:-600}" "$@"
