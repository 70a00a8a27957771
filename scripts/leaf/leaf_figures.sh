#!/bin/bash
# Figures of one clock leaf and one of its registers in one tile run: clock slew and wire delay at TT with the
# global-route estimate, the placement estimate and the routed extraction, each net's resistance and capacitance,
# and the far register's resistance split by layer. The files go to build/analysis/leaf/LABEL.
# usage: scripts/leaf/leaf_figures.sh label results_folder checkout signoff_spef net instance/pin
set -euo pipefail
[ $# -eq 6 ] || { echo "usage: $0 label results checkout signoff_spef net instance/pin"; exit 1; }
label=$1
run=$(readlink -f "$2") checkout=$(readlink -f "$3") signoff_spef=$(readlink -f "$4")
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p build/analysis/leaf/$label
cd build/analysis/leaf/$label
export PLATFORM_DIR=$FLOW_HOME/platforms/asap7
export LEAF_NET=$5 LEAF_PIN=$6
export LEAF_BASE_RC=$checkout/flow/common/wire_rc.tcl
sink=${LEAF_PIN%/*}:${LEAF_PIN##*/}
cuts="V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3"
pinned=(openroad -no_splash -threads 2 -exit)

timing() {
    local name=$1
    shift
    env "$@" "${pinned[@]}" $here/leaf_timing.tcl > ${label}_$name.log 2>&1 \
        || { grep FAIL ${label}_$name.log; exit 1; }
    grep '^TIMING' ${label}_$name.log | sed "s/^TIMING/TIMING $name/"
    grep '^ Wire capacitance' ${label}_$name.log | sed "s/^/CAP $name/"
}

# global route as the flow estimated it, then with the platform's RC alone
timing grt LEAF_ODB=$run/5_1_grt.odb LEAF_SDC=$run/5_1_grt.sdc LEAF_PARASITICS=grt LEAF_RC=$LEAF_BASE_RC \
    LEAF_ESTIMATE=${label}_grt.spef
python3 $here/leaf_spef.py --spef ${label}_grt.spef --net $LEAF_NET --sink "$sink" --label grt
timing grt_stock LEAF_ODB=$run/5_1_grt.odb LEAF_SDC=$run/5_1_grt.sdc LEAF_PARASITICS=grt LEAF_RC=$here/stock_rc.tcl \
    LEAF_ESTIMATE=${label}_grt_stock.spef
timing grt_ss LEAF_CORNER=SS LEAF_ODB=$run/5_1_grt.odb LEAF_SDC=$run/5_1_grt.sdc LEAF_PARASITICS=grt \
    LEAF_RC=$LEAF_BASE_RC LEAF_ESTIMATE=${label}_grt_ss.spef

# placement estimate after the tree, with the clock wire at M5
timing cts_placement LEAF_ODB=$run/4_cts.odb LEAF_SDC=$run/4_cts.sdc LEAF_PARASITICS=placement \
    LEAF_RC=$LEAF_BASE_RC LEAF_ESTIMATE=${label}_cts_placement.spef
python3 $here/leaf_spef.py --spef ${label}_cts_placement.spef --net $LEAF_NET --sink "$sink" --label cts_placement

# routed, on sign-off's TT extraction and the flow's own
timing routed LEAF_ODB=$run/6_final.odb LEAF_SDC=$run/6_final.sdc LEAF_PARASITICS=$signoff_spef
python3 $here/leaf_spef.py --spef $signoff_spef --net $LEAF_NET --sink "$sink" --label routed
python3 $here/leaf_spef.py --spef $run/6_final.spef --net $LEAF_NET --sink "$sink" --label routed_flow

# global route with one layer's resistance at zero
for zero in V1 V2 V3 M1 M2 M3 M4 "V1 V2 V3 V4"; do
    name=grt_zero_${zero// /_}
    timing $name LEAF_ZERO="$zero" LEAF_ODB=$run/5_1_grt.odb LEAF_SDC=$run/5_1_grt.sdc LEAF_PARASITICS=grt \
        LEAF_RC=$here/zero_rc.tcl LEAF_ESTIMATE=${label}_$name.spef
    python3 $here/leaf_spef.py --spef ${label}_$name.spef --net $LEAF_NET --sink "$sink" --label $name
done

# routed: OpenRCX takes wire resistance from its rules and via resistance from the cut layers
for zero in none V1 V2 V3 "V1 V2 V3 V4"; do
    name=rcx_zero_${zero// /_}
    list=$cuts
    for cut in $zero; do
        [ $cut = none ] || list=$(echo "$list" | sed -E "s/\b$cut [0-9.]+/$cut 0.0/")
    done
    LEAF_ODB=$run/6_final.odb LEAF_RULES=$PLATFORM_DIR/rcx_patterns.rules LEAF_CUTS="$list" LEAF_NETS=$LEAF_NET \
        LEAF_SPEF=${label}_$name.spef "${pinned[@]}" $here/leaf_extract.tcl > ${label}_$name.log 2>&1 \
        || { grep FAIL ${label}_$name.log; exit 1; }
    python3 $here/leaf_spef.py --spef ${label}_$name.spef --net $LEAF_NET --sink "$sink" --label $name
done
if [ "$(python3 $here/leaf_spef.py --spef ${label}_rcx_zero_none.spef --net $LEAF_NET --sink "$sink" | cut -d' ' -f3-)" != \
     "$(python3 $here/leaf_spef.py --spef $signoff_spef --net $LEAF_NET --sink "$sink" | cut -d' ' -f3-)" ]; then
    echo "FAIL leaf_figures: the extraction here differs from sign-off's on $LEAF_NET"
    exit 1
fi

# routed path to the register, from the wire
LEAF_ODB=$run/6_final.odb LEAF_SINK=$LEAF_PIN LEAF_RULES=$PLATFORM_DIR/rcx_patterns.rules LEAF_CUTS="$cuts" \
    "${pinned[@]}" $here/leaf_path.tcl > ${label}_path.log 2>&1 || { grep FAIL ${label}_path.log; exit 1; }
grep '^PATH' ${label}_path.log
