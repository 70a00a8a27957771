# Runs in openroad with one corner loaded. With several corners in one session, every view would get the slow
# corner's clock-to-output and hide hold misses at the top. VIEW_VARS is the flow's vars.tcl, VIEW_ODB the final
# database, VIEW_SPEF its parasitics, VIEW_SDC the constraints, VIEW_CORNER slow, typical or fast and VIEW_DIR the
# folder for the views. VIEW_CELL names the block (cpr_tile by default), and VIEW_EXTRA_LIBS adds the macros' views
# that the corner's library list lacks. With VIEW_IDEAL_INPUTS set, the SDC's set_driving_cell is skipped and every
# input gets an ideal transition, since write_timing_model would count the clock port's driver into every arc. A
# set_input_transition after set_driving_cell is not enough: OpenSTA keeps the driving cell.

# write_timing_model picks the earliest and the latest register counting each macro's own min/max_clock_tree_path,
# but writes only the network part of that register's arrival. Where the latest register sits in a tile, the top's
# max_clock_tree_path lacked the tile's own tree, so each figure is rewritten with report_clock_latency's latency of
# the same register.
proc clock_latencies {clock} {
    sta::redirect_string_begin
    report_clock_latency -clocks $clock -include_internal_latency -digits 5
    set text [sta::redirect_string_end]
    set latencies {}
    foreach line [split $text \n] {
        if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> from to]} {
            set edges [list $from $to]
            set networks {}
            set internal {0 0}
            continue
        }
        if {![info exists edges]} {
            continue
        }
        if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+) source latency$} $line -> early late]} {
            set source [list $early $late]
        } elseif {[regexp {^\s*([-0-9.]+)\s+network latency (\S+)$} $line -> value pin]} {
            lappend networks $value $pin
        } elseif {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+) internal clock latency$} $line -> early late]} {
            set internal [list $early $late]
        } elseif {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> early late]} {
            if {[llength $networks] != 4 || ![info exists source]} {
                error "report_clock_latency of $clock: unparsed block $edges"
            }
            foreach kind {min max} index {0 1} total [list $early $late] {
                dict set latencies [list {*}$edges $kind] [dict create \
                    network [lindex $networks [expr {2 * $index}]] pin [lindex $networks [expr {2 * $index + 1}]] \
                    internal [lindex $internal $index] latency [expr {$total - [lindex $source $index]}]]
            }
            unset edges source
        }
    }
    if {![dict size $latencies]} {
        error "report_clock_latency gives clock $clock no latency"
    }
    return $latencies
}

proc rewrite_clock_tree_paths {liberty pin latencies} {
    set stream [open $liberty]
    set lines [split [read $stream] \n]
    close $stream
    set depth 0
    set rewritten 0
    set result {}
    foreach line $lines {
        if {!$depth} {
            if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name] && $name eq $pin} {
                set depth 1
            }
            lappend result $line
            continue
        }
        if {[regexp {^\s*timing\(\)} $line]} {
            set sense ""
            set kind ""
        }
        regexp {timing_sense\s*:\s*(\w+);} $line -> sense
        regexp {timing_type\s*:\s*(min|max)_clock_tree_path;} $line -> kind
        regexp {(cell_rise|cell_fall)\(scalar\)} $line -> table
        if {[info exists kind] && $kind ne "" && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head written tail]} {
            set to [expr {$table eq "cell_rise" ? "rise" : "fall"}]
            switch $sense {
                positive_unate { set from $to }
                negative_unate { set from [expr {$to eq "rise" ? "fall" : "rise"}] }
                default { error "$liberty: $pin has a $kind clock tree path of sense $sense" }
            }
            set key [list $from $to $kind]
            if {![dict exists $latencies $key]} {
                error "$liberty: no clock latency $from to $to ($kind) for the clock tree path of $pin"
            }
            set figures [dict get $latencies $key]
            # the report and the writer must have chosen the same register
            if {abs($written - [dict get $figures network]) > 0.001} {
                error [format "%s: %s %s_clock_tree_path %s %s is %s, the network latency of %s is %s" $liberty $pin \
                    $kind $from $to $written [dict get $figures pin] [dict get $figures network]]
            }
            set line [format {%s%.5f%s} $head [dict get $figures latency] $tail]
            puts [format "tile_views: %s %s_clock_tree_path %s to %s %.2f ps, was %.2f (%s, %.2f ps of its own tree)" \
                $pin $kind $from $to [dict get $figures latency] $written [dict get $figures pin] [dict get $figures internal]]
            incr rewritten
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        lappend result $line
    }
    if {!$rewritten} {
        error "$liberty: $pin has no clock tree path"
    }
    set stream [open $liberty w]
    puts -nonewline $stream [join $result \n]
    close $stream
}

