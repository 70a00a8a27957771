#!/usr/bin/env bash
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)

exec "$repo/scripts/check_top_bench.sh" --bench tb/cpr_fourstate_tb.v --module cpr_fourstate_tb --tag FOURSTATE \
    --work "$repo/build/fourstate/run" --compile-seconds "${FOURSTATE_COMPILE_SECONDS:-120}" \
    --run-seconds "${FOURSTATE_RUN_SECONDS:-120}" "$@"
