#!/bin/bash
# usage: scripts/wire/placement_trial.sh LABEL PLACEMENT ROUTE 0|1
# Global placement of a placed top again from its 3_2_place_iop.odb, with the route's flow variables and
# GPL_ROUTABILITY_DRIVEN set to the last argument. The result goes to build/analysis/wire/gpl/LABEL-routabilityN.
set -e
label=$1 placement=$2 route=$3 routability=$4
[ -n "$routability" ] || { echo "usage: $0 LABEL PLACEMENT ROUTE 0|1"; exit 1; }
results=build/flow/cpr_top/results/asap7/cpr_top
objects=build/flow/cpr_top/objects/asap7/cpr_top
trial=build/analysis/wire/gpl/$label-routability$routability
mkdir -p $trial/results $trial/logs $trial/reports $trial/objects
cp $results/$placement/3_2_place_iop.odb $results/$placement/2_floorplan.sdc $trial/results/

# reads go to the build, writes to the trial
cp $objects/$route/vars.tcl $trial/vars.tcl
cat >> $trial/vars.tcl <<VARS
set env(SCRIPTS_DIR) $FLOW_HOME/scripts
set env(RESULTS_DIR) $trial/results
set env(LOG_DIR) $trial/logs
set env(REPORTS_DIR) $trial/reports
set env(OBJECTS_DIR) $trial/objects
set env(WORK_HOME) $trial
set env(GPL_ROUTABILITY_DRIVEN) $routability
VARS
printf 'source %s\nsource %s/scripts/global_place.tcl\n' $trial/vars.tcl "$FLOW_HOME" > $trial/place.tcl
openroad -no_splash -threads 2 -exit $trial/place.tcl > $trial/logs/3_3_place_gp.log 2>&1 \
    || { tail -5 $trial/logs/3_3_place_gp.log; exit 1; }
grep -E "GPL-1001|GPL-1014" $trial/logs/3_3_place_gp.log
WIRE_ODB=$trial/results/3_3_place_gp.odb WIRE_OUT=$trial/gp.tsv openroad -no_splash -threads 1 -exit \
    scripts/wire/dump_nets.tcl > $trial/dump.log 2>&1 || { tail -3 $trial/dump.log; exit 1; }
