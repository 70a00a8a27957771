# Chains 4 to 6 take the clk flip-flops and chain 7 the pclk ones, stitched by location as in the tile: each chain takes
# a vertical stripe of its flip-flops, runs up its west half and down its east half, in serpentine bins of four rows.
# A synchronizer's first stage is never the last flip-flop of a chain.
set block [ord::get_db_block]
set bin [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# the net behind the port buffer of a scan input
proc scan_beyond_buffers {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            return [scan_beyond_buffers [[$inst findITerm Y] getNet]]
        }
    }
    return $net
}

# the port of a scan output, or the input of the port buffer in front of it
proc scan_ahead_of_buffers {sink} {
    set net [$sink getNet]
    if {$net eq "NULL"} {
        return $sink
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            return [scan_ahead_of_buffers [$inst findITerm A]]
        }
    }
    return $sink
}

# drop a tie cell that drives nothing any more
proc scan_release_tie {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        set driver [$iterm getInst]
    }
    if {$driver ne "NULL" && [string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
    }
    if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
    }
}

# A scan port that meets its chain directly gets a buffer of its own beside the port, as buffer_ports gives the
# other ports. The buffer is placed at the port and legalized with the rest.
proc scan_port_buffer {block bterm} {
    set port_net [$bterm getNet]
    foreach iterm [$port_net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return
        }
    }
    set name [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_port_$name]
    set inner [odb::dbNet_create $block scan_port_${name}_net]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$port_net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $inner
    } else {
        $bterm disconnect
        $bterm connect $inner
        [$buffer findITerm Y] connect $inner
        [$buffer findITerm A] connect $port_net
    }
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
}

proc scan_serpentine {flops bin} {
    set half [expr {[llength $flops] / 2}]
    set order {}
    foreach leg [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] direction {up down} {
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
    return $order
}

proc scan_stitch {block chain order} {
    set first_stages [lmap inst $order {expr {[string match {*_sync[/.]sync_stage_1*} [$inst getName]] ? $inst : [continue]}}]
    if {[llength $first_stages] && [lindex $order end] in $first_stages} {
        set order [concat $first_stages [lmap inst $order {expr {$inst in $first_stages ? [continue] : $inst}}]]
    }
    scan_port_buffer $block [$block findBTerm "scan_in\[$chain\]"]
    scan_port_buffer $block [$block findBTerm "scan_out\[$chain\]"]
    set previous [scan_beyond_buffers [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    foreach inst $order {
        set input [$inst findITerm SI]
        set old [$input getNet]
        $input disconnect
        $input connect $previous
        scan_release_tie $old
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous [$output getNet]
    }
    set sink [scan_ahead_of_buffers [$block findBTerm "scan_out\[$chain\]"]]
    set old [$sink getNet]
    if {$old ne $previous} {
        $sink disconnect
        $sink connect $previous
        scan_release_tie $old
    }
}

# scan flip-flops by clock
set flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set clock ""
    if {$clock_net ne "NULL"} {
        foreach bterm [$clock_net getBTerms] {
            set clock [$bterm getName]
        }
    }
    if {![dict exists $flops $clock]} {
        error "scan_order: [$inst getName] is clocked by neither clk nor pclk"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $inst $x $y]
}

set clk_flops [lsort -integer -index 1 [dict get $flops clk]]
set count [llength $clk_flops]
foreach chain {4 5 6} part {0 1 2} {
    set stripe [lrange $clk_flops [expr {$part * $count / 3}] [expr {($part + 1) * $count / 3 - 1}]]
    scan_stitch $block $chain [scan_serpentine $stripe $bin]
}
scan_stitch $block 7 [scan_serpentine [lsort -integer -index 1 [dict get $flops pclk]] $bin]

utl::info FLW 923 "scan_order: $count clk flip-flops in chains 4 to 6, [llength [dict get $flops pclk]] pclk flip-flops in chain 7"
