proc fail {message} {
    puts "GATE_POWER FAIL $::env(GATE_POWER_LEVEL) $::env(GATE_POWER_CORNER): $message"
    exit 1
}

proc power_line {label group values} {
    foreach value $values {
        if {![string is double -strict $value] || [string match -nocase *nan* $value]} {
            fail "no power figure for $group ($value)"
        }
    }
    lassign $values internal switching leakage total
    puts [format "GATE_POWER %s %s %s %s internal_mw %.4f switching_mw %.4f leakage_mw %.5f total_mw %.4f" \
        $::env(GATE_POWER_LEVEL) $::env(GATE_POWER_CORNER) $label $group [expr {$internal * 1e3}] \
        [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
}

proc sum_instances {instances} {
    set sum {0.0 0.0 0.0 0.0}
    foreach instance $instances {
        set power [sta::instance_power $instance [sta::cmd_scene]]
        set sum [lmap a $sum b $power {expr {$a + $b}}]
    }
    return $sum
}

# A macro pin has no supply in its Liberty view, so OpenSTA counts no switching power on the nets that the macros
# drive. It is added here from the net's capacitance and the annotated activity.
proc macro_output_switching {instances} {
    set switching 0.0
    foreach instance $instances {
        foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
            set net [$pin net]
            if {$net eq "NULL"} {
                continue
            }
            set capacitance [sta::Net_capacitance $net [sta::cmd_scene] max]
            set density [lindex [get_property $pin activity] 0]
            set switching [expr {$switching + 0.5 * $capacitance * $::voltage * $::voltage * $density}]
        }
    }
    return $switching
}

proc report_groups {label} {
    set result [sta::design_power [sta::cmd_scene]]
    if {[llength $result] != 24} {
        fail "design_power gave [llength $result] values"
    }
    set extra 0.0
    set groups [list sram $::srams]
    if {[llength $::tiles]} {
        lappend groups tile_nets $::tiles
    }
    foreach {group instances} $groups {
        lassign [sum_instances $instances] internal switching leakage total
        set added [macro_output_switching $instances]
        set extra [expr {$extra + $added}]
        power_line $label $group [list $internal [expr {$switching + $added}] $leakage [expr {$total + $added}]]
    }
    power_line $label clock_tree [lrange $result 12 15]
    power_line $label registers [lrange $result 4 7]
    power_line $label logic [lrange $result 8 11]
    lassign [lrange $result 0 3] internal switching leakage total
    power_line $label total [list $internal [expr {$switching + $extra}] $leakage [expr {$total + $extra}]]
}

# Copy of a macro's Liberty view without its timing groups. OpenSTA sets the activity of a pin while it propagates
# from the roots of the timing graph, and it never reaches a macro output behind a clock-to-output arc nor the logic
# that only such outputs feed, annotated or not. Without the arcs the outputs are roots.
proc untimed_view {library folder} {
    set stream [open $library]
    set text [read $stream]
    close $stream
    set kept {}
    set depth 0
    foreach line [split $text \n] {
        if {$depth == 0 && [regexp {^\s*timing\s*\(\s*\)\s*\{\s*$} $line]} {
            set depth 1
            continue
        }
        if {$depth} {
            incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
            if {$depth < 0} {
                fail "unbalanced timing group in $library"
            }
            continue
        }
        lappend kept $line
    }
    if {$depth} {
        fail "unclosed timing group in $library"
    }
    set copy [file join $folder [file rootname [file tail $library]]_untimed.lib]
    set stream [open $copy w]
    puts -nonewline $stream [join $kept \n]
    close $stream
    return $copy
}

proc examples {names} {
    set shown [lrange [lsort $names] 0 4]
    if {[llength $names] > 5} {
        lappend shown "..."
    }
    return [join $shown {, }]
}

# inputs
foreach name {GATE_POWER_LEVEL GATE_POWER_CORNER GATE_POWER_VARS GATE_POWER_ODB GATE_POWER_SPEF GATE_POWER_SDC
              GATE_POWER_ACTIVITY} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "GATE_POWER FAIL: $name is not set"
        exit 1
    }
}
foreach name {GATE_POWER_VARS GATE_POWER_ODB GATE_POWER_SPEF GATE_POWER_SDC} {
    if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
        fail "no file $::env($name)"
    }
}
foreach path $::env(GATE_POWER_ACTIVITY) {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "no activity file $path"
    }
}

