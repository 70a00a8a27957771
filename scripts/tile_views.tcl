# Runs in openroad with one corner loaded. With several corners in one session, every view would get the slow
# corner's clock-to-output and hide hold misses at the top. VIEW_VARS is the flow's vars.tcl, VIEW_ODB the final
# database, VIEW_SPEF its parasitics, VIEW_SDC the constraints, VIEW_CORNER slow, typical or fast and VIEW_DIR the
# folder for the views. VIEW_CELL names the block (cpr_tile by default), and VIEW_EXTRA_LIBS adds the macros' views
# that the corner's library list lacks. With VIEW_IDEAL_INPUTS set, the SDC's set_driving_cell is skipped and every
# input gets an ideal transition, since write_timing_model would count the clock port's driver into every arc. A
# set_input_transition after set_driving_cell is not enough: OpenSTA keeps the driving cell.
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
    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers [file join $::env(VIEW_DIR) $cell.lef]
    }
}

if {[catch write_views message]} {
    puts "FAIL tile_views: $message"
    exit 1
}
exit 0
