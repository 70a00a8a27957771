set block [ord::get_db_block]
source scripts/clock_latency.tcl
source scripts/clock_regions.tcl

proc register_leaf {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

# the nets below a root whose loads are registers, and the register clock pins below it
proc leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set branches {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![clock_buffer_cell $inst]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend branches [$output getNet]
                }
            }
        }
        if {[llength $branches]} {
            lappend pending {*}$branches
        } elseif {[register_leaf $net]} {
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
    error "post_cts: net [$net getName] has no driver"
}

# SRAM clock pins on the east band's tree
# Each SRAM gets a buffer of its own beside the buffer of the nearest leaf, fed from the same net. Hung on the leaf
# itself, the wire to the SRAM's pins made that leaf long, and its registers' clock pins reached 62 ps of slew at TT
# against 60.
if {![info exists ::sram_clock_pins] || [llength $::sram_clock_pins] != 5} {
    error "post_cts: the SRAM clock pins taken off before the tree are not known"
}
set east_leaves {}
foreach region {east_south east_middle east_north} {
    set root [$block findNet clk_tap_${region}_net]
    if {$root eq "NULL"} {
        error "post_cts: no net clk_tap_${region}_net"
    }
    lappend east_leaves {*}[leaf_nets $root]
}
if {![llength $east_leaves]} {
    error "post_cts: no leaf below the east band's taps"
}
set sram_nets {}
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "post_cts: $inst_name is gone"
    }
    set iterm [$inst findITerm $pin]
    if {[dict exists $sram_nets $inst_name]} {
        $iterm connect [dict get $sram_nets $inst_name]
        utl::info FLW 922 "post_cts: $inst_name/$pin on [[dict get $sram_nets $inst_name] getName]"
        continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach leaf $east_leaves {
        lassign [[leaf_driver $leaf] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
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

# east band leaves
# The builder's leaves of up to 60 registers route on M2 and M3 among the east band's registers, where the tree's wire
# estimate takes M5. On run b714098595a6-54f336df7485-eco-56c9f55b5ceb-trim-e4f271c4171b the east band's 60-register
# leaves routed 1,004 to 1,689 ohm to their farthest register and read 36 to 50 ps of clock slew at TT, from buffers
# whose own output read 13 to 25 ps, and the tile's leaves of 30 registers routed at most 1,345 ohm and 29.9 ps. Every
# east band leaf is cut into groups of at most EAST_LEAF_REGISTERS along the longer side of its box, and each group
# but the one nearest the leaf buffer gets a copy of that buffer at its centre, fed from the buffer's own input.
set leaf_limit $::env(EAST_LEAF_REGISTERS)
set east_splits 0
foreach leaf $east_leaves {
    set sinks {}
    foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
            lappend sinks $iterm
        }
    }
    set groups [expr {int(ceil([llength $sinks] / double($leaf_limit)))}]
    if {$groups < 2} continue
    set driver [leaf_driver $leaf]
    set xs [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set ranked [lsort -integer -index 0 [lmap iterm $sinks {list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]]
    set size [expr {int(ceil([llength $ranked] / double($groups)))}]
    lassign [$driver getLocation] driver_x driver_y
    set chunks {}
    for {set start 0} {$start < [llength $ranked]} {incr start $size} {
        set members [lmap entry [lrange $ranked $start [expr {$start + $size - 1}]] {lindex $entry 1}]
        set x [expr {[tcl::mathop::+ {*}[lmap iterm $members {lindex [[$iterm getInst] getLocation] 0}]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap iterm $members {lindex [[$iterm getInst] getLocation] 1}]] / [llength $members]}]
        lappend chunks [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $members]
    }
    set chunks [lsort -integer -index 0 $chunks]
    foreach chunk [lrange $chunks 1 end] {
        lassign $chunk distance x y members
        set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_east_leaf_$east_splits]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block clknet_east_leaf_${east_splits}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[$driver findITerm A] getNet]
        [$buffer findITerm Y] connect $net
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $net
        }
        incr east_splits
    }
    utl::info FLW 952 [format "post_cts: %s cut into %d leaves of at most %d of its %d registers" [$leaf getName] \
        [llength $chunks] $size [llength $sinks]]
}
utl::info FLW 952 "post_cts: $east_splits leaf buffers added in the east band"