# The activity must come from the netlist written with this database.
set netlist [file join [file dirname $::env(GATE_POWER_ODB)] 6_final.v]
if {[catch {lindex [exec sha256sum $netlist] 0} netlist_digest]} {
    fail "cannot read $netlist: $netlist_digest"
}

# libraries
source $::env(GATE_POWER_VARS)
switch $::env(GATE_POWER_CORNER) {
    TT { set libraries $::env(TC_NLDM_LIB_FILES) }
    SS { set libraries $::env(WC_NLDM_LIB_FILES) }
    default { fail "no corner $::env(GATE_POWER_CORNER)" }
}
if {[info exists ::env(GATE_POWER_MACRO_LIBS)] && $::env(GATE_POWER_MACRO_LIBS) ne ""} {
    if {![info exists ::env(GATE_POWER_WORK)] || $::env(GATE_POWER_WORK) eq ""} {
        fail "GATE_POWER_WORK is not set, so the macros' views have no folder"
    }
    file mkdir $::env(GATE_POWER_WORK)
    foreach library $::env(GATE_POWER_MACRO_LIBS) {
        if {![file isfile $library]} {
            fail "no file $library"
        }
        lappend libraries [untimed_view $library $::env(GATE_POWER_WORK)]
    }
}
foreach library $libraries {
    if {![file isfile $library]} {
        fail "no file $library"
    }
    if {[catch {read_liberty $library} message]} {
        fail "read_liberty $library: $message"
    }
}
set buffer [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
if {$buffer eq ""} {
    fail "no BUFx2_ASAP7_75t_R in the libraries"
}
set voltage [sta::OperatingConditions_voltage [[get_libs [get_property $buffer library]] default_operating_conditions]]
if {![string is double -strict $voltage] || $voltage <= 0} {
    fail "no supply voltage in the library of BUFx2_ASAP7_75t_R"
}

# design
if {[catch {read_db $::env(GATE_POWER_ODB)} message]} {
    fail "read_db: $message"
}
if {[catch {read_sdc $::env(GATE_POWER_SDC)} message]} {
    fail "read_sdc: $message"
}
set_propagated_clock [all_clocks]
# The output budget's load stands for the level above, whose own nets are counted there.
set_load 0 [all_outputs]
if {[catch {read_spef $::env(GATE_POWER_SPEF)} message] || !$message} {
    fail "read_spef: $message"
}
set period_ps Inf
foreach clock [all_clocks] {
    set period_ps [expr {min($period_ps, round([$clock period] * 1e12))}]
}

# pins by net
# Nets are matched by name with escapes removed, so that names with '/' from hierarchical synthesis and with '.'
# from flat synthesis take the same path. No name is parsed into a hierarchy.
set srams {}
set tiles {}
set physical 0
set without_view {}
set nets {}
set net_names {}
set unconnected {}
set driver_nets {}
set supply 0
foreach instance [sta::network_leaf_instances] {
    set cell [get_property $instance ref_name]
    if {$cell in {fakeregfile_64x64 fakeram7_256x32}} {
        lappend srams $instance
    } elseif {$cell eq "cpr_tile"} {
        lappend tiles $instance
    }
    if {[get_property -quiet $instance liberty_cell] in {"" NULL}} {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
            incr physical
        } else {
            lappend without_view "[get_full_name $instance] ($cell)"
        }
        continue
    }
    foreach pin [get_pins -of_objects $instance] {
        if {[$pin is_pwr_gnd]} {
            incr supply
            continue
        }
        set net [$pin net]
        if {$net eq "NULL"} {
            lappend unconnected [get_full_name $pin]
            continue
        }
        if {[get_property $pin direction] eq "output"} {
            dict set driver_nets [string map {\\ {}} [get_full_name $pin]] $net
        }
        set name [string map {\\ {}} [get_full_name $net]]
        if {[dict exists $net_names $name] && [dict get $net_names $name] ne $net} {
            fail "two nets share the name $name once escapes are removed"
        }
        dict set net_names $name $net
        dict lappend nets $name $pin
    }
}
if {[llength $without_view]} {
    fail "[llength $without_view] instances have no Liberty view: [examples $without_view]"
}
set ports {}
set input_ports {}
foreach port [concat [all_inputs] [all_outputs]] {
    dict set ports [string map {\\ {}} [get_full_name $port]] $port
}
foreach port [all_inputs] {
    dict set input_ports [string map {\\ {}} [get_full_name $port]] $port
}
set pin_count 0
dict for {name pins} $nets {
    incr pin_count [llength $pins]
}
puts "GATE_POWER_DESIGN $::env(GATE_POWER_LEVEL) $::env(GATE_POWER_CORNER) voltage $voltage period_ps $period_ps nets [dict size $nets] pins $pin_count input_ports [dict size $input_ports] srams [llength $srams] tiles [llength $tiles]"
set macros {}
foreach instance [concat $srams $tiles] {
    dict incr macros [get_property $instance ref_name]
}
puts "GATE_POWER_MACROS $::env(GATE_POWER_LEVEL) $::env(GATE_POWER_CORNER) [lsort -stride 2 $macros]"
puts "  excluded supply: $supply supply pins, which carry no activity"
puts "  excluded physical: $physical fill, decap and tap cells, which have no Liberty view and no signal pins"
puts "  excluded unconnected: [llength $unconnected] pins without a net, so with no load to switch: [examples $unconnected]"

