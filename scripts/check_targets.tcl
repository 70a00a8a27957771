# Runs in openroad. CHECK_VARS is the flow's vars.tcl, CHECK_ODB the placed or final database, CHECK_STAGE placed
# (the default) or final and CHECK_TARGETS the level's targets file. Exit status 1 on any miss, and on anything that
# stops the check from running.
set failures 0

proc fail {check message} {
    global failures
    incr failures
    puts "FAIL $check: $message"
}

# every load reached from a net through buffers, as pairs of a kind (pin or port) and the object
proc loads_beyond_buffers {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            } else {
                lappend loads [list pin $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend loads [list port $bterm]
            }
        }
    }
    return $loads
}

proc run_checks {} {
    foreach name {CHECK_VARS CHECK_ODB CHECK_TARGETS} {
        if {![info exists ::env($name)] || ![file exists $::env($name)]} {
            error "$name does not name a file"
        }
    }
    uplevel #0 [list source $::env(CHECK_VARS)]
    source $::env(CHECK_TARGETS)
    set stage placed
    if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) ne ""} {
        set stage $::env(CHECK_STAGE)
    }
    if {$stage ni {placed final}} {
        error "CHECK_STAGE is $stage, not placed or final"
    }
    foreach library $::env(LIB_FILES) {
        read_liberty $library
    }
    read_db $::env(CHECK_ODB)
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set core [$block getCoreArea]

    # utilization of the core by cells, taps and macros
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER}} continue
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set used [expr {100.0 * $cell_area / $core_area}]
    lassign $utilization planned band
    if {$stage eq "final"} {
        if {$used > $final_utilization_max} {
            fail utilization [format "%.1f%% after routing, at most %s%%" $used $final_utilization_max]
        } else {
            puts [format "utilization %.1f%% after routing (planned %s%%, at most %s%%)" $used $planned $final_utilization_max]
        }
    } elseif {abs($used - $planned) > $band} {
        fail utilization [format "%.1f%% against %s%% +- %s" $used $planned $band]
    } else {
        puts [format "utilization %.1f%% (planned %s%% +- %s)" $used $planned $band]
    }

    set width [$die dx]
    set height [$die dy]
    if {($outline eq "taller" && $height <= $width) || ($outline eq "wider" && $width <= $height)} {
        fail outline [format "%.2f um wide and %.2f um tall, planned %s" [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] $outline]
    }

    # pins: planned edge and layer, supply pins on the supply layer
    set top_level [[$tech findLayer $routing_layer] getRoutingLevel]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
        set pins [$bterm getBPins]
        if {![llength $pins]} {
            fail pins "$name has no pin shape"
            continue
        }
        set edge ""
        foreach {pattern side} $pin_edges {
            if {[string match $pattern $name]} {
                set edge $side
                break
            }
        }
        foreach pin $pins {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$supply} {
                    if {$layer ne $supply_layer} {
                        fail pins "supply pin $name on $layer, planned $supply_layer"
                    }
                    continue
                }
                if {$layer ni $pin_layers} {
                    fail pins "$name on $layer, planned [join $pin_layers {, }]"
                }
                set touches [dict create \
                    south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}] \
                    west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}]]
                if {$edge eq "" || ![dict get $touches $edge]} {
                    fail pins "$name is not on the $edge edge"
                }
            }
        }
    }

    # routing layers
    if {$::env(MAX_ROUTING_LAYER) ne $routing_layer} {
        fail layers "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), planned $routing_layer"
    }
    set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {[$box isVia]} continue
                if {[$layer getRoutingLevel] > $supply_level} {
                    fail layers "[$net getName] has a shape on [$layer getName], above $supply_layer"
                    break
                }
            }
        }
    }

    # macro orientation
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![[$inst getMaster] isBlock]} continue
        set allowed {}
        foreach {pattern orientations} $macro_orientations {
            if {[string match $pattern $master]} {
                set allowed $orientations
                break
            }
        }
        if {[$inst getOrient] ni $allowed} {
            fail macros "[$inst getName] ($master) is [$inst getOrient], planned [join $allowed {, }]"
        }
    }

    # scan flip-flops, their enable and the chains
    set scan_flops {}
    set gates {}
    set slvt 0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        incr cells
        if {[string match *_SL $name]} {
            incr slvt
        }
        if {![$master isSequential]} continue
        if {[$master isBlock]} continue
        if {[string match ICG* $name]} {
            lappend gates $inst
        } elseif {[string match SDFH* $name]} {
            lappend scan_flops $inst
        } else {
            set excluded 0
            foreach pattern $non_scan {
                if {[string match $pattern [$inst getName]]} {
                    set excluded 1
                }
            }
            if {!$excluded} {
                fail scan "[$inst getName] is a $name, not a scan flip-flop"
            }
        }
    }
    set slvt_pct [expr {100.0 * $slvt / $cells}]
    if {$slvt_pct > $slvt_max_pct} {
        fail vt [format "%.1f%% of %d cells are SLVT, at most %s%%" $slvt_pct $cells $slvt_max_pct]
    }
    if {$cells > $cells_max} {
        fail cells "$cells placed cells, at most $cells_max"
    }

    set enable [[$block findBTerm scan_en] getNet]
    set enabled [dict create]
    foreach load [loads_beyond_buffers $enable] {
        lassign $load kind iterm
        if {$kind eq "pin" && [[$iterm getMTerm] getName] eq "SE"} {
            dict set enabled [[$iterm getInst] getName] 1
        }
    }
    foreach inst [concat $scan_flops $gates] {
        if {![dict exists $enabled [$inst getName]]} {
            fail scan "SE of [$inst getName] is not driven from scan_en"
        }
    }

    set chained [dict create]
    set lengths {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL"} {
            fail chains "no port scan_in\[$chain\]"
            continue
        }
        set net [$port getNet]
        set length 0
        set ended 0
        while {!$ended && $length <= [llength $scan_flops]} {
            set next {}
            foreach found [loads_beyond_buffers $net] {
                lassign $found kind load
                if {$kind eq "port"} {
                    if {[$load getName] eq "scan_out\[$chain\]"} {
                        set ended 1
                    }
                } elseif {[[$load getMTerm] getName] eq "SI"} {
                    lappend next [$load getInst]
                }
            }
            if {$ended} break
            if {[llength $next] != 1} {
                fail chains "chain $chain breaks after $length flip-flops ([llength $next] scan inputs follow)"
                break
            }
            set inst [lindex $next 0]
            if {[dict exists $chained [$inst getName]]} {
                fail chains "chain $chain passes [$inst getName] twice"
                break
            }
            dict set chained [$inst getName] $chain
            incr length
            set net [[$inst findITerm QN] getNet]
        }
        lappend lengths $length
    }
    if {[dict size $chained] != [llength $scan_flops]} {
        fail chains "[expr {[llength $scan_flops] - [dict size $chained]}] of [llength $scan_flops] scan flip-flops are on no chain"
    }
    if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        fail chains "chain lengths $lengths are not balanced"
    }
    puts [format "scan: %d flip-flops in chains of %s, %d clock gates; SLVT %.1f%% of %d cells" \
        [llength $scan_flops] [join $lengths /] [llength $gates] $slvt_pct $cells]
}

if {[catch run_checks message]} {
    puts "FAIL check_targets: $message"
    exit 1
}
if {$failures} {
    puts "check_targets: $failures misses"
    exit 1
}
puts "check_targets: all targets held"
exit 0
