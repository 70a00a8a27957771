# floorplan and scan targets for scripts/check_targets.tcl, clock targets for scripts/check_clock_tree.tcl
# The top has no planned utilization, so that check stays with the tile.
set checks {outline channels pins layers macros cells scan}

# outline
set outline wider
set aspect_range {1.9 2.1}

# channels between neighbouring tiles, along a row and between the rows, in um
set channel_master cpr_tile
set channel_instances 8
set channel_max 12

# pin edges and layers by port pattern, first match wins
set pin_edges {
    in_* west
    out_* east
    scan_* south
    rst_n north
    clk north
    pclk north
    presetn north
    apb_* north
}
set pin_layers {
    in_* M4
    out_* M4
    * M5
}

# Signal nets route up to M7, and M8 and M9 carry the power grid only.
set routing_layer M7
set supply_layer M9

# allowed orientations by macro instance pattern, first match wins
set macro_orientations {}
set macro_instance_orientations {
    u_tile_[0-3] R0
    u_tile_[4-7] MX
    *u_ram_north[/.]u_macro MY
    *u_ram_south[/.]u_macro R180
    u_profile_ram[/.]u_macro R0
}

# scan
# Chains 0 to 3 pass all eight tiles and hold none of the top's flip-flops, chains 4 to 6 split the clk flip-flops
# in three equal stripes and chain 7 takes every pclk flip-flop. The flow balances the chains within each of these
# families only, so a family's chains must pass the same number of tile chains and hold counts at most 1 apart.
set scan_chains 8
set scan_families {{0 1 2 3} {4 5 6} {7}}

# flip-flops that stay out of scan, by instance pattern
set non_scan {*reset_sync[/.]sync_stage_* u_apb_slave[/.]p_alive* u_apb_slave[/.]send* u_apb_core[/.]c_open*}

# planned size of 25,300 own placed cells, measured by class on the top of release 1.1 (Specification, Main sizes),
# held within 10%; sign-off's limit of 38,000 stays
set cells_max 27830
set slvt_max_pct 32

# clock tree at the slow and fast corners, in ps
# The tiles count in the skew with their own insertion, since every tile pin is launched or captured by a top
# register. The skew bar is the one that sign-off sets for the port registers, 5% of the period, and the mean
# insertion of the top's registers has the tile's bar of a third of the period.
set clock_name clk
set clock_macros {cpr_tile 8}
set clock_skew_max 44
set clock_latency_max 296