# parasitics
# A driver without parasitics must be one without a net or one whose net has no load, which the router left
# without a wire. Unused input ports are such drivers too.
foreach port [all_inputs] {
    set net [[[sta::get_port_pin $port] term] net]
    dict set driver_nets [string map {\\ {}} [get_full_name $port]] $net
}
set unconnected_names [lmap name $unconnected {string map {\\ {}} $name}]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.} $text -> unannotated_count]
    || ![regexp {Found (\d+) partially unannotated drivers\.} $text -> partial_count]} {
    fail "unparsed report_parasitic_annotation: [string range $text 0 200]"
}
set dangling {}
set listed 0
set without_wire {}
foreach line [split $text \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
        continue
    }
    incr listed
    set name [string map {\\ {}} $name]
    if {$name in $unconnected_names} {
        continue
    }
    if {![dict exists $driver_nets $name]} {
        lappend without_wire $name
        continue
    }
    set net [dict get $driver_nets $name]
    if {$net eq "NULL"} {
        lappend dangling $name
        continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction != output"]
    if {[llength $loads] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend without_wire $name
    } else {
        lappend dangling $name
    }
}
if {$listed != $unannotated_count + $partial_count} {
    fail "report_parasitic_annotation lists $listed drivers, its counts $unannotated_count and $partial_count"
}
if {$partial_count || [llength $without_wire]} {
    fail "[llength $without_wire] drivers with loads have no parasitics, $partial_count only part: [examples $without_wire]"
}
puts "  excluded from parasitics: [llength $dangling] drivers and input ports without a load, which have no wire: [examples $dangling]"