# shortest tree path below the longest
proc check_clock_tree_paths {liberty} {
    set stream [open $liberty]
    set lines [split [read $stream] \n]
    close $stream
    set pin ""
    set figures {}
    foreach line $lines {
        if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
            set kind ""
        }
        if {[regexp {^\s*timing\(\)} $line]} {
            set sense ""
            set kind ""
        }
        regexp {timing_sense\s*:\s*(\w+);} $line -> sense
        regexp {timing_type\s*:\s*(min|max)_clock_tree_path;} $line -> kind
        regexp {(cell_rise|cell_fall)\(scalar\)} $line -> table
        if {[info exists kind] && $kind ne "" && [regexp {values\("([-0-9.eE+]+)"\)} $line -> value]} {
            dict set figures [list $pin $sense $table] $kind $value
        }
    }
    if {![dict size $figures]} {
        error "$liberty has no clock tree path"
    }
    dict for {key pair} $figures {
        lassign $key pin sense table
        if {![dict exists $pair min] || ![dict exists $pair max]} {
            error "$liberty: $pin $sense $table has no min and max clock tree path"
        }
        if {[dict get $pair min] > [dict get $pair max]} {
            error "$liberty: $pin $sense $table min_clock_tree_path [dict get $pair min] lies above max_clock_tree_path [dict get $pair max]"
        }
    }
}

proc write_views {} {
    foreach name {VIEW_VARS VIEW_ODB VIEW_SPEF VIEW_SDC VIEW_CORNER VIEW_DIR} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "$name is not set"
        }
    }
    foreach name {VIEW_VARS VIEW_ODB VIEW_SPEF VIEW_SDC} {
        if {![file exists $::env($name)]} {
            error "$name: no file $::env($name)"
        }
    }
    uplevel #0 [list source $::env(VIEW_VARS)]
    set corner $::env(VIEW_CORNER)
    switch $corner {
        slow { set libraries $::env(SLOW_LIB_FILES) }
        typical { set libraries $::env(TC_NLDM_LIB_FILES) }
        fast { set libraries $::env(FAST_LIB_FILES) }
        default { error "no corner $corner" }
    }
    if {[info exists ::env(VIEW_EXTRA_LIBS)]} {
        lappend libraries {*}$::env(VIEW_EXTRA_LIBS)
    }
    foreach library $libraries {
        read_liberty $library
    }
    set cell cpr_tile
    if {[info exists ::env(VIEW_CELL)] && $::env(VIEW_CELL) ne ""} {
        set cell $::env(VIEW_CELL)
    }
    read_db $::env(VIEW_ODB)
    set ::clock_tree_built 1
    set ideal_inputs [info exists ::env(VIEW_IDEAL_INPUTS)]
    if {$ideal_inputs} {
        rename set_driving_cell view_set_driving_cell
        proc set_driving_cell {args} {
            incr ::view_skipped_drivers
        }
        set ::view_skipped_drivers 0
    }
    read_sdc $::env(VIEW_SDC)
    if {$ideal_inputs} {
        rename set_driving_cell {}
        rename view_set_driving_cell set_driving_cell
        if {$::view_skipped_drivers == 0} {
            error "VIEW_IDEAL_INPUTS is set, but $::env(VIEW_SDC) sets no driving cell"
        }
        puts "tile_views: $::view_skipped_drivers set_driving_cell commands of $::env(VIEW_SDC) skipped"
        set_input_transition 0 [all_inputs]
    }
    read_spef $::env(VIEW_SPEF)
    set_propagated_clock [all_clocks]

    # write_timing_model counts source latency into the arcs
    set_clock_latency -source 0 [all_clocks]

    file mkdir $::env(VIEW_DIR)
    set liberty [file join $::env(VIEW_DIR) ${cell}_$corner.lib]
    write_timing_model -library_name ${cell}_$corner -cell_name $cell $liberty
    if {![file size $liberty]} {
        error "$liberty is empty"
    }

    # clock tree paths with the tiles' own trees
    # The writer sets every derate aside, and the report must do the same to find the writer's registers.
    unset_timing_derate
    foreach clock [all_clocks] {
        set sources [get_property $clock sources]
        if {![llength $sources]} {
            continue
        }
        set latencies [clock_latencies [get_name $clock]]
        foreach source $sources {
            rewrite_clock_tree_paths $liberty [get_full_name $source] $latencies
        }
    }
    check_clock_tree_paths $liberty
    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers [file join $::env(VIEW_DIR) $cell.lef]
    }
}

if {[catch write_views message]} {
    puts "FAIL tile_views: $message"
    exit 1
}
exit 0
