# Runs in openroad with one corner loaded. CHECK_VARS is the flow's vars.tcl, CHECK_ODB the routed database,
# CHECK_SPEF its parasitics, CHECK_SDC the mode's constraints, CHECK_CORNER slow, typical or fast and CHECK_TARGETS
# the level's targets file. Exit status 1 on any miss, and on anything that stops the check from running.
source [file join [file dirname [info script]] clock_latency.tcl]

set failures 0

proc fail {check message} {
    global failures
    incr failures
    puts "FAIL $check: $message"
}

proc run_checks {} {
    foreach name {CHECK_VARS CHECK_ODB CHECK_SPEF CHECK_SDC CHECK_CORNER CHECK_TARGETS} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "$name is not set"
        }
    }
    foreach name {CHECK_VARS CHECK_ODB CHECK_SPEF CHECK_SDC CHECK_TARGETS} {
        if {![file exists $::env($name)]} {
            error "$name: no file $::env($name)"
        }
    }
    uplevel #0 [list source $::env(CHECK_VARS)]
    source $::env(CHECK_TARGETS)
    foreach name {clock_skew_max clock_latency_max} {
        if {![info exists $name]} {
            error "$::env(CHECK_TARGETS) sets no $name"
        }
    }
    set corner $::env(CHECK_CORNER)
    switch $corner {
        slow { set libraries $::env(SLOW_LIB_FILES) }
        typical { set libraries $::env(TC_NLDM_LIB_FILES) }
        fast { set libraries $::env(FAST_LIB_FILES) }
        default { error "no corner $corner" }
    }
    foreach library $libraries {
        read_liberty $library
    }
    read_db $::env(CHECK_ODB)
    set ::clock_tree_built 1
    read_sdc $::env(CHECK_SDC)
    read_spef $::env(CHECK_SPEF)
    set_propagated_clock [all_clocks]

    set latencies [register_latencies]
    set values [dict values $latencies]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set earliest [lindex [lsort -real -stride 2 -index 1 $latencies] 0]
    set latest [lindex [lsort -real -decreasing -stride 2 -index 1 $latencies] 0]
    set skew [expr {[dict get $latencies $latest] - [dict get $latencies $earliest]}]
    if {$skew > $clock_skew_max} {
        fail skew [format "%.1f ps at %s from %s (%.1f ps) to %s (%.1f ps), at most %s" $skew $corner \
            $earliest [dict get $latencies $earliest] $latest [dict get $latencies $latest] $clock_skew_max]
    }
    if {$mean > $clock_latency_max} {
        fail latency [format "mean insertion delay %.1f ps at %s, at most %s" $mean $corner $clock_latency_max]
    }
    puts [format "clock at %s: %d registers, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" $corner \
        [llength $values] [dict get $latencies $earliest] [dict get $latencies $latest] $mean $skew]
}

if {[catch run_checks message]} {
    puts "FAIL check_clock_tree: $message"
    exit 1
}
if {$failures} {
    puts "check_clock_tree: $failures misses"
    exit 1
}
puts "check_clock_tree: all targets held"
exit 0
