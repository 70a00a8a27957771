# Runs in openroad on a placed database with one mode's SDC. CHECK_VARS is the flow's vars.tcl, CHECK_ODB the
# database, CHECK_SDC the mode's constraints and CHECK_REPORT a folder for the reports. Exit status 1 on any finding,
# and on anything that stops the check from running.
set failures 0

proc fail {check message} {
    global failures
    incr failures
    puts "FAIL $check: $message"
}

proc run_checks {} {
    foreach name {CHECK_VARS CHECK_ODB CHECK_SDC CHECK_REPORT} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "$name is not set"
        }
    }
    foreach name {CHECK_VARS CHECK_ODB CHECK_SDC} {
        if {![file exists $::env($name)]} {
            error "$name: no file $::env($name)"
        }
    }
    file mkdir $::env(CHECK_REPORT)
    uplevel #0 [list source $::env(CHECK_VARS)]

    foreach library $::env(LIB_FILES) {
        read_liberty $library
    }
    read_db $::env(CHECK_ODB)
    set block [ord::get_db_block]

    # constraints that match nothing
    set ::empty_queries {}
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
        rename ::$command ::matched_$command
        proc ::$command {args} [string map [list @ $command] {
            set found [::matched_@ {*}$args]
            if {![llength $found]} {
                lappend ::empty_queries "@ $args"
            }
            return $found
        }]
    }
    set ::sta_continue_on_error 0
    if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
        fail sdc "reading $::env(CHECK_SDC) stopped: $message"
    }
    foreach query $::empty_queries {
        fail sdc "$query matches nothing"
    }

    # unconstrained endpoints, unclocked registers, missing port delays, loops
    set setup_report [file join $::env(CHECK_REPORT) check_setup.rpt]
    check_setup -verbose > $setup_report
    set stream [open $setup_report]
    set lines [split [string trim [read $stream]] "\n"]
    close $stream
    if {[llength $lines] > 0 && [lindex $lines 0] ne ""} {
        fail constrained "check_setup reports [llength $lines] lines, see $setup_report"
        foreach line [lrange $lines 0 9] {
            puts "    $line"
        }
    }
    report_checks -unconstrained -path_delay max -group_path_count 1 > [file join $::env(CHECK_REPORT) worst_setup.rpt]

    # macros
    set die [$block getDieArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros index [lsearch -all $macros *] {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail macro "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            fail macro "$name lies outside the die"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            fail macro "$name is off the manufacturing grid"
        }
        foreach other [lrange $macros [expr {$index + 1}] end] {
            set against [$other getBBox]
            if {[$box xMin] < [$against xMax] && [$against xMin] < [$box xMax] && [$box yMin] < [$against yMax] && [$against yMin] < [$box yMax]} {
                fail macro "$name overlaps [$other getName]"
            }
        }
    }

    # standard cell legality
    set placement_report [file join $::env(CHECK_REPORT) placement.rpt]
    if {[catch {check_placement -verbose -report_file_name $placement_report} violations]} {
        fail placement "check_placement stopped ($violations), see $placement_report"
    } elseif {$violations ne "" && $violations != 0} {
        fail placement "check_placement reports $violations violations, see $placement_report"
    }

    # supply pins
    set unconnected 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr unconnected
                if {$unconnected <= 10} {
                    fail supply "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                }
            }
        }
    }
    if {$unconnected > 10} {
        fail supply "[expr {$unconnected - 10}] more supply pins are not on a supply net"
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        set name [$net getName]
        if {![check_power_grid -net $name -error_file [file join $::env(CHECK_REPORT) grid_$name.rpt]]} {
            fail supply "check_power_grid finds $name in more than one piece"
        }
    }
}

if {[catch run_checks message]} {
    puts "FAIL check_placed: $message"
    exit 1
}
if {$failures} {
    puts "check_placed: $failures findings in $env(CHECK_SDC)"
    exit 1
}
puts "check_placed: clean ($env(CHECK_SDC))"
exit 0
