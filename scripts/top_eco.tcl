# Run by the flow's 'run' target with the top's routing configuration. Clock balance and hold repair on the routed top,
# with the final extraction on every net that the repair leaves alone. ECO_BALANCE picks the balance: 'taps' sizes
# the taps and puts buffers ahead of them (the first round, on the route), 'sizes' only resizes the clock buffers
# that the tree already has (the second round, on the first round's extraction), since a resized cell keeps its
# pins and so its parasitics, while a buffer added to an extracted net does not read true.
source $::env(SCRIPTS_DIR)/util.tcl

foreach name {ECO_ODB ECO_SPEF ECO_RESULTS ECO_HOLD_MARGIN ECO_BALANCE ECO_CLOCK_SLEWS ECO_SPLIT_SLEW CPR_SDC CORNERS} {
    if {![env_var_exists_and_non_empty $name]} {
        error "top_eco: $name is not set"
    }
}

if {$::env(ECO_BALANCE) ni {taps sizes}} {
    error "top_eco: ECO_BALANCE is '$::env(ECO_BALANCE)', not taps or sizes"
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ODB)
source flow/common/wire_rc.tcl
set block [ord::get_db_block]

# A net named after its driver cannot be held by a Verilog netlist, since instances and nets share one name space,
# and read back from the route's extraction it got no parasitics (the trunk then read about 55 ps too fast). The
# clock hooks give their nets a suffix; any such net left takes it here, and the extraction is read through a copy
# whose name map gives its nets the new names. An extraction in this session instead left the router with broken
# wires.
set renamed {}
foreach inst [$block getInsts] {
    set net [$block findNet [$inst getName]]
    if {$net eq "NULL"} continue
    if {[$block findNet "[$inst getName]_net"] ne "NULL"} {
        error "top_eco: [$inst getName]_net exists already"
    }
    $net rename "[$inst getName]_net"
    dict set renamed [$inst getName] 1
}
utl::info FLW 937 "top_eco: [dict size $renamed] nets renamed apart from the instances that drive them"

set stream [open $::env(ECO_SPEF)]
set text [read $stream]
close $stream
set net_ids {}
foreach {match id} [regexp -all -inline -line {^\*D_NET \*(\d+) } $text] {
    dict set net_ids $id 1
}
if {![dict size $net_ids]} {
    error "top_eco: $::env(ECO_SPEF) holds no net"
}
set lines {}
set mapped 0
foreach line [split $text "\n"] {
    if {[regexp {^\*(\d+) (\S+)$} $line -> id name] && [dict exists $net_ids $id] && [dict exists $renamed $name]} {
        set line "*$id ${name}_net"
        incr mapped
    }
    lappend lines $line
}
unset text
if {$mapped != [dict size $renamed]} {
    error "top_eco: $mapped of [dict size $renamed] renamed nets found in the name map of $::env(ECO_SPEF)"
}
set ::spef_text [join $lines "\n"]
unset lines

# The extraction is kept as text and read again whenever a buffer goes in ahead of a tap. The tap's input pin
# leaves an extracted net there, which the timer would otherwise read without any parasitics, the trunk's or
# spine's wire to the tap included. The new buffer sits where the tap is and takes the tap's pin on that net's
# network; the short net from the buffer to the tap has none.
proc spef_reference {name} {
    set pattern [regsub -all {[][\\$.*+?(){}^|]} $name {\\&}]
    if {[regexp -line "^\\*(\\d+) $pattern\$" $::spef_text -> index]} {
        return "*$index"
    }
    return $name
}

proc spef_move_pin {net from to pin} {
    set start [string first "*D_NET [spef_reference [$net getName]] " $::spef_text]
    if {$start < 0} {
        return 0
    }
    set end [string first "\n*END" $::spef_text $start]
    if {$end < 0} {
        error "top_eco: the extraction's net [$net getName] has no end"
    }
    set section [string range $::spef_text $start $end]
    set from_pin "[spef_reference $from]:$pin"
    set to_pin "[spef_reference $to]:$pin"
    set moved [string map [list "$from_pin " "$to_pin " "$from_pin\n" "$to_pin\n"] $section]
    if {$moved eq $section} {
        error "top_eco: $from/$pin is not on the extraction's net [$net getName]"
    }
    set ::spef_text "[string range $::spef_text 0 [expr {$start - 1}]]$moved[string range $::spef_text [expr {$end + 1}] end]"
    set ::spef_changed 1
    return 1
}

