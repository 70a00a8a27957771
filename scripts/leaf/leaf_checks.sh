#!/bin/bash
# Two checks on tile run ad25302825ba, after leaf_figures.sh: the routed leaf timed with its vias at zero ohm, and
# the global-route estimate against the flow's own report (5_global_route.rpt, fast corner: 38.51 ps at
# srch_data_q[1]/CLK).
# usage: scripts/leaf/leaf_checks.sh results_folder checkout signoff_spef
set -euo pipefail
[ $# -eq 3 ] || { echo "usage: $0 results checkout signoff_spef"; exit 1; }
run=$(readlink -f "$1") checkout=$(readlink -f "$2") signoff_spef=$(readlink -f "$3")
here=$(cd "$(dirname "$0")" && pwd)
cd build/analysis/leaf/ad25302825ba
export PLATFORM_DIR=$FLOW_HOME/platforms/asap7
pinned=(openroad -no_splash -threads 2 -exit)

LEAF_NET=clknet_leaf_25_clk_regs LEAF_PIN='srch_data_q[23]$_DFF_P_/CLK' LEAF_ODB=$run/6_final.odb \
    LEAF_SDC=$run/6_final.sdc LEAF_PARASITICS="$signoff_spef ad25302825ba_rcx_zero_V1_V2_V3_V4.spef" \
    "${pinned[@]}" $here/leaf_timing.tcl > check_routed_no_vias.log 2>&1 || { grep FAIL check_routed_no_vias.log; exit 1; }
grep -E '^TIMING|Wire capacitance' check_routed_no_vias.log | sed 's/^/routed_no_vias /'

fast=$(awk '$1 == "read_liberty" && $3 == "fast" {print $4}' $run/../../../../logs/asap7/cpr_tile/ad25302825ba/5_1_grt.log)
[ -n "$fast" ] || { echo "FAIL leaf_checks: no fast libraries in the global route log"; exit 1; }
LEAF_CORNER=FF LEAF_LIBS="$fast" LEAF_NET=clknet_leaf_26_clk_regs LEAF_PIN='srch_data_q[1]$_DFF_P_/CLK' LEAF_ODB=$run/5_1_grt.odb \
    LEAF_SDC=$run/5_1_grt.sdc LEAF_PARASITICS=grt LEAF_RC=$checkout/flow/common/wire_rc.tcl \
    LEAF_ESTIMATE=check_grt_ff.spef "${pinned[@]}" $here/leaf_timing.tcl > check_grt_ff.log 2>&1 \
    || { grep FAIL check_grt_ff.log; exit 1; }
grep '^TIMING' check_grt_ff.log | sed 's/^/grt_ff /'
grep -A2 'clknet_leaf_26_clk_regs (net)' $run/../../../../reports/asap7/cpr_tile/ad25302825ba/5_global_route.rpt \
    | sed 's/^/flow_report /'
