# floorplan and scan targets for scripts/check_targets.tcl

# utilization over the core in percent, with the band allowed at placement
set utilization {58 2}
set outline taller

# pin edges by port pattern, first match wins
set pin_edges {* south}
set pin_layers {M5}
set routing_layer M6
set supply_layer M6

# allowed orientations by macro master; the tile has no macro
set macro_orientations {}

set scan_chains 4

# flip-flops that stay out of scan, by instance pattern
set non_scan {}
set slvt_max_pct 32