proc spef_read {} {
    set stream [open $::env(ECO_RESULTS)/6_0_eco.spef w]
    puts -nonewline $stream $::spef_text
    close $stream
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(ECO_RESULTS)/6_0_eco.spef
    }
    set ::spef_changed 0
}
spef_read
set ::clock_tree_built 1
read_sdc $::env(CPR_SDC)
set_propagated_clock [all_clocks]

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

# clock regions on the routed parasitics
# Each region's mean arrival at SS is taken on the extraction, a tile's registers at the arrival on its clock pin
# plus its own insertion delay.
source scripts/clock_latency.tcl
source scripts/clock_regions.tcl
set tile_insertion [clock_tree_insertion $::env(CPR_TILE_VIEWS)/cpr_tile_slow.lib]
set regions [clock_regions]
set latency [region_latencies $regions $tile_insertion]
set target [tcl::mathfunc::max {*}[dict values $latency]]
dict for {region value} $latency {
    utl::info FLW 933 [format "top_eco: %s at %.1f ps before balancing" $region $value]
}

proc insert_pad {tap master name} {
    set block [ord::get_db_block]
    lassign [[$tap getInst] getLocation] x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    spef_move_pin [$tap getNet] [[$tap getInst] getName] $name A
    [$buffer findITerm A] connect [$tap getNet]
    [$buffer findITerm Y] connect $net
    $tap disconnect
    $tap connect $net
    return $buffer
}

proc latencies_read {regions tile_insertion} {
    if {$::spef_changed} {
        spef_read
    }
    return [region_latencies $regions $tile_insertion]
}

# the clock buffers that feed a region alone: its tap and the buffers put ahead of it, from the tap upwards
proc region_chain {tap} {
    set cells [list [$tap getInst]]
    set net [$tap getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^clk_(eco_)?pad_} [$driver getName]]} break
        lappend cells $driver
        set net [[$driver findITerm A] getNet]
    }
    return $cells
}

# Every clock sink by group: a region's registers and tiles, and each SRAM on its own, with the buffers that feed
# the group alone. Returns {group {cells arrivals}}.
proc clock_groups {regions tile_insertion} {
    set groups {}
    dict for {region tap} $regions {
        set arrivals {}
        foreach sink [region_sinks $tap $tile_insertion] {
            lassign $sink iterm arrival
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "cpr_tile"} {
                set driver ""
                foreach other [[$iterm getNet] getITerms] {
                    if {[$other isOutputSignal]} {
                        set driver [$other getInst]
                    }
                }
                set group sram_[$inst getName]
                if {![dict exists $groups $group]} {
                    dict set groups $group [list [list $driver] {}]
                }
                dict set groups $group [list [list $driver] [concat [lindex [dict get $groups $group] 1] $arrival]]
            } else {
                lappend arrivals $arrival
            }
        }
        dict set groups $region [list [region_chain $tap] $arrivals]
    }
    return $groups
}

# Skew over every sink, a score that adds a tenth of the mean distance of the group means from their mean (so that
# a step which narrows the groups without moving the extremes still counts), and the groups ordered by their latest
# and by their earliest sink.
proc clock_spread {groups} {
    set lows {}
    set highs {}
    set means {}
    dict for {group entry} $groups {
        set arrivals [lindex $entry 1]
        if {![llength $arrivals]} continue
        lappend lows $group [tcl::mathfunc::min {*}$arrivals]
        lappend highs $group [tcl::mathfunc::max {*}$arrivals]
        lappend means [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    }
    set lows [lsort -real -increasing -stride 2 -index 1 $lows]
    set highs [lsort -real -decreasing -stride 2 -index 1 $highs]
    set spread [expr {[lindex $highs 1] - [lindex $lows 1]}]
    set centre [expr {[tcl::mathop::+ {*}$means] / double([llength $means])}]
    set distance 0.0
    foreach mean $means {
        set distance [expr {$distance + abs($mean - $centre)}]
    }
    set score [expr {$spread + 0.1 * $distance / [llength $means]}]
    return [list $spread $score [dict keys $lows] [dict keys $highs]]
}

# worst slew at SS on a cell's output pin and on the pins that it drives
proc output_slew {inst} {
    set worst 0
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        foreach property {slew_max_rise slew_max_fall} {
            set value [get_property $pin $property]
            if {$value eq ""} {
                error "top_eco: [get_full_name $pin] has no $property"
            }
            set worst [expr {max($worst, $value)}]
        }
    }
    return $worst
}

