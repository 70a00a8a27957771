source flow/common/pin_edge.tcl

# Every signal pin of the tile is on its south edge in R0. North-row tiles are placed R0 and south-row tiles MX, so
# the pins of both rows face the middle channel. Search symbols and ring-weight writes arrive from the west end of
# the channel and results leave towards the selector at its east end, so the pins follow that order, with the clock
# in the middle of the edge.
place_ports_on_edge south M5 {
    srch_valid srch_swap srch_data
    rw_wen rw_addr rw_data
    rst_n tile_index
    clk
    scan_en scan_in scan_out
    res_valid res_phase res_metric
}

foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM FIXED LOCKED COVER}} {
        error "pins.tcl: port [$bterm getName] is in no pin group"
    }
}
