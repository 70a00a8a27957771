# Clock slew and wire delay of one clock net at TT (or LEAF_CORNER, or the Liberty files of LEAF_LIBS), from the
# flow's global-route estimate or from SPEF files. Run in openroad with LEAF_ODB, LEAF_SDC, LEAF_NET, LEAF_PIN (a
# sink of the net) and LEAF_PARASITICS: grt or placement, which source LEAF_RC (the flow's wire_rc.tcl) and write
# the estimate to LEAF_ESTIMATE, or the paths of SPEF files.
proc require {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc libraries {corner} {
    set folder [require PLATFORM_DIR]/lib/NLDM
    set found {}
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach vt {RVT LVT SLVT} {
            set files [glob -nocomplain $folder/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
            if {[llength $files] != 1} {
                error "[llength $files] $corner libraries for $group $vt in $folder"
            }
            lappend found {*}$files
        }
    }
    lappend found $folder/fakeregfile_64x64.lib $folder/fakeram7_256x32.lib
    return $found
}

# get_property gives times in the Liberty unit, ps here
proc picoseconds {time} {
    if {![string is double -strict $time]} {
        error "not a time: $time"
    }
    format %.2f $time
}

proc leaf_timing {} {
    set odb [require LEAF_ODB]
    set sdc [require LEAF_SDC]
    set net_name [require LEAF_NET]
    set pin_name [require LEAF_PIN]
    set parasitics [require LEAF_PARASITICS]
    foreach file [list $odb $sdc] {
        if {![file exists $file]} {
            error "no file $file"
        }
    }
    suppress_message STA 1212
    set corner [expr {[info exists ::env(LEAF_CORNER)] ? $::env(LEAF_CORNER) : "TT"}]
    set files [expr {[info exists ::env(LEAF_LIBS)] ? $::env(LEAF_LIBS) : [libraries $corner]}]
    foreach library $files {
        read_liberty $library
    }
    read_db $odb
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    if {$parasitics eq "grt"} {
        source [require LEAF_RC]
        if {![grt::have_routes]} {
            error "$odb holds no global route"
        }
        estimate_parasitics -global_routing -spef_file [require LEAF_ESTIMATE]
    } elseif {$parasitics eq "placement"} {
        source [require LEAF_RC]
        estimate_parasitics -placement -spef_file [require LEAF_ESTIMATE]
    } else {
        # later files take over the nets they hold
        foreach file $parasitics {
            if {![file exists $file]} {
                error "no file $file"
            }
            read_spef $file
        }
    }

    set net [get_nets $net_name]
    if {$net eq ""} {
        error "no net $net_name"
    }
    set driver ""
    set sinks {}
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
        } else {
            lappend sinks $pin
        }
    }
    if {$driver eq ""} {
        error "$net_name has no driver"
    }
    set target [get_pins $pin_name]
    if {$target eq "" || $target ni $sinks} {
        error "$pin_name is not a sink of $net_name"
    }

    sta::find_timing
    set driver_arrival [get_property $driver arrival_max_rise]
    set driver_slew [get_property $driver slew_max_rise]
    puts "TIMING parasitics $parasitics corner $corner"
    puts "TIMING driver [get_full_name $driver] [get_property [get_cells -of_objects $driver] ref_name]\
          slew_ps [picoseconds $driver_slew] input_slew_ps\
          [picoseconds [get_property [get_pins [get_full_name [get_cells -of_objects $driver]]/A] slew_max_rise]]"
    set worst {}
    foreach pin $sinks {
        set slew [picoseconds [get_property $pin slew_max_rise]]
        set wire [picoseconds [expr {[get_property $pin arrival_max_rise] - $driver_arrival}]]
        lappend worst [list $slew $wire [get_full_name $pin]]
    }
    set worst [lsort -real -decreasing -index 0 $worst]
    lassign [lindex $worst 0] slew wire name
    puts "TIMING worst slew_ps $slew wire_ps $wire $name"
    puts "TIMING target slew_ps [picoseconds [get_property $target slew_max_rise]]\
          fall_slew_ps [picoseconds [get_property $target slew_max_fall]]\
          wire_ps [picoseconds [expr {[get_property $target arrival_max_rise] - $driver_arrival}]] $pin_name"
    set over 0
    foreach row $worst {
        if {[lindex $row 0] > 60} {
            incr over
        }
    }
    puts "TIMING sinks [llength $sinks] over_60_ps $over"
    report_net -digits 4 $net_name
}

if {[catch leaf_timing message]} {
    puts "FAIL leaf_timing: $message"
    exit 1
}
exit 0
