# SRAM clock pins back on the register tree
# Each pin joins the leaf net whose buffer is nearest, so the SRAM is clocked with the registers around it. Leaves
# that reach only the tiles' clock pins are left out.
set block [ord::get_db_block]

proc clock_buffer {inst} {
    return [expr {[string match clkbuf_* [$inst getName]] || [string match delaybuf_* [$inst getName]]}]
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
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin net_name
    set inst [$block findInst $inst_name]
    set root [$block findNet $net_name]
    if {$inst eq "NULL" || $root eq "NULL"} {
        error "post_cts: $inst_name or net $net_name is gone"
    }
    set leaves [leaf_nets $root]
    if {![llength $leaves]} {
        error "post_cts: no leaf below $net_name for $inst_name/$pin"
    }
    set iterm [$inst findITerm $pin]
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
    $iterm connect $best
    utl::info FLW 922 [format "post_cts: %s/%s on %s, %.1f um from its buffer" $inst_name $pin [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# The port budgets' reference register is the one nearest the mean arrival when the constraints are read, so the
# wires are estimated first. Read without them, the constraints took a register about 30 ps from the fast corner's
# mean.
estimate_parasitics -placement
source flow/common/post_cts.tcl