# regions and their taps
# A tile's registers are counted at the arrival on its clock pin plus the tile's own insertion delay from its slow
# view.
set tile_insertion [clock_tree_insertion $::env(CPR_TILE_VIEWS)/cpr_tile_slow.lib]
set regions [clock_regions]

# pad the early regions
# Buffers go in series ahead of a region's tap until its mean arrival is within 8 ps of the latest region's before
# padding. A BUFx2 ahead of a tap adds about 20 ps at SS. The first round counts 25 ps a buffer, later rounds what
# the region's own buffers added. A round adds a buffer wherever the remaining gap is at least two thirds of one,
# so that no region passes the latest by more than about 7 ps.
set pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set_propagated_clock [all_clocks]
set padded 0
set step {}
set before {}
for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set latency {}
    dict for {region tap} $regions {
        dict set latency $region [region_latency $tap $tile_insertion]
    }
    if {$round == 0} {
        set target [tcl::mathfunc::max {*}[dict values $latency]]
        dict for {region value} $latency {
            utl::info FLW 928 [format "post_cts: %s at %.1f ps before padding" $region $value]
        }
    }
    set added 0
    dict for {region tap} $regions {
        set gap [expr {$target - [dict get $latency $region]}]
        if {[dict exists $before $region]} {
            lassign [dict get $before $region] old_latency count
            dict set step $region [expr {max(8.0, ([dict get $latency $region] - $old_latency) / $count)}]
        }
        set delay [expr {[dict exists $step $region] ? [dict get $step $region] : 25.0}]
        set count [expr {int($gap / $delay + 0.35)}]
        dict unset before $region
        if {$gap <= 8 || $count < 1} continue
        dict set before $region [list [dict get $latency $region] $count]
        lassign [[$tap getInst] getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            set name clk_pad_${region}_$padded
            set buffer [odb::dbInst_create $block $pad_master $name]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block ${name}_net]
            $net setSigType CLOCK
            [$buffer findITerm A] connect [$tap getNet]
            [$buffer findITerm Y] connect $net
            $tap disconnect
            $tap connect $net
            incr padded
            incr added
        }
    }
    utl::info FLW 928 [format "post_cts: round %d, target %.1f ps, %d buffers added" $round $target $added]
    if {!$added} break
}
# trim the taps
# A pad buffer moves a region by 20 to 30 ps, so the last gap of each region is closed by the tap's drive strength:
# weaker taps for regions still early, a stronger one for a region past the target.
set trims {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
    BUFx4f_ASAP7_75t_SL}
estimate_parasitics -placement
dict for {region entry} $regions {
    set first [lindex $entry 0]
    set inst [$first getInst]
    if {![string match clk_tap_* [$inst getName]]} continue
    set value [region_latency $entry $tile_insertion]
    if {$value > $target + 4} {
        set candidates {BUFx24_ASAP7_75t_SL}
    } elseif {$value < $target - 4} {
        set candidates [lrange $trims 1 end]
    } else {
        continue
    }
    set best [list [expr {abs($value - $target)}] [[$inst getMaster] getName]]
    foreach name $candidates {
        $inst swapMaster [[ord::get_db] findMaster $name]
        estimate_parasitics -placement
        set trial [region_latency $entry $tile_insertion]
        if {abs($trial - $target) < [lindex $best 0]} {
            set best [list [expr {abs($trial - $target)}] $name]
        }
        if {$trial >= $target - 4} break
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    utl::info FLW 930 [format "post_cts: tap of %s as %s, %.1f ps from the target" $region [lindex $best 1] \
        [lindex $best 0]]
}
estimate_parasitics -placement
dict for {region entry} $regions {
    dict set latency $region [region_latency $entry $tile_insertion]
}
dict for {region value} $latency {
    utl::info FLW 929 [format "post_cts: %s at %.1f ps (slow corner, late, placement parasitics)" $region $value]
}

# repair
# Port budgets count from the mean clock arrival at the registers, which exists only once the tree is built, so the
# constraints are read again here and timing is repaired after that instead of inside the stock CTS step. The
# budgets' reference register is the one nearest the mean arrival when the constraints are read, so the wires are
# estimated first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(CPR_SDC)
source flow/cpr_top/hold_margins.tcl
repair_with_margins -placement
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_metrics 4 "cts after repair"
