# Routed length by layer, vias and driver of clock nets, read from a routed database. Run in openroad with
# LEAF_ODB (a routed .odb) and LEAF_PATTERN (a glob of net names, for example clknet_leaf_*). Prints one LEAF line
# a net and fails on a missing database, a pattern that matches no net, or a matched net without routed wire.
proc leaf_wires {} {
    foreach name {LEAF_ODB LEAF_PATTERN} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "$name is not set"
        }
    }
    if {![file exists $::env(LEAF_ODB)]} {
        error "no file $::env(LEAF_ODB)"
    }
    read_db $::env(LEAF_ODB)
    set block [ord::get_db_block]
    set count 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {![string match $::env(LEAF_PATTERN) $name]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            error "$name has no routed wire"
        }
        # dbWireDecoder op codes: 0 path, 1 junction, 2 short, 3 virtual wire, 4 point, 5 point with extension,
        # 6 via, 7 tech via, 12 end
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        array unset length
        array unset vias
        set layer ""
        set last {}
        while {1} {
            set op [$decoder next]
            if {$op == 12} {
                break
            }
            if {$op <= 3} {
                set layer [[$decoder getLayer] getName]
                set last {}
            } elseif {$op == 4 || $op == 5} {
                set point [$decoder getPoint]
                if {[llength $last]} {
                    set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                    set length($layer) [expr {[info exists length($layer)] ? $length($layer) + $step : $step}]
                }
                set last [lrange $point 0 1]
            } elseif {$op == 6 || $op == 7} {
                set via [expr {$op == 7 ? [[$decoder getTechVia] getName] : [[$decoder getVia] getName]}]
                set vias($via) [expr {[info exists vias($via)] ? $vias($via) + 1 : 1}]
                set layer [[$decoder getLayer] getName]
                set last {}
            }
        }
        set driver "none"
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
                set driver "[$inst getName] [[$inst getMaster] getName]"
            } else {
                incr sinks
            }
        }
        set dbu [$block getDbUnitsPerMicron]
        set out "LEAF $name sinks $sinks driver {$driver}"
        foreach name [lsort [array names length]] {
            append out " $name [format %.2f [expr {double($length($name)) / $dbu}]]"
        }
        foreach name [lsort [array names vias]] {
            append out " $name $vias($name)"
        }
        puts $out
        incr count
    }
    if {$count == 0} {
        error "no net matches $::env(LEAF_PATTERN)"
    }
    puts "LEAF nets $count"
}

if {[catch leaf_wires message]} {
    puts "FAIL report_leaf_wires: $message"
    exit 1
}
exit 0
