# floorplan targets for scripts/check_targets.tcl, clock targets for scripts/check_clock_tree.tcl
# The utilization, pin, macro and scan checks stay with the tile. The top has no planned utilization, and the scan
# check follows a chain through flip-flops alone, while four of the top's chains pass through the tiles.
set checks {outline channels layers cells}

# outline
set outline wider
set aspect_range {1.9 2.1}

# channels between neighbouring tiles, along a row and between the rows, in um
set channel_master cpr_tile
set channel_instances 8
set channel_max 12

# Signal nets route up to M7, and M8 and M9 carry the power grid only.
set routing_layer M7
set supply_layer M9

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
