# Runs in openroad. CHECK_VARS is the flow's vars.tcl, CHECK_ODB the placed or final database, CHECK_STAGE placed
# (the default) or final and CHECK_TARGETS the level's targets file. The targets file can name the checks that apply
# to its level in checks. Without that list, every check but the channels runs. Exit status 1 on any miss, and on
# anything that stops the check from running.
set failures 0

proc fail {check message} {
    global failures
    incr failures
    puts "FAIL $check: $message"
}

# every load reached from a net through buffers and hold buffers, as pairs of a kind (pin or port) and the object
proc loads_beyond_buffers {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match HB* $master]} {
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
    set known {utilization outline channels pins layers macros scan cells}
    if {![info exists checks]} {
        set checks [lsearch -all -inline -not $known channels]
    }
    foreach check $checks {
        if {$check ni $known} {
            error "$::env(CHECK_TARGETS) names an unknown check $check"
        }
    }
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
    if {"utilization" in $checks} {
        set cell_area 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] in {CORE_SPACER}} continue
            set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
        }
        set core_area [expr {double([$core dx]) * [$core dy]}]
        set used [expr {100.0 * $cell_area / $core_area}]
        if {$stage eq "final"} {
            lassign $utilization planned band
            set when "after routing"
        } else {
            lassign $placed_utilization planned band
            set when "placed"
        }
        if {abs($used - $planned) > $band} {
            fail utilization [format "%.1f%% %s, against %s%% +- %s" $used $when $planned $band]
        } else {
            puts [format "utilization %.1f%% %s (planned %s%% +- %s)" $used $when $planned $band]
        }
    }

    # outline, and its aspect ratio where the targets bound it
    if {"outline" in $checks} {
        set width [$die dx]
        set height [$die dy]
        set aspect [expr {double($width) / $height}]
        set size [format "%.2f um wide and %.2f um tall" [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]
        if {($outline eq "taller" && $height <= $width) || ($outline eq "wider" && $width <= $height)} {
            fail outline "$size, planned $outline"
        }
        set planned $outline
        if {[info exists aspect_range]} {
            lassign $aspect_range aspect_low aspect_high
            if {$aspect < $aspect_low || $aspect > $aspect_high} {
                fail outline [format "%s, aspect %.3f outside %s to %s" $size $aspect $aspect_low $aspect_high]
            }
            append planned ", aspect $aspect_low to $aspect_high"
        }
        puts [format "outline %s, aspect %.3f (planned %s)" $size $aspect $planned]
    }

    # channels between neighbouring macros of one master, along a row and between rows
    if {"channels" in $checks} {
        set boxes {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $channel_master} continue
            if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
                error "[$inst getName] is not placed"
            }
            set box [$inst getBBox]
            lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        if {[llength $boxes] != $channel_instances} {
            error "[llength $boxes] instances of $channel_master, planned $channel_instances"
        }
        # The nearest instance to the east that shares some height gives the channel along the row, and the
        # nearest to the north that shares some width the one between rows.
        set along {}
        set across {}
        foreach box $boxes {
            lassign $box name x0 y0 x1 y1
            set east {}
            set north {}
            foreach other $boxes {
                lassign $other other_name u0 v0 u1 v1
                if {$other_name eq $name} continue
                if {$v0 < $y1 && $y0 < $v1 && $u0 + $u1 > $x0 + $x1} {
                    lappend east [list $other_name [expr {$u0 - $x1}]]
                }
                if {$u0 < $x1 && $x0 < $u1 && $v0 + $v1 > $y0 + $y1} {
                    lappend north [list $other_name [expr {$v0 - $y1}]]
                }
            }
            if {[llength $east]} {
                lappend along [list $name {*}[lindex [lsort -integer -index 1 $east] 0]]
            }
            if {[llength $north]} {
                lappend across [list $name {*}[lindex [lsort -integer -index 1 $north] 0]]
            }
        }
        if {![llength $along] && ![llength $across]} {
            error "no two instances of $channel_master face each other"
        }
        set limit [expr {round($channel_max * $dbu)}]
        set figures {}
        foreach {kind gaps} [list "along a row" $along "between rows" $across] {
            foreach gap $gaps {
                lassign $gap from to width
                if {$width > $limit || $width < 0} {
                    fail channels [format "%.3f um %s from %s to %s, 0 to %s um" [expr {$width / double($dbu)}] \
                        $kind $from $to $channel_max]
                }
            }
            if {[llength $gaps]} {
                set widths [lmap gap $gaps {expr {[lindex $gap 2] / double($dbu)}}]
                lappend figures [format "%s %.3f to %.3f um (%d)" $kind [tcl::mathfunc::min {*}$widths] \
                    [tcl::mathfunc::max {*}$widths] [llength $widths]]
            }
        }
        puts "channels between $channel_instances $channel_master: [join $figures {, }], at most $channel_max um"
    }

    # pins: planned edge and layer, supply pins on the supply layer
    # pin_layers is either one list of layers for every port or pairs of port pattern and layers, first match wins.
    if {"pins" in $checks} {
        set layer_names [lmap layer [$tech getLayers] {$layer getName}]
        if {[llength [lmap name $pin_layers {expr {$name in $layer_names ? [continue] : $name}}]]} {
            set port_layers $pin_layers
        } else {
            set port_layers [list * $pin_layers]
        }
        set by_edge [dict create]
        set supply_shapes [dict create]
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
            set layers {}
            foreach {pattern allowed} $port_layers {
                if {[string match $pattern $name]} {
                    set layers $allowed
                    break
                }
            }
            if {!$supply && ($edge eq "" || ![llength $layers])} {
                fail pins "$name matches no pin pattern"
                continue
            }
            set missed 0
            foreach pin $pins {
                foreach box [$pin getBoxes] {
                    set layer [[$box getTechLayer] getName]
                    if {$supply} {
                        if {$layer ne $supply_layer} {
                            fail pins "supply pin $name on $layer, planned $supply_layer"
                        } else {
                            dict incr supply_shapes [[$bterm getNet] getName]
                        }
                        continue
                    }
                    if {$layer ni $layers} {
                        fail pins "$name on $layer, planned [join $layers {, }]"
                        set missed 1
                    }
                    set touches [dict create \
                        south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}] \
                        west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}]]
                    if {![dict get $touches $edge]} {
                        fail pins "$name is not on the $edge edge"
                        set missed 1
                    }
                }
            }
            if {!$supply && !$missed} {
                dict incr by_edge "$edge [join $layers /]"
            }
        }

        # Every supply net needs a pin on the supply layer. A level whose grid writes no pins would otherwise pass.
        set supplies {}
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND}} continue
            set count 0
            if {[dict exists $supply_shapes [$net getName]]} {
                set count [dict get $supply_shapes [$net getName]]
            }
            if {!$count} {
                fail pins "supply net [$net getName] has no pin on $supply_layer"
            }
            lappend supplies "$count [$net getName]"
        }
        if {![llength $supplies]} {
            fail pins "no supply net"
        }
        set placed [lmap {group count} $by_edge {format "%d %s" $count $group}]
        puts [format "pins: %d signal ports on their planned edge and layer (%s), %s supply pin shapes on %s" \
            [::tcl::mathop::+ 0 {*}[dict values $by_edge]] [join $placed {, }] [join $supplies " and "] $supply_layer]
    }

    # routing layers
    # Signal nets stay on the routing layers, in their routes and in any special wire, and only supply nets reach
    # the layers above.
    if {"layers" in $checks} {
        if {$::env(MAX_ROUTING_LAYER) ne $routing_layer} {
            fail layers "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), planned $routing_layer"
        }
        set routing_level [[$tech findLayer $routing_layer] getRoutingLevel]
        set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
        set highest [dict create signal 0 supply 0]
        set above {}
        foreach net [$block getNets] {
            set kind [expr {[$net getSigType] in {POWER GROUND} ? "supply" : "signal"}]
            set limit [expr {$kind eq "supply" ? $supply_level : $routing_level}]
            set levels {}
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia]} continue
                    lappend levels [[$box getTechLayer] getRoutingLevel]
                }
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                set decoder [odb::dbWireDecoder]
                $decoder begin $wire
                while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
                    if {$op in [list $::odb::dbWireDecoder_ITERM $::odb::dbWireDecoder_BTERM $::odb::dbWireDecoder_RULE]} continue
                    lappend levels [[$decoder getLayer] getRoutingLevel]
                }
            }
            if {![llength $levels]} continue
            set level [tcl::mathfunc::max {*}$levels]
            if {$level > [dict get $highest $kind]} {
                dict set highest $kind $level
            }
            if {$level > $limit} {
                fail layers "[$net getName] has a shape on [[$tech findRoutingLayer $level] getName], above [[$tech findRoutingLayer $limit] getName]"
            }
            if {$level > $routing_level} {
                lappend above [$net getName]
            }
        }
        set reached [dict map {kind level} $highest {
            expr {$level ? "$kind wires up to [[$tech findRoutingLayer $level] getName]" : "no $kind wires"}
        }]
        puts [format "layers: %s, %s (planned %s and %s), %s" [dict get $reached signal] [dict get $reached supply] \
            $routing_layer $supply_layer \
            [expr {[llength $above] ? "above $routing_layer only [join [lsort $above] {, }]" : "nothing above $routing_layer"}]]
    }

    # macro orientation by instance pattern, then by master pattern, first match wins
    if {"macros" in $checks} {
        if {![info exists macro_instance_orientations]} {
            set macro_instance_orientations {}
        }
        set matched [dict create]
        set count 0
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![[$inst getMaster] isBlock]} continue
            incr count
            set rule ""
            foreach {pattern orientations} $macro_instance_orientations {
                if {[string match $pattern [$inst getName]]} {
                    set rule [list $pattern $orientations]
                    break
                }
            }
            if {$rule eq ""} {
                foreach {pattern orientations} $macro_orientations {
                    if {[string match $pattern $master]} {
                        set rule [list $pattern $orientations]
                        break
                    }
                }
            }
            if {$rule eq ""} {
                fail macros "[$inst getName] ($master) matches no orientation pattern"
                continue
            }
            dict incr matched $rule
            set allowed [lindex $rule 1]
            if {[$inst getOrient] ni $allowed} {
                fail macros "[$inst getName] ($master) is [$inst getOrient], planned [join $allowed {, }]"
            }
        }
        foreach {pattern orientations} $macro_instance_orientations {
            if {![dict exists $matched [list $pattern $orientations]]} {
                fail macros "no macro matches the instance pattern $pattern"
            }
        }
        set groups {}
        foreach {pattern orientations} [concat $macro_instance_orientations $macro_orientations] {
            set rule [list $pattern $orientations]
            if {[dict exists $matched $rule]} {
                lappend groups [format "%d %s in %s" [dict get $matched $rule] $pattern [join $orientations /]]
            }
        }
        puts "macros: $count placed[expr {$count ? ", [join $groups {, }]" : ""}]"
    }

    # the level's own cells, without fill, decaps, taps and macros
    set slvt 0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isBlock]} continue
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    if {!$cells} {
        error "no placed cells"
    }
    set slvt_pct [expr {100.0 * $slvt / $cells}]
    if {"cells" in $checks} {
        if {$slvt_pct > $slvt_max_pct} {
            fail vt [format "%.1f%% of %d cells are SLVT, at most %s%%" $slvt_pct $cells $slvt_max_pct]
        }
        if {$cells > $cells_max} {
            fail cells "$cells placed cells, at most $cells_max"
        }
        puts [format "cells: %d placed (no fill, decaps, taps or macros), at most %s; SLVT %.1f%% (%d), at most %s%%" \
            $cells $cells_max $slvt_pct $slvt $slvt_max_pct]
    }

    # scan flip-flops, their enable and the chains
    if {"scan" ni $checks} return
    set scan_flops {}
    set gates {}
    set unused $non_scan
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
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
                    set unused [lsearch -all -inline -not -exact $unused $pattern]
                }
            }
            if {!$excluded} {
                fail scan "[$inst getName] is a $name, not a scan flip-flop"
            }
        }
    }
    foreach pattern $unused {
        fail scan "no flip-flop matches the non-scan pattern $pattern"
    }

    # macros with scan ports, and their scan inputs by index
    set scan_macros {}
    set macro_inputs [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getName] eq "scan_en"} {
                lappend scan_macros $inst
            } elseif {[regexp {^scan_in\[([0-9]+)\]$} [$mterm getName] -> index]} {
                dict set macro_inputs [list [$inst getName] $index] 1
            }
        }
    }

    set enable [[$block findBTerm scan_en] getNet]
    set enabled [dict create]
    foreach load [loads_beyond_buffers $enable] {
        lassign $load kind iterm
        if {$kind ne "pin"} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SE" || ([[$inst getMaster] isBlock] && $pin eq "scan_en")} {
            dict set enabled [$inst getName] 1
        }
    }
    foreach inst [concat $scan_flops $gates] {
        if {![dict exists $enabled [$inst getName]]} {
            fail scan "SE of [$inst getName] is not driven from scan_en"
        }
    }
    foreach inst $scan_macros {
        if {![dict exists $enabled [$inst getName]]} {
            fail scan "scan_en of [$inst getName] is not driven from scan_en"
        }
    }

    # A chain that reaches scan_in[k] of a macro goes on from the macro's scan_out[k]. The macro's own chain is
    # held by the macro's check.
    set chained [dict create]
    set passed [dict create]
    set lengths {}
    set passes {}
    set steps [expr {[llength $scan_flops] + [dict size $macro_inputs]}]
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set length 0
        set hops 0
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL"} {
            fail chains "no port scan_in\[$chain\]"
            lappend lengths $length
            lappend passes $hops
            continue
        }
        set net [$port getNet]
        set ended 0
        while {!$ended && $length + $hops <= $steps} {
            set next {}
            foreach found [loads_beyond_buffers $net] {
                lassign $found kind load
                if {$kind eq "port"} {
                    if {[$load getName] eq "scan_out\[$chain\]"} {
                        set ended 1
                    }
                    continue
                }
                set pin [[$load getMTerm] getName]
                if {$pin eq "SI" || ([[[$load getInst] getMaster] isBlock] && [string match {scan_in\[*\]} $pin])} {
                    lappend next $load
                }
            }
            if {$ended} break
            if {[llength $next] != 1} {
                set after [expr {$hops ? "$length flip-flops and $hops macro chains" : "$length flip-flops"}]
                fail chains "chain $chain breaks after $after ([llength $next] scan inputs follow)"
                break
            }
            set load [lindex $next 0]
            set inst [$load getInst]
            if {[[$inst getMaster] isBlock]} {
                regexp {\[([0-9]+)\]$} [[$load getMTerm] getName] -> index
                set key [list [$inst getName] $index]
                if {[dict exists $passed $key]} {
                    fail chains "chain $chain passes [$inst getName] at scan_in\[$index\] twice"
                    break
                }
                dict set passed $key $chain
                incr hops
                set output [$inst findITerm "scan_out\[$index\]"]
                if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                    fail chains "chain $chain stops at [$inst getName], whose scan_out\[$index\] drives no net"
                    break
                }
                set net [$output getNet]
                continue
            }
            if {[dict exists $chained [$inst getName]]} {
                fail chains "chain $chain passes [$inst getName] twice"
                break
            }
            dict set chained [$inst getName] $chain
            incr length
            set net [[$inst findITerm QN] getNet]
        }
        lappend lengths $length
        lappend passes $hops
    }
    if {[dict size $chained] != [llength $scan_flops]} {
        fail chains "[expr {[llength $scan_flops] - [dict size $chained]}] of [llength $scan_flops] scan flip-flops are on no chain"
    }
    if {[dict size $passed] != [dict size $macro_inputs]} {
        set missing [expr {[dict size $macro_inputs] - [dict size $passed]}]
        fail chains "$missing of [dict size $macro_inputs] macro scan inputs are on no chain"
    }

    # Within a family, the chains hold flip-flop counts at most 1 apart and pass the same number of macro chains.
    # Without scan_families, every chain is of one family.
    set all_chains {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        lappend all_chains $chain
    }
    if {![info exists scan_families]} {
        set scan_families [list $all_chains]
    }
    if {[lsort -integer [concat {*}$scan_families]] ne $all_chains} {
        error "scan_families \{$scan_families\} do not name each of the $scan_chains chains once"
    }
    foreach family $scan_families {
        set own [lmap chain $family {lindex $lengths $chain}]
        if {[tcl::mathfunc::max {*}$own] - [tcl::mathfunc::min {*}$own] > 1} {
            fail chains "chains [join $family {, }] hold [join $own /] flip-flops, more than 1 apart"
        }
        set passing [lmap chain $family {lindex $passes $chain}]
        if {[llength [lsort -unique $passing]] > 1} {
            fail chains "chains [join $family {, }] pass [join $passing /] macro scan chains, not the same number"
        }
    }
    set details ""
    if {[dict size $macro_inputs]} {
        set details [format ", macro chains passed %s (%d of %d), scan_en on %d macros" [join $passes /] \
            [dict size $passed] [dict size $macro_inputs] [llength $scan_macros]]
    }
    if {[llength $scan_families] > 1} {
        append details ", balanced in families [join [lmap family $scan_families {join $family +}] {, }]"
    }
    puts [format "scan: %d flip-flops in chains of %s%s, %d clock gates; SLVT %.1f%% of %d cells" \
        [llength $scan_flops] [join $lengths /] $details [llength $gates] $slvt_pct $cells]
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
