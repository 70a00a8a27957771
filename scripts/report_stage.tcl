# Runs in openroad with one corner loaded, as sign-off times it. REPORT_VARS is the flow's vars.tcl, REPORT_ODB the
# database, REPORT_SDC the mode's constraints, REPORT_CORNER slow, typical or fast, REPORT_PARASITICS placement,
# global_routing or a SPEF file, and REPORT_OUT the folder for summary.txt and paths.txt.
proc corner_libraries {corner} {
    switch $corner {
        slow { return $::env(SLOW_LIB_FILES) }
        fast { return $::env(FAST_LIB_FILES) }
        typical { return $::env(TC_NLDM_LIB_FILES) }
    }
    error "no corner $corner"
}

source [file join [file dirname [info script]] clock_latency.tcl]

proc run_report {} {
    foreach name {REPORT_VARS REPORT_ODB REPORT_SDC REPORT_CORNER REPORT_PARASITICS REPORT_OUT} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "$name is not set"
        }
    }
    uplevel #0 [list source $::env(REPORT_VARS)]
    file mkdir $::env(REPORT_OUT)
    foreach library [corner_libraries $::env(REPORT_CORNER)] {
        read_liberty $library
    }
    read_db $::env(REPORT_ODB)
    set ::clock_tree_built 1
    read_sdc $::env(REPORT_SDC)
    source $::env(LAYER_PARASITICS_FILE)
    switch $::env(REPORT_PARASITICS) {
        placement { estimate_parasitics -placement }
        global_routing { estimate_parasitics -global_routing }
        default { read_spef $::env(REPORT_PARASITICS) }
    }
    set_propagated_clock [all_clocks]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # cells and area
    set cells 0
    set cell_area 0.0
    set used_area 0.0
    set flavours [dict create L 0 R 0 SL 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
        if {[$master getType] ne "CORE_SPACER"} {
            set used_area [expr {$used_area + $area}]
        }
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {_(L|R|SL)$} [$master getName] -> flavour]} {
            dict incr flavours $flavour
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

    # slack in ps; OpenSTA returns seconds
    set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set hold_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

    set latencies [dict values [register_latencies]]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]

    set summary [open [file join $::env(REPORT_OUT) summary.txt] w]
    puts $summary "database      $::env(REPORT_ODB)"
    puts $summary "corner        $::env(REPORT_CORNER), parasitics from $::env(REPORT_PARASITICS)"
    puts $summary [format "cells         %d (no fill or tap)" $cells]
    puts $summary [format "cell area     %.1f um2" $cell_area]
    puts $summary [format "utilization   %.1f%% (cells and taps over the core)" [expr {100 * $used_area / $core_area}]]
    puts $summary [format "Vt mix        LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" \
        [expr {100.0 * [dict get $flavours L] / $cells}] [expr {100.0 * [dict get $flavours R] / $cells}] \
        [expr {100.0 * [dict get $flavours SL] / $cells}]]
    puts $summary [format "setup         WNS %.1f ps, TNS %.1f ps (worst slack %.1f ps)" \
        [expr {min(0, $setup_worst)}] $setup_total $setup_worst]
    puts $summary [format "hold          WNS %.1f ps, TNS %.1f ps (worst slack %.1f ps)" \
        [expr {min(0, $hold_worst)}] $hold_total $hold_worst]
    set earliest [tcl::mathfunc::min {*}$latencies]
    set latest [tcl::mathfunc::max {*}$latencies]
    puts $summary [format "clock         %d registers, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
        [llength $latencies] $earliest $latest $mean [expr {$latest - $earliest}]]
    close $summary

    set paths [file join $::env(REPORT_OUT) paths.txt]
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $paths
    report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $paths
}

if {[catch run_report message]} {
    puts "FAIL report_stage: $message"
    exit 1
}
exit 0
