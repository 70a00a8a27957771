# Runs in openroad on a placed database at the slow corner alone. REPORT_VARS is the flow's vars.tcl, REPORT_ODB
# the database, REPORT_SDC the flow SDC and REPORT_OUT the folder for summary.txt and paths.txt.
proc run_report {} {
    foreach name {REPORT_VARS REPORT_ODB REPORT_SDC REPORT_OUT} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "$name is not set"
        }
    }
    uplevel #0 [list source $::env(REPORT_VARS)]
    file mkdir $::env(REPORT_OUT)
    foreach library $::env(SLOW_LIB_FILES) {
        read_liberty $library
    }
    read_db $::env(REPORT_ODB)
    read_sdc $::env(REPORT_SDC)
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
    set block [ord::get_db_block]

    # cells and area
    set cells 0
    set cell_area 0.0
    set used_area 0.0
    set flavours [dict create L 0 R 0 SL 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / pow([$block getDbUnitsPerMicron], 2)}]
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
    set core_area [expr {[$core dx] * double([$core dy]) / pow([$block getDbUnitsPerMicron], 2)}]

    set summary [open [file join $::env(REPORT_OUT) summary.txt] w]
    puts $summary "database      $::env(REPORT_ODB)"
    puts $summary [format "placed cells  %d (no fill or tap)" $cells]
    puts $summary [format "cell area     %.1f um2" $cell_area]
    puts $summary [format "core area     %.1f um2 (%.2f x %.2f um)" $core_area \
        [expr {[$core dx] / double([$block getDbUnitsPerMicron])}] [expr {[$core dy] / double([$block getDbUnitsPerMicron])}]]
    puts $summary [format "utilization   %.1f%% (cells and taps over the core)" [expr {100 * $used_area / $core_area}]]
    puts $summary [format "Vt mix        LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" \
        [expr {100.0 * [dict get $flavours L] / $cells}] [expr {100.0 * [dict get $flavours R] / $cells}] \
        [expr {100.0 * [dict get $flavours SL] / $cells}]]
    # OpenSTA returns these in seconds
    set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts $summary [format "setup WNS     %.1f ps at SS (worst slack %.1f ps)" [expr {min(0, $setup_worst)}] $setup_worst]
    puts $summary [format "setup TNS     %.1f ps at SS" $setup_total]
    puts $summary [format "hold slack    %.1f ps at SS, ideal clocks" $hold_worst]

    # worst paths, one per endpoint
    puts $summary "\nworst setup paths at SS"
    puts $summary [format "%8s %6s  %s" slack cells "startpoint -> endpoint"]
    foreach path [find_timing_paths -path_delay max -group_path_count 5 -sort_by_slack] {
        set instances {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set instance [get_property $pin full_name]
            if {[llength [get_cells -quiet -of_objects $pin]]} {
                set instance [get_full_name [get_cells -of_objects $pin]]
            }
            if {$instance ni $instances} {
                lappend instances $instance
            }
        }
        puts $summary [format "%8.1f %6d  %s -> %s" [get_property $path slack] [expr {[llength $instances] - 2}] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    close $summary
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > [file join $::env(REPORT_OUT) paths.txt]
}

if {[catch run_report message]} {
    puts "FAIL report_placed: $message"
    exit 1
}
exit 0
