#!/bin/bash
# usage: scripts/wire/compare_runs.sh LABEL=PLACEMENT:ROUTE:FINAL LABEL=PLACEMENT:ROUTE:FINAL
# Each run is named by the top's placement, route and final folders under build/flow/cpr_top/results/asap7/cpr_top.
set -e
[ $# = 2 ] || { echo "usage: $0 LABEL=PLACEMENT:ROUTE:FINAL LABEL=PLACEMENT:ROUTE:FINAL"; exit 1; }
results=build/flow/cpr_top/results/asap7/cpr_top
work=build/analysis/wire
mkdir -p $work/nets $work/classes

dump() {
    WIRE_ODB=$results/$1 WIRE_OUT=$work/nets/$2.tsv openroad -no_splash -threads 1 -exit scripts/wire/dump_nets.tcl \
        > $work/nets/$2.log 2>&1 || { echo "dump of $1 failed, see $work/nets/$2.log"; return 1; }
}

# every stage of both runs, four at a time
pairs=()
runs=()
finals=()
for run in "$@"; do
    label=${run%%=*}
    IFS=: read -r placement route final <<< "${run#*=}"
    [ -n "$final" ] || { echo "$run: want LABEL=PLACEMENT:ROUTE:FINAL"; exit 1; }
    pairs+=("$placement/3_3_place_gp.odb:gp_$label" "$placement/3_place.odb:place_$label" "$route/4_cts.odb:cts_$label"
        "$route/5_1_grt.odb:grt_$label" "$final/6_final.odb:final_$label")
    runs+=("$label=$results/$route:$results/$final")
    finals+=("$label=$results/$final")
done
status=0
for pair in "${pairs[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
        wait -n || status=1
    done
    dump "${pair%%:*}" "${pair##*:}" &
done
while [ "$(jobs -rp | wc -l)" -gt 0 ]; do
    wait -n || status=1
done
[ $status = 0 ] || exit 1

# the top's global route cell, 0.57 um
python3 scripts/wire/wire_classes.py --nets $work/nets --gcell 570 --out $work/classes --runs "${runs[@]}"
python3 scripts/wire/wire_detail.py --nets $work/nets --out $work/classes/detail.txt --runs "${finals[@]}"
