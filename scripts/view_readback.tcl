# One corner a session. READBACK_ROLE picks the side:
#   harness  (openroad) the level's views as one macro in a netlist of its own, under the level's constraints
#   layout   (openroad) the level's final database and SPEF under the same constraints
#   flat     (sta) the top with the tiles as netlists and SPEF, as in flat timing
#   macro    (sta) the top with the tiles as their Liberty views and the top's SPEF
# Every session prints READBACK lines with the worst slack of each port group, first with the constraints as they
# are and then with every derate set aside, setup at the slow corner and hold at the fast one. Exit status 1 on
# anything that stops the check.

proc fail {message} {
    puts "READBACK FAIL $::env(READBACK_ROLE) $::env(READBACK_CORNER): $message"
    exit 1
}

proc need {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            fail "$name is not set"
        }
    }
}

proc need_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "no file $path"
    }
}

proc read_libraries {libraries} {
    foreach library $libraries {
        need_file $library
        if {[catch {read_liberty $library} message]} {
            fail "read_liberty $library: $message"
        }
    }
}

# worst slack of the paths from, to or through the pins of a group
proc worst {pins side how} {
    if {![llength $pins]} {
        return {none 0 -}
    }
    set ends [find_timing_paths $how $pins -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -sort_by_slack]
    set worst ""
    set count 0
    foreach end $ends {
        set slack [get_property $end slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            continue
        }
        incr count
        if {$worst eq "" || $slack < [get_property $worst slack]} {
            set worst $end
        }
    }
    if {$worst eq ""} {
        return {none 0 -}
    }
    set through [get_full_name [get_property $worst startpoint]]
    if {$how ne "-from"} {
        set through [get_full_name [get_property $worst endpoint]]
    }
    return [list [format %.2f [get_property $worst slack]] $count $through]
}

proc report_groups {groups derate} {
    set check [expr {$::env(READBACK_CORNER) eq "slow" ? "setup" : "hold"}]
    set side [expr {$check eq "setup" ? "max" : "min"}]
    dict for {group spec} $groups {
        lassign $spec direction pins
        if {$::env(READBACK_ROLE) in {flat macro}} {
            set how -through
        } else {
            set how [expr {$direction eq "input" ? "-from" : "-to"}]
        }
        lassign [worst $pins $side $how] slack count pin
        if {$slack ne "none" && $how ne "-through"} {
            report_checks $how [get_ports $pin] -path_delay $side -format full_clock_expanded -digits 1
        }
        puts "READBACK $::env(READBACK_LEVEL) $::role_label $::env(READBACK_CORNER) $derate $check $group slack_ps $slack paths $count pins [llength $pins] worst $pin direction $direction"
    }
}

# port groups by name, each with its direction and its pins (ports, or tile pins at the top)
proc port_groups {ports} {
    set directions {}
    set names {}
    foreach port $ports {
        set name [get_full_name $port]
        regsub {\[\d+\]$} $name "" base
        switch -glob $base {
            clk - pclk { continue }
            in_* { set group in }
            out_* { set group out }
            apb_* { set group apb_[expr {[get_property $port direction] eq "input" ? "in" : "out"}] }
            default { set group $base }
        }
        dict set directions $group [get_property $port direction]
        dict lappend names $group $port
    }
    set groups {}
    dict for {group direction} $directions {
        dict set groups $group [list $direction [dict get $names $group]]
    }
    return $groups
}

