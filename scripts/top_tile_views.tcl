# Run by the flow's 'run' target with the tile's configuration and one corner in CORNERS. With several corners in one
# session, every view gets the slow clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl

foreach name {TILE_VIEW_ODB TILE_VIEW_DIR TILE_VIEW_SDC CORNERS} {
    if {![env_var_exists_and_non_empty $name]} {
        error "top_tile_views: $name is not set"
    }
}
if {[llength $::env(CORNERS)] != 1} {
    error "top_tile_views: one corner a session, not '$::env(CORNERS)'"
}
set view_corner $::env(CORNERS)
set stage [scan [file tail $::env(TILE_VIEW_ODB)] %d]
if {$stage < 3} {
    error "top_tile_views: [file tail $::env(TILE_VIEW_ODB)] is not placed"
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TILE_VIEW_ODB)

source $::env(LAYER_PARASITICS_FILE)
set spef [file rootname $::env(TILE_VIEW_ODB)].spef
if {$stage >= 6 && [file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# port budgets count from the mean clock arrival once the tree is built
set ::clock_tree_built [expr {$stage >= 4}]
source $::env(TILE_VIEW_SDC)
if {$stage >= 4} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(TILE_VIEW_DIR)
write_timing_model -scene $view_corner [file join $::env(TILE_VIEW_DIR) cpr_tile_$view_corner.lib]
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $::env(TILE_VIEW_DIR) cpr_tile.lef]
}
utl::info FLW 911 "top_tile_views: $view_corner view of [file tail $::env(TILE_VIEW_ODB)] written"
