# SRAM clock pins back on the register tree
# Each SRAM gets a buffer of its own beside the buffer of the nearest register leaf, fed from the same net, so the
# SRAM is clocked with the registers around it. Hung on the leaf itself, the wire to the SRAM's pins made that leaf
# long, and its registers' clock pins reached 62 ps of slew at TT against 60. Leaves that reach only the tiles' clock
# pins are left out.
set block [ord::get_db_block]

# Buffers below the clock root, including those that repair_clock_nets put on long wires (wire*)
proc clock_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc register_leaf {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

proc leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set branches {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![clock_buffer $inst]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend branches [$output getNet]
                }
            }
        }
        if {[llength $branches]} {
            lappend pending {*}$branches
        } elseif {$net ne $root && [register_leaf $net]} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "post_cts: leaf net [$net getName] has no driver"
}

if {![info exists ::sram_clock_pins] || [llength $::sram_clock_pins] != 5} {
    error "post_cts: the SRAM clock pins taken off before the tree are not known"
}
set sram_nets {}
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin net_name
    set inst [$block findInst $inst_name]
    set root [$block findNet $net_name]
    if {$inst eq "NULL" || $root eq "NULL"} {
        error "post_cts: $inst_name or net $net_name is gone"
    }
    set iterm [$inst findITerm $pin]
    if {[dict exists $sram_nets $inst_name]} {
        $iterm connect [dict get $sram_nets $inst_name]
        utl::info FLW 922 "post_cts: $inst_name/$pin on [[dict get $sram_nets $inst_name] getName]"
        continue
    }
    set leaves [leaf_nets $root]
    if {![llength $leaves]} {
        error "post_cts: no leaf below $net_name for $inst_name/$pin"
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        set driver [leaf_driver $leaf]
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }

    # own buffer beside the leaf's, placed legally by the detailed placement below
    set leaf_buffer [leaf_driver $best]
    set index [dict size $sram_nets]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_${index}_clk]
    $buffer setLocation {*}[$leaf_buffer getLocation]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_sram_${index}_clk]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    dict set sram_nets $inst_name $net
    utl::info FLW 922 [format "post_cts: %s/%s on %s, beside %s %.1f um from the pin" $inst_name $pin [$net getName] \
        [$leaf_buffer getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# port registers near the mean arrival
# Sign-off holds every register that launches to an output or captures from an input within 44 ps of the mean
# arrival over the clk registers. The tree's buffers stay off the tiles, so the last level of the tree reaches the
# far ends of the narrow west band over up to 110 um of wire, and the input registers there came 40 ps late on
# average. A leaf buffer that clocks a port register 25 ps late or more is therefore fed from the level above its
# own. A port register still more than 30 ps off then moves to the leaf within 60 um whose arrival is nearest the
# mean.
source scripts/clock_latency.tcl
set_propagated_clock [all_clocks]
set leaves [leaf_nets [[$block findBTerm clk] getNet]]
set on_clk {}
foreach leaf $leaves {
    foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal]} {
            dict set on_clk [[$iterm getInst] getName] 1
        }
    }
}

# latencies of the top's clk registers by instance name, and their mean
proc clk_latencies {on_clk} {
    estimate_parasitics -placement
    set own {}
    dict for {pin latency} [register_latencies] {
        set inst [sta::sta_to_db_inst [[get_pins $pin] instance]]
        if {![[$inst getMaster] isBlock] && [dict exists $on_clk [$inst getName]]} {
            dict set own [$inst getName] $latency
        }
    }
    return [list $own [expr {[tcl::mathop::+ {*}[dict values $own]] / double([dict size $own])}]]
}

# Sign-off holds every register on a timed port path of clk to the skew bar, the scan chains' ends and the reset
# synchronizer included. scan_en is left out, since the flow's SDC leaves it free and it reaches every scan flop.
set port_registers [lsort -unique [lmap cell [concat \
    [get_fanin -to [get_ports {out_* scan_out*}] -startpoints_only -only_cells -flat] \
    [get_fanout -from [get_ports {in_* scan_in* rst_n}] -endpoints_only -only_cells -flat]] {sta::sta_to_db_inst $cell}]]

lassign [clk_latencies $on_clk] own mean
set late_leaves {}
foreach inst $port_registers {
    set name [$inst getName]
    if {[dict exists $own $name] && [dict get $own $name] - $mean >= 25} {
        set leaf_buffer [leaf_driver [[$inst findITerm CLK] getNet]]
        if {[clock_buffer $leaf_buffer]} {
            dict set late_leaves [$leaf_buffer getName] $leaf_buffer
        }
    }
}
dict for {name leaf_buffer} $late_leaves {
    set input [$leaf_buffer findITerm A]
    if {[catch {leaf_driver [$input getNet]} parent] || ![clock_buffer $parent]} continue
    set upper [[$parent findITerm A] getNet]
    utl::info FLW 926 "post_cts: $name fed from [$upper getName] in place of [[$input getNet] getName]"
    $input disconnect
    $input connect $upper
}

lassign [clk_latencies $on_clk] own mean
set moved 0
set distance_max [expr {60 * [$block getDbUnitsPerMicron]}]
foreach inst $port_registers {
    set name [$inst getName]
    if {![dict exists $own $name] || abs([dict get $own $name] - $mean) <= 30} continue
    lassign [$inst getLocation] x y
    set best ""
    foreach leaf $leaves {
        lassign [[leaf_driver $leaf] getLocation] driver_x driver_y
        if {abs($driver_x - $x) + abs($driver_y - $y) > $distance_max} continue
        foreach iterm [$leaf getITerms] {
            set load [[$iterm getInst] getName]
            if {[$iterm isInputSignal] && $load ne $name && [dict exists $own $load]} {
                set offset [expr {abs([dict get $own $load] - $mean)}]
                if {$best eq "" || $offset < $best_offset} {
                    set best $leaf
                    set best_offset $offset
                }
                break
            }
        }
    }
    if {$best eq "" || $best_offset > abs([dict get $own $name] - $mean) - 10} continue
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $best
    incr moved
    utl::info FLW 924 [format "post_cts: %s from %.1f ps to about %.1f ps off the mean of %.1f ps, on %s" $name \
        [expr {[dict get $own $name] - $mean}] $best_offset $mean [$best getName]]
}
utl::info FLW 925 "post_cts: [dict size $late_leaves] leaf buffers fed from a level up, $moved port registers moved"

# The port budgets' reference register is the one nearest the mean arrival when the constraints are read, so the
# wires are estimated first. Read without them, the constraints took a register about 30 ps from the fast corner's
# mean.
estimate_parasitics -placement
source flow/common/post_cts.tcl
