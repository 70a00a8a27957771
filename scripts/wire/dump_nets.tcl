proc dump_nets {} {
    foreach name {WIRE_ODB WIRE_OUT} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "$name is not set"
        }
    }
    if {![file exists $::env(WIRE_ODB)]} {
        error "no file $::env(WIRE_ODB)"
    }
    read_db $::env(WIRE_ODB)
    set block [ord::get_db_block]
    set out [open $::env(WIRE_OUT) w]
    puts $out "units\t[$block getDbUnitsPerMicron]"
    set die [$block getDieArea]
    puts $out "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"

    # macros
    set tiles 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set box [$inst getBBox]
        puts $out "macro\t[$inst getName]\t[$master getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
        if {[$master getName] eq "cpr_tile"} {
            incr tiles
        }
    }
    if {$tiles != 8} {
        error "$tiles tiles in $::env(WIRE_ODB)"
    }

    # placed cells, without fill and taps
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            continue
        }
        set box [$inst getBBox]
        puts $out "cell\t[$inst getName]\t[$master getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
    }

    # nets and their pins
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        puts $out "net\t[$net getName]\t[$net getSigType]"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
                error "[$inst getName] is not placed"
            }
            set master [$inst getMaster]
            set mterm [$iterm getMTerm]
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                set box [$inst getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            puts $out "pin\t[$inst getName]\t[$master getName]\t[$master getType]\t[$mterm getName]\t[$mterm getIoType]\t$x\t$y"
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            puts $out "port\t[$bterm getName]\t[$bterm getIoType]\t[expr {([$box xMin] + [$box xMax]) / 2}]\t[expr {([$box yMin] + [$box yMax]) / 2}]"
        }
        incr count
    }
    puts $out "nets\t$count"
    close $out
    puts "dump_nets: $count nets of $::env(WIRE_ODB) in $::env(WIRE_OUT)"
}

if {[catch dump_nets message]} {
    puts "FAIL dump_nets: $message"
    puts $::errorInfo
    exit 1
}
exit 0
