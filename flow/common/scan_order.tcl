# Chains are stitched again by location once the cells are placed. Each chain takes a vertical stripe of the core
# in the order of the scan pins, runs up its west half and down its east half, so that both of its ends lie at the
# south edge next to scan_in and scan_out.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set bin [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# the net behind the port buffer of a scan input
proc beyond_buffers {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            return [beyond_buffers [[$inst findITerm Y] getNet]]
        }
    }
    return $net
}

# the port of a scan output, or the input of the port buffer in front of it
proc ahead_of_buffers {sink} {
    set net [$sink getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            return [ahead_of_buffers [$inst findITerm A]]
        }
    }
    return $sink
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]

for {set chain 0} {$chain < $chains} {incr chain} {
    set stripe [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set half [expr {[llength $stripe] / 2}]

    # up the west half, down the east half, in serpentine bins of four rows
    set order {}
    foreach leg [list [lrange $stripe 0 [expr {$half - 1}]] [lrange $stripe $half end]] direction {up down} {
        set keyed {}
        foreach flop $leg {
            lassign $flop inst x y
            set row [expr {$y / $bin}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $inst [expr {$direction eq "up" ? $row : -$row}] $along]
        }
        foreach flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
            lappend order [lindex $flop 0]
        }
    }

    set previous [beyond_buffers [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    foreach inst $order {
        set input [$inst findITerm SI]
        $input disconnect
        $input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    set sink [ahead_of_buffers [$block findBTerm "scan_out\[$chain\]"]]
    if {[$sink getNet] ne $previous} {
        $sink disconnect
        $sink connect $previous
    }
}

utl::info FLW 902 "scan_order: $count flip-flops restitched by location in $chains chains"
