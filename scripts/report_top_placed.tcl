# Figures of a placed top at the slow corner alone: REPORT_VARS is the flow's vars.tcl, REPORT_ODB the database,
# REPORT_SDC the flow SDC and REPORT_OUT the folder for summary.txt, paths.txt, cells.txt and congestion.rpt.
proc microns {value} {
    return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# picture group of an instance, by the unit that holds it
proc picture_group {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return [expr {[$master getName] eq "cpr_tile" ? "tile" : "sram"}]
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
        return tap
    }
    set name [$inst getName]
    set unit [lindex [split $name /.] 0]
    foreach {pattern group} {
        u_feeder feeder u_strip_* strip u_delay_buffer strip u_control_* control u_core_reset_sync control
        u_selector selector u_unwrap unwrap u_phase_* unwrap u_derot* derotation u_map_slicer slicer
        u_output_reg output u_apb_* apb u_regs apb u_loader loader block_* input rw_* channel
        input* port output* port
    } {
        if {[string match $pattern $unit]} {
            return $group
        }
    }
    return [expr {[string first / $name] < 0 && [regexp {^(place|rebuffer|split|hold|clone|wire|max_)} $name] ? "repair" : "top"}]
}

# the module path of an instance, without the cell's own name
proc module_of {name} {
    set parts [split $name /.]
    return [expr {[llength $parts] > 1 ? [join [lrange $parts 0 end-1] .] : "(top)"}]
}

