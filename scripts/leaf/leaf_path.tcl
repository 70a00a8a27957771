# Routed path of one net from its driver to one sink: the wire length and resistance on each layer and the vias on
# each cut layer, from the routed database's wire. Run in openroad with LEAF_ODB, LEAF_NET, LEAF_SINK (instance/pin),
# LEAF_RULES (OpenRCX rules, for the wire resistance of each layer) and LEAF_CUTS (cut layer and ohms, in pairs).
proc require {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

# ohm per um of each metal layer, from the rules' resistance table at the layer's first width
proc rule_resistance {path} {
    set stream [open $path]
    set metal ""
    set found {}
    while {[gets $stream line] >= 0} {
        if {[regexp {^Metal (\d+) RESOVER 0$} $line -> metal]} {
            continue
        }
        if {$metal ne "" && [regexp {^END DIST} $line]} {
            if {![dict exists $found M$metal]} {
                error "no resistance for M$metal in $path"
            }
            set metal ""
            continue
        }
        if {$metal ne "" && [llength $line] == 4 && [string is double -strict [lindex $line 3]]} {
            # the table gives ohm per nm
            set ohms [expr {[lindex $line 3] * 1000.0}]
            if {[dict exists $found M$metal] && abs([dict get $found M$metal] - $ohms) > 1e-9} {
                error "M$metal resistance varies with spacing in $path"
            }
            dict set found M$metal $ohms
        }
    }
    close $stream
    if {![dict size $found]} {
        error "no resistance table in $path"
    }
    return $found
}

proc leaf_path {} {
    foreach file [list [require LEAF_ODB] [require LEAF_RULES]] {
        if {![file exists $file]} {
            error "no file $file"
        }
    }
    set wire_ohms [rule_resistance $::env(LEAF_RULES)]
    set cut_ohms [require LEAF_CUTS]
    read_db $::env(LEAF_ODB)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set net [$block findNet [require LEAF_NET]]
    if {$net eq "NULL"} {
        error "no net $::env(LEAF_NET)"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "$::env(LEAF_NET) has no routed wire"
    }

    # The router stores each wire piece and via as a path of its own, joined to the rest only where points meet, so
    # every segment is split at each end point and via that lies on it.
    set segments {}
    set vias {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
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
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $last] && $point ne $last} {
                lappend segments [list $layer $last $point]
            }
            set last $point
        } elseif {$op == 6 || $op == 7} {
            set below $layer
            set layer [[$decoder getLayer] getName]
            if {![llength $last]} {
                error "via without a point on $::env(LEAF_NET)"
            }
            lappend vias [list $below $layer $last]
        }
    }
    set tech [ord::get_db_tech]
    array set points {}
    foreach segment $segments {
        lassign $segment layer a b
        lappend points($layer) $a $b
    }
    foreach via $vias {
        lassign $via below above at
        lappend points($below) $at
        lappend points($above) $at
    }
    array set edges {}
    foreach segment $segments {
        lassign $segment layer a b
        lassign $a ax ay
        lassign $b bx by
        set inner {}
        foreach point [lsort -unique $points($layer)] {
            lassign $point x y
            if {$x >= min($ax, $bx) && $x <= max($ax, $bx) && $y >= min($ay, $by) && $y <= max($ay, $by)
                && ($ax == $bx ? $x == $ax : $y == $ay)} {
                lappend inner [list [expr {abs($x - $ax) + abs($y - $ay)}] $point]
            }
        }
        set previous {}
        foreach item [lsort -integer -index 0 $inner] {
            set point [lindex $item 1]
            if {[llength $previous]} {
                set step [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
                set u [list {*}$previous $layer]
                set v [list {*}$point $layer]
                lappend edges($u) [list $v $layer [expr {double($step) / $dbu}]]
                lappend edges($v) [list $u $layer [expr {double($step) / $dbu}]]
            }
            set previous $point
        }
    }
    foreach via $vias {
        lassign $via below above at
        set low [expr {min([[$tech findLayer $below] getRoutingLevel], [[$tech findLayer $above] getRoutingLevel])}]
        set u [list {*}$at $below]
        set v [list {*}$at $above]
        lappend edges($u) [list $v V$low 0]
        lappend edges($v) [list $u V$low 0]
    }
    set total 0.0
    foreach segment $segments {
        lassign $segment layer a b
        set total [expr {$total + abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    }
    puts [format "PATH net %s segments %d vias %d wire_um %.2f" $::env(LEAF_NET) [llength $segments] [llength $vias] \
        [expr {$total / $dbu}]]

    # pin nodes: wire nodes on M1 inside the pin's box
    set driver {}
    set sink {}
    foreach iterm [$net getITerms] {
        # instance names keep the escapes of the netlist
        set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set box [$iterm getBBox]
        set nodes {}
        foreach node [array names edges] {
            lassign $node x y on
            if {$on eq "M1" && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                lappend nodes $node
            }
        }
        if {$iterm eq [$net getFirstOutput]} {
            set driver $nodes
        }
        if {$name eq [require LEAF_SINK]} {
            set sink $nodes
        }
    }
    if {![llength $driver] || ![llength $sink]} {
        error "no wire node on the pin of the driver or of $::env(LEAF_SINK)"
    }

    # least resistance from the driver's nodes
    array set distance {}
    array set from {}
    set queue {}
    foreach node $driver {
        set distance($node) 0.0
        lappend queue [list 0.0 $node]
    }
    while {[llength $queue]} {
        set queue [lsort -real -index 0 $queue]
        lassign [lindex $queue 0] ohms node
        set queue [lrange $queue 1 end]
        if {$ohms > $distance($node)} {
            continue
        }
        foreach edge $edges($node) {
            lassign $edge other kind length
            if {[string match V* $kind]} {
                if {![dict exists $cut_ohms $kind]} {
                    error "no resistance given for $kind"
                }
                set step [dict get $cut_ohms $kind]
            } else {
                if {![dict exists $wire_ohms $kind]} {
                    error "no resistance for $kind"
                }
                set step [expr {$length * [dict get $wire_ohms $kind]}]
            }
            if {![info exists distance($other)] || $ohms + $step < $distance($other)} {
                set distance($other) [expr {$ohms + $step}]
                set from($other) [list $node $kind $length $step]
                lappend queue [list $distance($other) $other]
            }
        }
    }
    set best ""
    foreach node $sink {
        if {[info exists distance($node)] && ($best eq "" || $distance($node) < $distance($best))} {
            set best $node
        }
    }
    if {$best eq ""} {
        error "$::env(LEAF_SINK) is not reached from the driver"
    }

    array set path_length {}
    array set path_ohms {}
    array set path_count {}
    set node $best
    while {[info exists from($node)]} {
        lassign $from($node) node kind step_length step_ohms
        set path_ohms($kind) [expr {[info exists path_ohms($kind)] ? $path_ohms($kind) + $step_ohms : $step_ohms}]
        if {[string match V* $kind]} {
            incr path_count($kind)
        } else {
            set path_length($kind) [expr {[info exists path_length($kind)] ? $path_length($kind) + $step_length : $step_length}]
        }
    }
    foreach kind [lsort [array names path_ohms]] {
        if {[string match V* $kind]} {
            puts [format "PATH %s vias %d ohm %.0f" $kind $path_count($kind) $path_ohms($kind)]
        } else {
            puts [format "PATH %s um %.2f ohm %.0f" $kind $path_length($kind) $path_ohms($kind)]
        }
    }
    puts [format "PATH total ohm %.0f to %s" $distance($best) $::env(LEAF_SINK)]
}

if {[catch leaf_path message]} {
    puts "FAIL leaf_path: $message"
    exit 1
}
exit 0
