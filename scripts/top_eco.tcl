# Run by the flow's 'run' target with the top's routing configuration. Hold repair on the routed top, with the
# final extraction on every net that the repair leaves alone.
source $::env(SCRIPTS_DIR)/util.tcl

foreach name {ECO_ODB ECO_SPEF ECO_RESULTS ECO_HOLD_MARGIN CPR_SDC CORNERS} {
    if {![env_var_exists_and_non_empty $name]} {
        error "top_eco: $name is not set"
    }
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source flow/common/wire_rc.tcl
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(CPR_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# worst hold over the path groups and corners
proc worst_hold {} {
    set worst ""
    foreach path [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path endpoint]]]
        }
    }
    if {$worst eq ""} {
        error "top_eco: no hold path"
    }
    return $worst
}

lassign [worst_hold] slack endpoint
utl::info FLW 930 [format "top_eco: worst hold before the repair %.1f ps at %s" $slack $endpoint]

# repair
# The margin covers the difference between the flow's extraction and sign-off's at the fast corner. Every cell
# that the repair leaves alone stays where it is, so only the new buffers are legalized.
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning -verbose

set touched {}
set locked {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
utl::info FLW 931 "top_eco: $changed cells added or resized, [dict size $touched] nets touched"

detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

set route_args {}
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1 {*}$route_args
if {![design_is_routed]} {
    error "top_eco: the design has unrouted nets after the repair"
}

filler_placement $::env(FILL_CELLS)
global_connect

lassign [worst_hold] slack endpoint
utl::info FLW 932 [format "top_eco: worst hold after the repair %.1f ps at %s, new nets estimated" $slack $endpoint]

write_db $::env(ECO_RESULTS)/6_1_fill.odb
