# Scan links are repaired for hold to SCAN_HOLD_MARGIN and every other path to HOLD_SLACK_MARGIN. A link is a scan
# flip-flop's SI driven, through buffers only, from the QN of another scan flip-flop on the same clock net, so both
# ends share the clock up to one leaf and their skew is that leaf's wire alone.

proc scan_link_source {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return $driver
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc scan_link_pins {} {
    set links {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set source [scan_link_source [[$inst findITerm SI] getNet]]
        if {$source eq "" || [[$source getMTerm] getName] ne "QN"} continue
        set from [$source getInst]
        if {![string match SDFH* [[$from getMaster] getName]]} continue
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL" || [[$from findITerm CLK] getNet] ne $clock} continue
        set pin [sta::find_pin [$inst getName]/SI]
        if {$pin eq "NULL" || $pin eq ""} {
            error "hold_margins: no timing pin [$inst getName]/SI"
        }
        lappend links $pin
    }
    if {![llength $links]} {
        error "hold_margins: no scan link found"
    }
    return $links
}

proc report_slack_ps {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    utl::info FLW 950 [format "hold_margins: %s, setup %.1f ps, hold %.1f ps" $label $setup $hold]
}

# $parasitics is the estimate_parasitics option of the stage
proc repair_with_margins {parasitics} {
    foreach name {HOLD_SLACK_MARGIN SCAN_HOLD_MARGIN} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "hold_margins: $name is not set"
        }
    }
    if {$::env(SCAN_HOLD_MARGIN) > $::env(HOLD_SLACK_MARGIN)} {
        error "hold_margins: the scan margin $::env(SCAN_HOLD_MARGIN) exceeds the functional $::env(HOLD_SLACK_MARGIN)"
    }
    set links [scan_link_pins]
    utl::info FLW 951 "hold_margins: [llength $links] scan links held to $::env(SCAN_HOLD_MARGIN) ps, other paths to $::env(HOLD_SLACK_MARGIN) ps"

    # setup and the functional margin, links out of the hold repair
    set_false_path -hold -to $links
    estimate_parasitics $parasitics
    repair_timing_helper
    unset_path_exceptions -hold -to $links
    estimate_parasitics $parasitics
    report_slack_ps "after setup and functional hold"

    # the links to their own margin; setup keeps the slack that the first pass left it
    set setup_floor [expr {min(max([sta::time_sta_ui [sta::worst_slack_cmd max]], 0.0), $::env(SCAN_SETUP_GUARD))}]
    repair_timing -hold -hold_margin $::env(SCAN_HOLD_MARGIN) -setup_margin $setup_floor -verbose
    estimate_parasitics $parasitics
    report_slack_ps "after scan link hold"
}