# annotation, one activity file after the other
# set_power_activity goes on each pin, since read_saif takes no '/' in a name.
foreach path $::env(GATE_POWER_ACTIVITY) {
    set label "[file tail [file dirname $path]]:[file rootname [file tail $path]]"
    set stream [open $path]
    set header [gets $stream]
    if {![regexp {^# window_ps (\d+) (\d+) period_ps (\d+) cycles ([0-9.]+) scope (\S+) nets (\d+) netlist ([0-9a-f]{64})$} \
            $header -> start end file_period cycles scope count digest]} {
        fail "$path has no window line"
    }
    if {$digest ne $netlist_digest} {
        fail "$path was simulated on another netlist than [file join [file dirname $::env(GATE_POWER_ODB)] 6_final.v]"
    }
    if {$file_period != $period_ps} {
        fail "$path counts cycles of $file_period ps, the fastest clock here has $period_ps ps"
    }
    set window_s [expr {($end - $start) * 1e-12}]
    set entries {}
    while {[gets $stream line] >= 0} {
        if {[llength $line] != 3 || ![string is entier -strict [lindex $line 1]]
            || ![string is entier -strict [lindex $line 2]]} {
            fail "$path: unparsed line '$line'"
        }
        dict set entries [lindex $line 0] [lrange $line 1 2]
    }
    close $stream
    if {[dict size $entries] != $count} {
        fail "$path lists [dict size $entries] nets, its header $count"
    }

    # Every connected pin takes the activity of its net, and every input port its own.
    set missing {}
    set simulated 0
    dict for {name pins} $nets {
        if {![dict exists $entries $name]} {
            lappend missing $name
            continue
        }
        lassign [dict get $entries $name] toggles high
        set_power_activity -pins $pins -activity [expr {$toggles / $cycles}] -duty [expr {double($high) / ($end - $start)}]
        incr simulated
    }
    dict for {name port} $input_ports {
        if {[sta::is_clock_src [sta::get_port_pin $port]]} {
            continue
        }
        if {![dict exists $entries $name]} {
            lappend missing "port $name"
            continue
        }
        lassign [dict get $entries $name] toggles high
        set_power_activity -input_ports $port -activity [expr {$toggles / $cycles}] -duty [expr {double($high) / ($end - $start)}]
    }
    set foreign {}
    dict for {name value} $entries {
        if {![dict exists $nets $name] && ![dict exists $ports $name]} {
            lappend foreign $name
        }
    }

    # OpenSTA keeps the clock's own activity on the clock network and a constant on tie and case-analysis nets,
    # whatever is set. Both are accepted only where the simulation agrees.
    set origins {}
    set disagree {}
    dict for {name pins} $nets {
        if {![dict exists $entries $name]} {
            continue
        }
        lassign [dict get $entries $name] toggles high
        set density [expr {$toggles / $window_s}]
        set duty [expr {double($high) / ($end - $start)}]
        foreach pin $pins {
            lassign [get_property $pin activity] used_density used_duty origin
            dict incr origins $origin
            switch $origin {
                user {}
                clock {
                    if {abs($used_density - $density) > 0.01 * $used_density || abs($used_duty - $duty) > 0.02} {
                        lappend disagree [format "%s (clock %.4g/s duty %.3f, simulated %.4g/s duty %.3f)" \
                            [get_full_name $pin] $used_density $used_duty $density $duty]
                    }
                }
                constant {
                    if {$toggles != 0 || abs($used_duty - $duty) > 1e-6} {
                        lappend disagree [format "%s (constant %.0f, simulated %d toggles duty %.3f)" \
                            [get_full_name $pin] $used_duty $toggles $duty]
                    }
                }
                default {
                    lappend disagree "[get_full_name $pin] (activity from $origin)"
                }
            }
        }
    }
    set line "GATE_POWER_NETS $::env(GATE_POWER_LEVEL) $::env(GATE_POWER_CORNER) $label nets [dict size $nets] simulated $simulated without [llength $missing] entries [dict size $entries] foreign [llength $foreign] pins"
    foreach origin [lsort [dict keys $origins]] {
        append line " $origin [dict get $origins $origin]"
    }
    puts $line
    if {[dict exists $origins clock]} {
        puts "  clock: [dict get $origins clock] pins of the clock network take the clock's activity, which the simulation matches"
    }
    if {[dict exists $origins constant]} {
        puts "  constant: [dict get $origins constant] pins on tie and case-analysis nets, which the simulation holds constant"
    }
    if {[llength $missing]} {
        fail "$label: [llength $missing] nets have no activity: [examples $missing]"
    }
    if {[llength $foreign]} {
        fail "$label: [llength $foreign] activity entries name no net of this layout: [examples $foreign]"
    }
    if {[llength $disagree]} {
        fail "$label: [llength $disagree] pins disagree with the simulation: [examples $disagree]"
    }
    puts "GATE_POWER_WINDOW $::env(GATE_POWER_LEVEL) $::env(GATE_POWER_CORNER) $label $start $end ps cycles $cycles scope $scope"
    report_groups $label
}
puts "GATE_POWER PASS $::env(GATE_POWER_LEVEL) $::env(GATE_POWER_CORNER)"
exit 0
