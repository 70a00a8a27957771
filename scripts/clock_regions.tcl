# The top's clock regions: one tap each, below which the builder grew the leaf trees. Shared by the balance after the
# tree (flow/cpr_top/post_cts.tcl) and the balances on the routed top (scripts/top_eco.tcl). Times are in ps at the
# corner whose timing is loaded, late arrivals.

proc clock_buffer_cell {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# the 19 taps by region name (the tap's name without clk_tap_), each as the tap's input pin
proc clock_regions {} {
    set regions {}
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
        [[ord::get_db_block] getInsts]] {
        if {[string match clk_tap_* [$inst getName]]} {
            dict set regions [string range [$inst getName] 8 end] [$inst findITerm A]
        }
    }
    if {[dict size $regions] != 19} {
        error "clock_regions: found [dict size $regions] clock taps, not 19"
    }
    return $regions
}

proc clock_sink_arrival {iterm} {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set arrival [get_property [sta::find_pin $name] arrival_max_rise]
    if {$arrival eq ""} {
        error "clock_regions: $name has no clock arrival"
    }
    return $arrival
}

# Every clock sink behind a tap, as {pin arrival}; a tile's registers at the arrival on its clock pin plus the
# tile's own insertion delay.
proc region_sinks {tap tile_insertion} {
    set sinks {}
    set pending [list [[[$tap getInst] findITerm Y] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[clock_buffer_cell $inst]} {
                if {[[$inst findITerm Y] getNet] ne "NULL"} {
                    lappend pending [[$inst findITerm Y] getNet]
                }
            } elseif {[$master getName] eq "cpr_tile"} {
                lappend sinks [list $iterm [expr {[clock_sink_arrival $iterm] + $tile_insertion}]]
            } elseif {[$master isSequential] || [$master isBlock]} {
                lappend sinks [list $iterm [clock_sink_arrival $iterm]]
            }
        }
    }
    if {![llength $sinks]} {
        error "clock_regions: no clock sink behind [[$tap getInst] getName]"
    }
    return $sinks
}

# mean late arrival of the sinks behind a tap
proc region_latency {tap tile_insertion} {
    set arrivals {}
    foreach sink [region_sinks $tap $tile_insertion] {
        lappend arrivals [lindex $sink 1]
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

proc region_latencies {regions tile_insertion} {
    set latency {}
    dict for {region tap} $regions {
        dict set latency $region [region_latency $tap $tile_insertion]
    }
    return $latency
}
