# scan_replace crashes on asap7, so the flip-flops are replaced by odb. SDFH has the pins of DFFHQN plus SE and
# SI, which swapMaster refuses, so each flip-flop is created again under its own name.
set block [ord::get_db_block]
set db [ord::get_db]

proc scan_net {block name} {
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

# flip-flops to replace
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
        lappend flops [list [$inst getName] SDFHx${drive}_ASAP7_75t_$flavour]
    } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $master]} {
        error "scan_insert: $master ([$inst getName]) has no scan equivalent"
    }
}
if {![llength $flops]} {
    error "scan_insert: no DFFHQN flip-flops found"
}
set flops [lsort -index 0 $flops]

# replacement
set scan_enable [scan_net $block scan_en]
foreach flop $flops {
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

# chains in name order until placement reorders them
set chains $::env(SCAN_CHAINS)
set count [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
    set previous [scan_net $block "scan_in\[$chain\]"]
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    foreach flop [lrange $flops $first $last] {
        set inst [$block findInst [lindex $flop 0]]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous [$output getNet]
    }

    # scan_out is tied low in the RTL: drop the tie and take the port to the chain's last flip-flop
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} {
        error "scan_insert: no port scan_out\[$chain\]"
    }
    set tie_net [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$tie_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie_net
        }
    }
}

utl::info FLW 901 "scan_insert: $count flip-flops in $chains chains"
