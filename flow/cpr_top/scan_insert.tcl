# The swap follows flow/common/scan_insert.tcl, which stops at any flip-flop without a scan equivalent. The top has
# seven of those on purpose: the reset synchronizer stages, the bridge's status flags and its send flag reset
# asynchronously, no scan flip-flop of the kit has an asynchronous reset, and they stay out of scan.
set block [ord::get_db_block]
set db [ord::get_db]
set non_scan {*reset_sync[/.]sync_stage_* u_apb_slave[/.]p_alive* u_apb_slave[/.]send* u_apb_core[/.]c_open*}

proc scan_port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_insert: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

# drop a tie whose net has no load left
proc release_tie {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
}

proc connect_input {iterm net} {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    release_tie $old
}

# flip-flops by clock domain
set flops [dict create clk {} pclk {}]
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$inst getName]
    set master_name [$master getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
        set clock_net [[$inst findITerm CLK] getNet]
        set clock [expr {$clock_net eq "NULL" ? "" : [lindex [lmap bterm [$clock_net getBTerms] {$bterm getName}] 0]}]
        if {![dict exists $flops $clock]} {
            error "scan_insert: $name is clocked by neither clk nor pclk"
        }
        dict lappend flops $clock [list $name SDFHx${drive}_ASAP7_75t_$flavour]
    } elseif {[llength [lmap pattern $non_scan {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
        lappend kept $name
    } elseif {[$master isSequential] && ![string match ICG* $master_name]} {
        error "scan_insert: $master_name ($name) has no scan equivalent"
    }
}
foreach pattern $non_scan {
    if {[lsearch -glob $kept $pattern] < 0} {
        error "scan_insert: no flip-flop matches the non-scan pattern $pattern"
    }
}

# replacement
set scan_enable [scan_port_net $block scan_en]
dict for {clock list} $flops {
    foreach flop $list {
        lassign $flop name scan_master
        set inst [$block findInst $name]
        set master [$db findMaster $scan_master]
        if {$master eq "NULL"} {
            error "scan_insert: no master $scan_master"
        }
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$inst findITerm $pin] connect $net
            }
        }
        [$inst findITerm SE] connect $scan_enable
    }
}

# The top's own chains 4 to 7 are stitched by location once the cells are placed (flow/cpr_top/scan_order.tcl).
# Chains in name order would tie distant units together and pull them across the die in global placement.

# Chains 0 to 3 pass through every tile, along the south row from west to east and back along the north row.
set tile_order {u_tile_4 u_tile_5 u_tile_6 u_tile_7 u_tile_3 u_tile_2 u_tile_1 u_tile_0}
foreach chain {0 1 2 3} {
    set previous [scan_port_net $block "scan_in\[$chain\]"]
    foreach name $tile_order {
        set tile [$block findInst $name]
        if {$tile eq "NULL"} {
            error "scan_insert: no tile $name"
        }
        connect_input [$tile findITerm "scan_in\[$chain\]"] $previous
        set output [$tile findITerm "scan_out\[$chain\]"]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "${name}_scan_out_$chain"]
        }
        set previous [$output getNet]
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie [$port getNet]
    $port disconnect
    $port connect $previous
    release_tie $tie
}

utl::info FLW 921 "scan_insert: [llength [dict get $flops clk]] clk and [llength [dict get $flops pclk]] pclk flip-flops swapped, [llength $kept] kept out of scan"
