# Groups are port names or bus names, placed in the order given. Bus bits go from bit 0 upwards, west to east on a
# horizontal edge and south to north on a vertical one. Pins are spread evenly over the edge less the margin, each
# on its own track of the layer.
proc place_ports_on_edge {edge layer_name groups {margin 2.0}} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "place_ports_on_edge: no layer $layer_name"
    }
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]

    # ports of each group
    set bits {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
            dict lappend bits $base [list $index $name]
        } else {
            dict lappend bits $name [list 0 $name]
        }
    }
    set names {}
    foreach group $groups {
        if {![dict exists $bits $group]} {
            error "place_ports_on_edge: no port or bus $group"
        }
        foreach bit [lsort -integer -index 0 [dict get $bits $group]] {
            lappend names [lindex $bit 1]
        }
    }

    # tracks along the edge
    set grid [$block findTrackGrid $layer]
    if {$edge in {south north}} {
        set tracks [$grid getGridX]
        set low [expr {[$die xMin] + round($margin * $dbu)}]
        set high [expr {[$die xMax] - round($margin * $dbu)}]
    } else {
        set tracks [$grid getGridY]
        set low [expr {[$die yMin] + round($margin * $dbu)}]
        set high [expr {[$die yMax] - round($margin * $dbu)}]
    }
    set tracks [lmap track $tracks { expr {$track >= $low && $track <= $high ? $track : [continue]} }]
    set count [llength $names]
    if {$count > [llength $tracks]} {
        error "place_ports_on_edge: $count pins for [llength $tracks] tracks of $layer_name on the $edge edge"
    }

    set width [expr {[$layer getWidth] / double($dbu)}]
    set depth [expr {4 * [$layer getPitch] / double($dbu)}]
    set step [expr {[llength $tracks] / double($count)}]
    for {set position 0} {$position < $count} {incr position} {
        set track [lindex $tracks [expr {int(($position + 0.5) * $step)}]]
        set along [expr {$track / double($dbu)}]
        set inset [expr {$depth / 2}]
        switch $edge {
            south { set location [list $along [expr {[$die yMin] / double($dbu) + $inset}]]; set size [list $width $depth] }
            north { set location [list $along [expr {[$die yMax] / double($dbu) - $inset}]]; set size [list $width $depth] }
            west  { set location [list [expr {[$die xMin] / double($dbu) + $inset}] $along]; set size [list $depth $width] }
            east  { set location [list [expr {[$die xMax] / double($dbu) - $inset}] $along]; set size [list $depth $width] }
        }
        place_pin -pin_name [lindex $names $position] -layer $layer_name -location $location -pin_size $size
    }
}