# rise values of the min and max clock-tree-path arcs of a clock pin in a Liberty view
proc clock_tree_paths {library pin} {
    set stream [open $library]
    set lines [split [read $stream] \n]
    close $stream
    set depth 0
    set type ""
    set found {}
    foreach line $lines {
        if {!$depth} {
            if {[regexp [format {^\s*pin\("?%s"?\)\s*\{} $pin] $line]} {
                set depth 1
            }
            continue
        }
        regexp {timing_type\s*:\s*(\w+)} $line -> type
        if {$type in {min_clock_tree_path max_clock_tree_path} && [regexp {cell_rise} $line]} {
            set want $type
        }
        if {[info exists want] && [regexp {values\("([-0-9.eE+]+)"\)} $line -> value]} {
            dict set found $want $value
            unset want
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth <= 0} {
            break
        }
    }
    if {![dict exists $found min_clock_tree_path] || ![dict exists $found max_clock_tree_path]} {
        fail "$library gives $pin no min and max clock-tree-path rise delays"
    }
    return [list [dict get $found min_clock_tree_path] [dict get $found max_clock_tree_path]]
}

# latency of the register that each clock's budgets count from
proc report_latency {derate} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock label
        set pin [get_pins $label]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            fail "no clock arrival at $label"
        }
        puts [format "READBACK_LATENCY %s %s %s %s late_ps %.2f early_ps %.2f pin %s" $::env(READBACK_LEVEL) \
            $::env(READBACK_CORNER) $derate $clock $late $early $label]
    }
}

proc source_constraints {} {
    need_file $::env(READBACK_SDC)
    if {[catch {uplevel #0 [list source $::env(READBACK_SDC)]} message]} {
        fail "$::env(READBACK_SDC): $message"
    }
}

proc nominal {} {
    # every derate set aside, as write_timing_model does when it writes a view
    unset_timing_derate
}

# The top's views are written with no driving cell on any input, the clock ports' included, so that their arcs
# count from the clock pin. The top's sessions therefore take the SDC's driving cell off the clock ports, and with
# READBACK_IDEAL_INPUTS off every input, and give those ports an ideal transition. A call that the SDC makes
# before its clocks exist stops the check.
proc drive_without_clock_ports {} {
    rename set_driving_cell readback_set_driving_cell
    proc set_driving_cell {args} {
        set clock_ports {}
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                lappend clock_ports [get_full_name $source]
            }
        }
        if {![llength $clock_ports]} {
            fail "set_driving_cell before any clock"
        }
        set objects [lindex $args end]
        set kept {}
        foreach port $objects {
            if {[get_full_name $port] ni $clock_ports} {
                lappend kept $port
            }
        }
        incr ::readback_clock_drivers_skipped [expr {[llength $objects] - [llength $kept]}]
        if {[info exists ::env(READBACK_IDEAL_INPUTS)]} {
            incr ::readback_data_drivers_skipped [llength $kept]
        } elseif {[llength $kept]} {
            readback_set_driving_cell {*}[lrange $args 0 end-1] $kept
        }
    }
    set ::readback_clock_drivers_skipped 0
    set ::readback_data_drivers_skipped 0
}

proc report_skipped_drivers {} {
    if {$::readback_clock_drivers_skipped == 0} {
        fail "the SDC drives no clock port"
    }
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set_input_transition 0 [get_ports [get_full_name $source]]
        }
    }
    if {[info exists ::env(READBACK_IDEAL_INPUTS)]} {
        set_input_transition 0 [all_inputs]
    }
    puts "READBACK_DRIVERS $::env(READBACK_LEVEL) $::role_label $::env(READBACK_CORNER) clock_ports_undriven\
        $::readback_clock_drivers_skipped data_inputs_undriven $::readback_data_drivers_skipped"
}