remove_fillers
global_route -start_incremental

set moved {}
if {$::env(ECO_BALANCE) eq "taps"} {
    # SRAM clock buffers beside their pins
    # The tree's hook puts each SRAM's clock buffer beside the nearest leaf buffer, 18 to 28 um from the SRAM's clock
    # pins on the macro's west edge. On the route's extraction of 5f0f7004144c-e1d65f0b7f64 that wire read 0.7 to 1.0
    # kOhm, 48 to 101 ps of slew at SS, and the SRAMs' clock came 40 to 60 ps after the registers' and set the
    # top's hold misses into them. Each buffer goes beside its pins, so that the long wire is its input, driven by
    # the tree's buffer above. This session cannot read the new wires; the second round reads them extracted.
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
        if {![string match clkbuf_sram_*_clk [$inst getName]]} continue
        set pins {}
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
                lappend pins $iterm
            }
        }
        if {![llength $pins]} {
            error "top_eco: [$inst getName] drives no SRAM clock pin"
        }
        set x ""
        set y 0
        foreach iterm $pins {
            set box [$iterm getBBox]
            if {$x eq "" || [$box xMin] < $x} {
                set x [$box xMin]
            }
            incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set y [expr {$y / [llength $pins]}]
        lassign [$inst getLocation] old_x old_y
        set new_x [expr {$x - [[$inst getMaster] getWidth]}]
        $inst setLocation $new_x $y
        dict set moved [$inst getName] 1
        utl::info FLW 941 [format "top_eco: %s moved %.1f um to its SRAM's clock pins" [$inst getName] \
            [expr {(abs($new_x - $old_x) + abs($y - $old_y)) / double([$block getDbUnitsPerMicron])}]]
    }
    if {[dict size $moved] != 3} {
        error "top_eco: found [dict size $moved] SRAM clock buffers, not 3"
    }

    # leaf nets split where their far registers see too much slew
    # Sign-off reads clock slew at TT, so the split is keyed on the route's extraction read at TT alone
    # (scripts/clock_slews.tcl, ECO_CLOCK_SLEWS). The wire, not the driver, makes those slews: on run
    # b714098595a6-54f336df7485-eco-56c9f55b5ceb-trim-e4f271c4171b a leaf of 30 registers within 13 um of its buffer
    # routed 2,112 ohm to its farthest register on M2 and M3 and read 59.3 ps at TT, with 13.5 ps at the buffer's own
    # output. Every clock net of the builder's with a register over ECO_SPLIT_SLEW at TT keeps its nearer half of the
    # registers, and the farther half goes to a BUFx12f at its centre, fed from the net's buffer's own input. A sink
    # moved off an extracted net leaves that net's parasitics as they were; the new buffer and its net read without
    # wires here and extracted in the second round.
    set tt_slews {}
    set stream [open $::env(ECO_CLOCK_SLEWS)]
    foreach line [split [read $stream] "\n"] {
        if {$line eq ""} continue
        if {![regexp {^(\S+) ([0-9.]+) ([0-9]+)$} $line -> name slew count]} {
            error "top_eco: unreadable line '$line' in $::env(ECO_CLOCK_SLEWS)"
        }
        dict set tt_slews $name $slew
    }
    close $stream
    set split_nets {}
    set leaves {}
    foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
        if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} continue
        set sinks {}
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
                lappend sinks $iterm
            }
        }
        if {![llength $sinks]} continue
        if {![dict exists $tt_slews [$net getName]]} {
            error "top_eco: clock net [$net getName] is missing from $::env(ECO_CLOCK_SLEWS)"
        }
        set worst [dict get $tt_slews [$net getName]]
        if {$worst > $::env(ECO_SPLIT_SLEW) && $driver ne ""} {
            lappend leaves [list $net $driver $sinks $worst]
        }
    }
    foreach leaf $leaves {
        lassign $leaf net driver sinks worst
        lassign [$driver getLocation] driver_x driver_y
        set ranked {}
        foreach iterm $sinks {
            lassign [[$iterm getInst] getLocation] x y
            lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm]
        }
        set ranked [lsort -integer -index 0 $ranked]
        set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
        set x 0
        set y 0
        foreach entry $far {
            lassign [[[lindex $entry 1] getInst] getLocation] sink_x sink_y
            incr x $sink_x
            incr y $sink_y
        }
        set name clkbuf_split_[$net getName]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] $name]
        $buffer setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
        $buffer setPlacementStatus PLACED
        set far_net [odb::dbNet_create $block ${name}_net]
        $far_net setSigType CLOCK
        [$buffer findITerm A] connect [[$driver findITerm A] getNet]
        [$buffer findITerm Y] connect $far_net
        foreach entry $far {
            set iterm [lindex $entry 1]
            $iterm disconnect
            $iterm connect $far_net
        }
        dict set split_nets [$net getName] $net
        utl::info FLW 942 [format "top_eco: %s split, %d of %d registers to %s (%.1f ps of slew at TT)" [$net getName] \
            [llength $far] [llength $sinks] $name $worst]
    }

    # The latest regions first get the strongest tap that brings them earlier, which lowers the target for the rest.
    # BUFx2 buffers then go in series ahead of every early tap until it lies within 6 ps of the latest region,
    # counting what the region's own buffers added in the round before. A last buffer of a size between BUFx2 and
    # BUFx8 takes up the remainder.
    set sizes {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
        BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
    for {set round 0} {$round < 3} {incr round} {
        set latest [lindex [lsort -real -decreasing -stride 2 -index 1 $latency] 0]
        set tap_inst [[dict get $regions $latest] getInst]
        set original [[$tap_inst getMaster] getName]
        set best [list [dict get $latency $latest] $original]
        foreach master $sizes {
            $tap_inst swapMaster [[ord::get_db] findMaster $master]
            set value [region_latency [dict get $regions $latest] $tile_insertion]
            if {$value < [lindex $best 0] - 1} {
                set best [list $value $master]
            }
        }
        $tap_inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
        utl::info FLW 936 [format "top_eco: tap of %s from %s to %s, %.1f to %.1f ps" $latest $original [lindex $best 1] \
            [dict get $latency $latest] [lindex $best 0]]
        if {[lindex $best 1] eq $original} break
        set latency [region_latencies $regions $tile_insertion]
    }
    set target [tcl::mathfunc::max {*}[dict values $latency]]

    set padded 0
    set step {}
    for {set round 0} {$round < 4} {incr round} {
        set added 0
        set before_round $latency
        set counts {}
        dict for {region tap} $regions {
            set gap [expr {$target - [dict get $latency $region]}]
            set delay [expr {[dict exists $step $region] ? [dict get $step $region] : 22.0}]
            set count [expr {int(($gap - 6) / $delay + 0.5)}]
            if {$count < 1} continue
            for {set index 0} {$index < $count} {incr index} {
                insert_pad $tap BUFx2_ASAP7_75t_SL clk_eco_pad_${region}_$padded
                incr padded
                incr added
            }
            dict set counts $region $count
        }
        if {!$added} break
        set latency [latencies_read $regions $tile_insertion]
        dict for {region count} $counts {
            dict set step $region [expr {max(10.0, ([dict get $latency $region] - [dict get $before_round $region]) / $count)}]
        }
    }

    # last pad of a region still early, of the size that brings it nearest the target
    set trims {BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
    dict for {region tap} $regions {
        set gap [expr {$target - [dict get $latency $region]}]
        if {$gap < 6} continue
        set buffer [insert_pad $tap [lindex $trims 0] clk_eco_pad_${region}_$padded]
        incr padded
        if {$::spef_changed} {
            spef_read
        }
        set best ""
        foreach master $trims {
            $buffer swapMaster [[ord::get_db] findMaster $master]
            set value [region_latency $tap $tile_insertion]
            if {$best eq "" || abs($target - $value) < [lindex $best 0]} {
                set best [list [expr {abs($target - $value)}] $master $value]
            }
        }
        if {[lindex $best 0] < $gap} {
            $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]
        } else {
            set net [[$buffer findITerm Y] getNet]
            spef_move_pin [[$buffer findITerm A] getNet] [$buffer getName] [[$tap getInst] getName] A
            $tap disconnect
            $tap connect [[$buffer findITerm A] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
        }
    }
    utl::info FLW 935 "top_eco: $padded buffers ahead of the taps, target [format %.1f $target] ps"
} else {
    # The buffers that feed the two latest and the two earliest groups alone are resized, one cell a step and one
    # size up or down, by the step that lowers the score most, as long as no pin that the cell drives passes 50 ps of
    # slew at SS or the slew that it had (sign-off's clock slew bar is 60 ps at TT). The buffers' positions and wires
    # stay, so every step reads the extraction true.
    set sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
        BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
    set slew_limit 50.0
    set resized 0
    set groups [clock_groups $regions $tile_insertion]
    lassign [clock_spread $groups] spread score lows highs
    utl::info FLW 940 [format "top_eco: skew %.1f ps at SS before resizing, earliest in %s, latest in %s" $spread \
        [lindex $lows 0] [lindex $highs 0]]
    for {set round 0} {$round < 16} {incr round} {
        set best [list $score "" ""]
        foreach group [lsort -unique [concat [lrange $lows 0 1] [lrange $highs 0 1]]] {
            foreach inst [lindex [dict get $groups $group] 0] {
                set original [[$inst getMaster] getName]
                set index [lsearch -exact $sizes $original]
                if {$index < 0} continue
                set slew_bound [expr {max($slew_limit, [output_slew $inst])}]
                foreach master [list [lindex $sizes [expr {$index - 1}]] [lindex $sizes [expr {$index + 1}]]] {
                    if {$master eq ""} continue
                    $inst swapMaster [[ord::get_db] findMaster $master]
                    if {[output_slew $inst] <= $slew_bound} {
                        set trial [lindex [clock_spread [clock_groups $regions $tile_insertion]] 1]
                        if {$trial < [lindex $best 0] - 0.2} {
                            set best [list $trial $inst $master]
                        }
                    }
                }
                $inst swapMaster [[ord::get_db] findMaster $original]
            }
        }
        lassign $best value inst master
        if {$inst eq ""} break
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr resized
        set groups [clock_groups $regions $tile_insertion]
        set old_spread $spread
        lassign [clock_spread $groups] spread score lows highs
        utl::info FLW 938 [format "top_eco: %s to %s, skew %.1f to %.1f ps" [$inst getName] $master $old_spread $spread]
    }
    utl::info FLW 939 [format "top_eco: %d clock buffers resized, skew %.1f ps at SS, earliest in %s, latest in %s" \
        $resized $spread [lindex $lows 0] [lindex $highs 0]]
}
set latency [latencies_read $regions $tile_insertion]
dict for {region value} $latency {
    utl::info FLW 934 [format "top_eco: %s at %.1f ps after balancing" $region $value]
}

lassign [worst_hold] slack endpoint
utl::info FLW 930 [format "top_eco: worst hold before the repair %.1f ps at %s" $slack $endpoint]

# repair
# The margin covers the difference between the flow's extraction and sign-off's at the fast corner. Every cell
# that the repair leaves alone stays where it is, so only the new buffers are legalized.
repair_timing -setup -skip_pin_swap -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning -verbose

set touched {}
if {[info exists split_nets]} {
    set touched $split_nets
}
set locked {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
        && ![dict exists $moved $name]} {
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
utl::info FLW 931 "top_eco: $changed cells added, resized or moved, [dict size $touched] nets touched"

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
