# Every hook of the top sources this file, so that the outline, pins, macros and grid follow the tile's size when it
# changes. Lengths are in database units.
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# the row site, from the rows once they exist (the placement steps no longer see PLACE_SITE)
set row_site NULL
set block [ord::get_db_block]
if {$block ne "NULL" && [llength [$block getRows]]} {
    set row_site [[lindex [$block getRows] 0] getSite]
} else {
    foreach lib [$db getLibs] {
        if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
            set row_site [$lib findSite $::env(PLACE_SITE)]
        }
    }
}
if {$row_site eq "NULL"} {
    error "geometry: no row site"
}
set site [$row_site getWidth]
set row [$row_site getHeight]

proc microns_to_dbu {value} {
    return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

set tile [$db findMaster cpr_tile]
if {$tile eq "NULL"} {
    error "geometry: no cpr_tile master"
}
set tile_width [$tile getWidth]
set tile_height [$tile getHeight]
set delay_ram [$db findMaster fakeregfile_64x64]
set profile_ram [$db findMaster fakeram7_256x32]

set margin [microns_to_dbu $::env(TOP_MARGIN)]
set west_band [microns_to_dbu $::env(TOP_WEST_BAND)]
set strip [microns_to_dbu $::env(TOP_STRIP)]
set middle_channel_max [microns_to_dbu $::env(TOP_MIDDLE_CHANNEL_MAX)]
set neighbour_channel [microns_to_dbu $::env(TOP_NEIGHBOUR_CHANNEL)]
set sram_clearance [microns_to_dbu $::env(TOP_SRAM_CLEARANCE)]
foreach {name value step} [list margin $margin $row strip $strip $row margin $margin $site west_band $west_band $site] {
    if {$value % $step} {
        error "geometry: TOP_[string toupper $name] is not a whole number of rows and sites"
    }
}

# rows of tiles
# Tile edges that face the bands and strips sit on row boundaries. The north row stands on the largest whole number
# of rows that keeps the middle channel within its limit.
set south_row_y [expr {$margin + $strip}]
set row_pitch [expr {($tile_height + $middle_channel_max) / $row * $row}]
set north_row_y [expr {$south_row_y + $row_pitch}]
set middle_channel [expr {$north_row_y - $south_row_y - $tile_height}]
set north_strip_y [expr {(($north_row_y + $tile_height + $row - 1) / $row) * $row}]
set core_top [expr {$north_strip_y + $strip}]
set die_height [expr {$core_top + $margin}]

# columns of tiles
set column_pitch [expr {(($tile_width + $neighbour_channel + $site - 1) / $site) * $site}]
set array_x [expr {$margin + $west_band}]
set array_right [expr {$array_x + 3 * $column_pitch + $tile_width}]
set east_band_x [expr {(($array_right + $site - 1) / $site) * $site}]

# The outline is fixed at the planned aspect ratio, and the east band takes what the tiles and the west band leave.
set die_width [expr {round($::env(TOP_ASPECT) * $die_height / $site) * $site}]
set core_right [expr {$die_width - $margin}]
set east_band_width [expr {$core_right - $east_band_x}]
set east_band_needed [expr {[$delay_ram getWidth] + $sram_clearance + [$profile_ram getWidth] + $sram_clearance}]
if {$east_band_width < $east_band_needed} {
    error "geometry: east band of [expr {$east_band_width / double($dbu)}] um is narrower than the SRAMs need"
}
