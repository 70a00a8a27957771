source flow/cpr_top/geometry.tcl
set block [ord::get_db_block]

# Names are placed in the order given, from west to east on a horizontal edge and from south to north on a vertical
# one, spread evenly between low and high (database units along the edge), each on its own track of the layer.
proc place_pin_row {edge layer_name names low high} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$edge in {south north} ? [$grid getGridX] : [$grid getGridY]}]
    set tracks [lmap track $tracks { expr {$track >= $low && $track <= $high ? $track : [continue]} }]
    set count [llength $names]
    if {$count > [llength $tracks]} {
        error "place_pin_row: $count pins for [llength $tracks] tracks of $layer_name on the $edge edge"
    }
    set width [expr {[$layer getWidth] / double($dbu)}]
    set depth [expr {4 * [$layer getPitch] / double($dbu)}]
    set step [expr {[llength $tracks] / double($count)}]
    for {set position 0} {$position < $count} {incr position} {
        set along [expr {[lindex $tracks [expr {int(($position + 0.5) * $step)}]] / double($dbu)}]
        switch $edge {
            south { set location [list $along [expr {[$die yMin] / double($dbu) + $depth / 2}]] }
            north { set location [list $along [expr {[$die yMax] / double($dbu) - $depth / 2}]] }
            west  { set location [list [expr {[$die xMin] / double($dbu) + $depth / 2}] $along] }
            east  { set location [list [expr {[$die xMax] / double($dbu) - $depth / 2}] $along] }
        }
        set size [expr {$edge in {south north} ? [list $width $depth] : [list $depth $width]}]
        place_pin -pin_name [lindex $names $position] -layer $layer_name -location $location -pin_size $size
    }
}

# bus bits from first to last, in either direction
proc bits {name first last} {
    set step [expr {$last >= $first ? 1 : -1}]
    set names {}
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# west edge: symbol inputs
# Symbols 0 to 3 travel along the north strip and 4 to 7 along the south strip. The feeder takes symbols 0 and 4
# and the valid and frame bits at the mouth of the middle channel, so those sit at the middle of the edge.
set west {}
foreach symbol {7 6 5 4} {
    lappend west {*}[bits in_data [expr {16 * $symbol}] [expr {16 * $symbol + 15}]]
}
lappend west in_valid in_frame
foreach symbol {0 1 2 3} {
    lappend west {*}[bits in_data [expr {16 * $symbol}] [expr {16 * $symbol + 15}]]
}
place_pin_row west M4 $west $margin $core_top

# east edge: demapper outputs, below the profile SRAM in the north-east corner
set east {}
foreach symbol {7 6 5 4} {
    lappend east {*}[bits out_hard [expr {6 * $symbol}] [expr {6 * $symbol + 5}]]
    lappend east {*}[bits out_soft [expr {16 * $symbol}] [expr {16 * $symbol + 15}]]
}
lappend east out_valid out_frame {*}[bits out_phase 0 6]
foreach symbol {0 1 2 3} {
    lappend east {*}[bits out_hard [expr {6 * $symbol}] [expr {6 * $symbol + 5}]]
    lappend east {*}[bits out_soft [expr {16 * $symbol}] [expr {16 * $symbol + 15}]]
}
set east_top [expr {$core_top - [$profile_ram getHeight] - $sram_clearance}]
place_pin_row east M4 $east $margin $east_top

# north edge: core clock at the middle, APB between the north delay SRAM and the profile SRAM
set middle [expr {$die_width / 2}]
place_pin_row north M5 {rst_n clk} [expr {$middle - 4 * $site}] [expr {$middle + 4 * $site}]
set apb [list pclk presetn apb_psel apb_penable apb_pwrite {*}[bits apb_paddr 0 11] {*}[bits apb_pwdata 0 31] \
    {*}[bits apb_prdata 0 31] apb_pready apb_pslverr]
set apb_low [expr {$east_band_x + [$delay_ram getWidth] + $sram_clearance}]
set apb_high [expr {$core_right - [$profile_ram getWidth] - $sram_clearance}]
place_pin_row north M5 $apb $apb_low $apb_high

# south edge: scan
# The tile chains start and end under the south-west tile, scan_en sits at the middle and the top's own chains
# under the east band.
set tile_chains {}
foreach chain {0 1 2 3} {
    lappend tile_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_pin_row south M5 $tile_chains $array_x [expr {$array_x + $tile_width}]
place_pin_row south M5 scan_en [expr {$middle - 4 * $site}] [expr {$middle + 4 * $site}]
set top_chains {}
foreach chain {4 5 6 7} {
    lappend top_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_pin_row south M5 $top_chains $east_band_x $core_right

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM FIXED LOCKED COVER}} {
        error "pins: port [$bterm getName] has no place"
    }
}