proc run_report {} {
    foreach name {REPORT_VARS REPORT_ODB REPORT_SDC REPORT_OUT} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "$name is not set"
        }
    }
    foreach name {REPORT_VARS REPORT_ODB REPORT_SDC} {
        if {![file exists $::env($name)]} {
            error "$name: no file $::env($name)"
        }
    }
    uplevel #0 [list source $::env(REPORT_VARS)]
    file mkdir $::env(REPORT_OUT)
    foreach library $::env(SLOW_LIB_FILES) {
        read_liberty $library
    }
    read_db $::env(REPORT_ODB)
    set ::sta_continue_on_error 0
    read_sdc $::env(REPORT_SDC)
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]

    # cells: the top's own, without fill, taps, tiles and SRAMs
    set cells 0
    set cell_area 0.0
    set taps_area 0.0
    set macro_area 0.0
    set flops 0
    set tiles {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            error "[$inst getName] is not placed"
        }
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + [area $master]}]
            if {[$master getName] eq "cpr_tile"} {
                lappend tiles $inst
            }
            continue
        }
        switch [$master getType] {
            CORE_SPACER continue
            CORE_WELLTAP {
                set taps_area [expr {$taps_area + [area $master]}]
                continue
            }
        }
        incr cells
        set cell_area [expr {$cell_area + [area $master]}]
        if {[$master isSequential]} {
            incr flops
        }
    }
    if {[llength $tiles] != 8} {
        error "[llength $tiles] tiles in the database"
    }
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set utilization [expr {100 * ($cell_area + $taps_area + $macro_area) / $core_area}]
    set free_area [expr {$core_area - $macro_area}]

    # bands and channels, measured between the placed tiles
    set north {}
    set south {}
    foreach tile $tiles {
        set box [$tile getBBox]
        if {[$tile getOrient] eq "R0"} {
            lappend north [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lappend south [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $north] != 4 || [llength $south] != 4} {
        error "tile rows of [llength $north] in R0 and [llength $south] in other orientations"
    }
    set north [lsort -integer -index 0 $north]
    set south [lsort -integer -index 0 $south]
    set middle [expr {[tcl::mathfunc::min {*}[lmap box $north {lindex $box 1}]] - [tcl::mathfunc::max {*}[lmap box $south {lindex $box 3}]]}]
    set neighbours {}
    foreach row [list $north $south] {
        foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
            lappend neighbours [expr {[lindex $right 0] - [lindex $left 2]}]
        }
    }
    set array_left [lindex $north 0 0]
    set array_right [lindex $north end 2]

    set summary [open [file join $::env(REPORT_OUT) summary.txt] w]
    puts $summary "database        $::env(REPORT_ODB)"
    puts $summary [format "die             %.2f x %.2f um, aspect %.2f" [microns [$die dx]] [microns [$die dy]] \
        [expr {double([$die dx]) / [$die dy]}]]
    puts $summary [format "top's cells     %d placed (no fill, taps, tiles or SRAMs), %d of them flip-flops" $cells $flops]
    puts $summary [format "top's area      %.1f um2 of cells, %.1f um2 of taps, %.1f um2 of macros" $cell_area $taps_area $macro_area]
    puts $summary [format "utilization     %.1f%% of the core (cells, taps and macros), top's cells %.1f%% of the area beside the macros" \
        $utilization [expr {100 * ($cell_area + $taps_area) / $free_area}]]
    puts $summary [format "middle channel  %.3f um" [microns $middle]]
    puts $summary [format "neighbours      %s um" [join [lmap width $neighbours {format %.3f [microns $width]}] " "]]
    puts $summary [format "west band       %.3f um, east band %.3f um" [microns [expr {$array_left - [$core xMin]}]] \
        [microns [expr {[$core xMax] - $array_right}]]]
    puts $summary [format "strips          north %.3f um, south %.3f um" \
        [microns [expr {[$core yMax] - [tcl::mathfunc::max {*}[lmap box $north {lindex $box 3}]]}]] \
        [microns [expr {[tcl::mathfunc::min {*}[lmap box $south {lindex $box 1}]] - [$core yMin]}]]]

    # timing: OpenSTA returns seconds
    set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set setup_total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts $summary [format "setup WNS       %.1f ps at SS (worst slack %.1f ps)" [expr {min(0, $setup_worst)}] $setup_worst]
    puts $summary [format "setup TNS       %.1f ps at SS" $setup_total]
    puts $summary [format "hold slack      %.1f ps at SS, ideal clocks" $hold_worst]

    # worst paths, one per endpoint; the path objects are read at once, since a later query can free them
    set found {}
    foreach path [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
        set instances {}
        foreach point [get_property $path points] {
            set pin_name [get_full_name [get_property $point pin]]
            if {[string first / $pin_name] < 0} continue
            set name [join [lrange [split $pin_name /] 0 end-1] /]
            if {$name ni $instances} {
                lappend instances $name
            }
        }
        lappend found [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]] $instances]
    }
    set found [lrange [lsort -real -index 0 $found] 0 4]
    puts $summary "\nworst setup paths at SS"
    puts $summary [format "%8s %6s  %s" slack stages "startpoint -> endpoint, modules on the way"]
    foreach entry $found {
        lassign $entry slack start end instances
        set modules {}
        foreach name [lrange $instances 1 end-1] {
            set module [module_of $name]
            if {$module ni $modules} {
                lappend modules $module
            }
        }
        puts $summary [format "%8.1f %6d  %s -> %s" $slack [expr {max(0, [llength $instances] - 2)}] $start $end]
        puts $summary "                 [join $modules {, }]"
    }
    close $summary
    set report [open [file join $::env(REPORT_OUT) paths.txt] w]
    close $report
    foreach entry $found {
        report_checks -path_delay max -to [lindex $entry 2] -fields {slew cap fanout} -digits 1 \
            >> [file join $::env(REPORT_OUT) paths.txt]
    }

    # cell list for the picture
    set stream [open [file join $::env(REPORT_OUT) cells.txt] w]
    puts $stream [format "die %.3f %.3f %.3f %.3f" [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        set box [$inst getBBox]
        puts $stream [format "%s %.3f %.3f %.3f %.3f" [picture_group $inst] [microns [$box xMin]] [microns [$box yMin]] \
            [microns [$box xMax]] [microns [$box yMax]]]
    }
    close $stream

    # congestion from a global route of the placed cells
    if {[info exists ::env(REPORT_CONGESTION)] && $::env(REPORT_CONGESTION)} {
        source $::env(FASTROUTE_TCL)
        set congestion [file join $::env(REPORT_OUT) congestion.rpt]
        file delete $congestion
        global_route -allow_congestion -congestion_report_file $congestion
        # the router writes the report only when some global-route cell overflows
        set markers 0
        if {[file exists $congestion]} {
            set stream [open $congestion]
            set markers [regexp -all -line {^\s*violation type} [read $stream]]
            close $stream
            if {!$markers} {
                error "$congestion lists no overflow in a form this script reads"
            }
        }
        set summary [open [file join $::env(REPORT_OUT) summary.txt] a]
        puts $summary [format "\ncongestion      %d overflowing global-route cells after a trial global route" $markers]
        close $summary
    }
}

if {[catch run_report message]} {
    puts "FAIL report_top_placed: $message"
    puts $::errorInfo
    exit 1
}
exit 0