need {READBACK_ROLE READBACK_CORNER READBACK_LEVEL READBACK_SDC FLOW_HOME}
set role $::env(READBACK_ROLE)
set corner $::env(READBACK_CORNER)
set role_label $role
if {$corner ni {slow fast}} {
    fail "no corner $corner"
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set kit_corner [dict get {slow SS fast FF} $corner]
set srams [list $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeram7_256x32.lib]
set standard {}
foreach vt {L R SL} {
    lappend standard $lib_dir/asap7sc7p5t_AO_${vt}VT_${kit_corner}_nldm_211120.lib.gz
    lappend standard $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${kit_corner}_nldm_220122.lib.gz
    lappend standard $lib_dir/asap7sc7p5t_OA_${vt}VT_${kit_corner}_nldm_211120.lib.gz
    lappend standard $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${kit_corner}_nldm_220123.lib
    lappend standard $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${kit_corner}_nldm_211120.lib.gz
}

switch $role {
    harness {
        need {READBACK_LEF READBACK_LIB READBACK_NETLIST READBACK_WORK}
        set cell $::env(READBACK_LEVEL)
        foreach file [list $::env(READBACK_LEF) $::env(READBACK_LIB) $::env(READBACK_NETLIST)] {
            need_file $file
        }

        # pins of the three views
        read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
        if {[catch {read_lef $::env(READBACK_LEF)} message]} {
            fail "read_lef $::env(READBACK_LEF): $message"
        }
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL" || $master eq ""} {
            fail "$::env(READBACK_LEF) has no macro $cell"
        }
        set lef_pins {}
        set supplies {}
        foreach term [$master getMTerms] {
            if {[$term getSigType] in {POWER GROUND}} {
                lappend supplies [$term getName]
            } else {
                lappend lef_pins [$term getName]
            }
        }
        read_libraries $standard
        read_libraries $srams
        read_libraries [list $::env(READBACK_LIB)]
        set lib_cell [get_lib_cells -quiet */$cell]
        if {[llength $lib_cell] != 1} {
            fail "$::env(READBACK_LIB) has [llength $lib_cell] cells $cell"
        }
        # write_timing_model gives the supplies plain input pins, which the netlist above leaves open
        set lib_pins {}
        set lib_supplies {}
        foreach pin [get_lib_pins -of_objects $lib_cell] {
            if {[$pin is_bus]} {
                continue
            }
            if {[get_name $pin] in $supplies} {
                lappend lib_supplies [get_name $pin]
                continue
            }
            lappend lib_pins [get_name $pin]
        }
        set netlist_ports {}
        set declarations {}
        set stream [open $::env(READBACK_NETLIST)]
        set inside 0
        while {[gets $stream line] >= 0} {
            if {[regexp "^module $cell\\M" $line]} {
                set inside 1
            } elseif {$inside && [regexp {^endmodule} $line]} {
                break
            } elseif {$inside && [regexp {^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction range high low name]} {
                lappend declarations [list $direction $range $name]
                if {$range eq ""} {
                    lappend netlist_ports $name
                } else {
                    for {set bit $low} {$bit <= $high} {incr bit} {
                        lappend netlist_ports "$name\[$bit\]"
                    }
                }
            }
        }
        close $stream
        set lef_pins [lsort -unique $lef_pins]
        set lib_pins [lsort -unique $lib_pins]
        set netlist_ports [lsort -unique $netlist_ports]
        puts "READBACK_PINS $cell $corner lef [llength $lef_pins] liberty [llength $lib_pins] netlist [llength $netlist_ports] supplies {[lsort $supplies]} supplies_as_liberty_inputs {[lsort $lib_supplies]}"
        foreach {name list} [list LEF $lef_pins Liberty $lib_pins] {
            if {$list ne $netlist_ports} {
                set missing {}
                foreach pin $netlist_ports {
                    if {$pin ni $list} {
                        lappend missing $pin
                    }
                }
                set extra {}
                foreach pin $list {
                    if {$pin ni $netlist_ports} {
                        lappend extra $pin
                    }
                }
                fail "$name pins differ from the netlist ports: missing {[lrange $missing 0 4]}, extra {[lrange $extra 0 4]}"
            }
        }

        # harness netlist: the view as one instance with every pin on a port of the same name
        file mkdir $::env(READBACK_WORK)
        set harness [file join $::env(READBACK_WORK) ${cell}_harness_$corner.v]
        set stream [open $harness w]
        puts $stream "module ${cell}_harness ([join [lmap declaration $declarations {lindex $declaration 2}] {, }]);"
        foreach declaration $declarations {
            lassign $declaration direction range name
            puts $stream "  $direction $range$name;"
        }
        puts $stream "  $cell u_view ([join [lmap declaration $declarations {set name [lindex $declaration 2]; format {.%s(%s)} $name $name}] {, }]);"
        puts $stream "endmodule"
        close $stream
        if {[catch {read_verilog $harness; link_design ${cell}_harness} message]} {
            fail "harness: $message"
        }
        if {[info exists ::env(READBACK_PINS_ONLY)]} {
            puts "READBACK PASS $role $corner"
            exit 0
        }
        need {READBACK_LATENCY READBACK_LATENCY_NOMINAL}

        # The view was written without a driving cell on its inputs. With one, the driver sees the port's whole net
        # as the view's lumped pin capacitance, where the layout's driver sees the resistance of the net as well, so
        # the layout lies between the harness with the driving cell and without it.
        if {[info exists ::env(READBACK_IDEAL_INPUTS)]} {
            set role_label harness_ideal_inputs
        }
        drive_without_clock_ports

        # Without registers in the harness, the budgets count from the clock edge. The level's own constraints count
        # them from the register nearest the mean clock arrival, whose late arrival OpenSTA takes for both ends of a
        # setup path and whose early arrival for both ends of a hold path. That arrival in the layout is put on the
        # clock as ideal latency, one value for the session's check. Under an ideal clock OpenSTA takes the view's
        # clock-tree-path delays off its arcs, so the view's clock pin gets exactly those delays as its latency, and
        # its arcs count from the pin as they do under a propagated clock at the level above.
        source_constraints
        report_skipped_drivers
        set inputs [port_groups [all_inputs]]
        set outputs [port_groups [all_outputs]]
        foreach {derate variable} {as_is READBACK_LATENCY nominal READBACK_LATENCY_NOMINAL} {
            if {$derate eq "nominal"} {
                nominal
            }
            foreach {clock latency} $::env($variable) {
                if {![llength [get_clocks -quiet $clock]]} {
                    fail "no clock $clock for the latency"
                }
                set_clock_latency $latency [get_clocks $clock]
                lassign [clock_tree_paths $::env(READBACK_LIB) $clock] shortest longest
                set_clock_latency -max $longest -clock [get_clocks $clock] [get_pins u_view/$clock]
                set_clock_latency -min $shortest -clock [get_clocks $clock] [get_pins u_view/$clock]
                if {$derate eq "as_is"} {
                    puts "READBACK_CLOCK_PIN $cell $corner $clock min_clock_tree_path_ps $shortest max_clock_tree_path_ps $longest"
                }
            }
            report_groups $inputs $derate
            report_groups $outputs $derate
        }
    }
    layout {
        need {READBACK_ODB READBACK_SPEF}
        need_file $::env(READBACK_ODB)
        need_file $::env(READBACK_SPEF)
        read_libraries $standard
        read_libraries $srams
        if {[info exists ::env(READBACK_MACRO_LIBS)]} {
            read_libraries $::env(READBACK_MACRO_LIBS)
        }
        if {[catch {read_db $::env(READBACK_ODB)} message]} {
            fail "read_db: $message"
        }
        set ::clock_tree_built 1
        if {[info exists ::env(READBACK_IDEAL_INPUTS)]} {
            set role_label layout_ideal_inputs
        }
        drive_without_clock_ports
        source_constraints
        report_skipped_drivers
        set_propagated_clock [all_clocks]
        if {[catch {read_spef $::env(READBACK_SPEF)} message] || !$message} {
            fail "read_spef: $message"
        }

        report_latency as_is
        set inputs [port_groups [all_inputs]]
        set outputs [port_groups [all_outputs]]
        report_groups $inputs as_is
        report_groups $outputs as_is
        nominal
        report_latency nominal
        report_groups $inputs nominal
        report_groups $outputs nominal
    }
    flat - macro {
        need {READBACK_TOP_NETLIST READBACK_TOP_SPEF}
        need_file $::env(READBACK_TOP_NETLIST)
        need_file $::env(READBACK_TOP_SPEF)
        read_libraries $standard
        read_libraries $srams
        if {$role eq "flat"} {
            need {READBACK_TILE_NETLIST READBACK_TILE_SPEF}
            need_file $::env(READBACK_TILE_NETLIST)
            need_file $::env(READBACK_TILE_SPEF)
            set netlists [list $::env(READBACK_TILE_NETLIST) $::env(READBACK_TOP_NETLIST)]
        } else {
            need {READBACK_LIB}
            read_libraries [list $::env(READBACK_LIB)]
            set netlists [list $::env(READBACK_TOP_NETLIST)]
        }
        if {[catch {foreach netlist $netlists { read_verilog $netlist }} message]} {
            fail "read_verilog: $message"
        }
        if {[catch {link_design cpr_top} message] || !$message} {
            fail "link_design cpr_top: $message"
        }
        set tiles [get_cells -quiet -filter "ref_name == cpr_tile" *]
        if {[llength $tiles] != 8} {
            fail "[llength $tiles] tiles, not 8"
        }
        foreach tile $tiles {
            set hierarchical [get_property $tile is_hierarchical]
            if {$hierarchical != ($role eq "flat")} {
                fail "[get_full_name $tile] is [expr {$hierarchical ? {a module} : {a Liberty cell}}] in the $role session"
            }
        }
        set ::clock_tree_built 1
        source_constraints
        set_propagated_clock [all_clocks]
        # the top's SPEF first, so that OpenSTA joins the boundary nets (as in flat timing)
        if {[catch {read_spef $::env(READBACK_TOP_SPEF)} message] || !$message} {
            fail "read_spef $::env(READBACK_TOP_SPEF): $message"
        }
        if {$role eq "flat"} {
            foreach tile $tiles {
                if {[catch {read_spef -path [get_full_name $tile] $::env(READBACK_TILE_SPEF)} message] || !$message} {
                    fail "read_spef -path [get_full_name $tile]: $message"
                }
            }
        }

        # groups of tile pins by port name, through all eight tiles
        set found {}
        foreach tile $tiles {
            foreach pin [get_pins -of_objects $tile] {
                set name [string range [get_full_name $pin] [string length [get_full_name $tile]/] end]
                regsub {\[\d+\]$} $name "" base
                if {$base in {clk VDD VSS}} {
                    continue
                }
                dict set found $base direction [get_property $pin direction]
                dict lappend found $base pins $pin
            }
        }
        set groups {}
        dict for {base values} $found {
            dict set groups $base [list [dict get $values direction] [dict get $values pins]]
        }
        report_groups $groups as_is
        nominal
        report_groups $groups nominal

        # The tile's views were written with an ideal transition at every input, the clock's included. In the flat
        # session the first cells behind the tile's pins are given that transition too, so that the two flat runs
        # bound what the view can show.
        if {$role eq "flat"} {
            set first_cells {}
            foreach tile $tiles {
                foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
                    foreach load [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]] -filter "direction == input"] {
                        if {![get_property $load is_hierarchical]} {
                            lappend first_cells $load
                        }
                    }
                }
            }
            if {![llength $first_cells]} {
                fail "no cell behind the tile's input pins"
            }
            set_assigned_transition 0 $first_cells
            set role_label flat_ideal_inputs
            puts "READBACK_IDEAL $::env(READBACK_LEVEL) $corner [llength $first_cells] first cells behind the tile pins"
            report_groups $groups nominal
        }
    }
    default {
        fail "no role $role"
    }
}
puts "READBACK PASS $role $corner"
exit 0
