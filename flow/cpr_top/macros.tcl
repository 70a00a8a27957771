source flow/cpr_top/geometry.tcl
set block [ord::get_db_block]

proc microns {value} {
    return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# macro instances by master
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict lappend macros [[$inst getMaster] getName] $inst
    }
}
foreach {master count} {cpr_tile 8 fakeregfile_64x64 2 fakeram7_256x32 1} {
    if {![dict exists $macros $master] || [llength [dict get $macros $master]] != $count} {
        error "macros: expected $count instances of $master"
    }
}

# tiles
# Tiles 0 to 3 form the north row, from west to east, in R0 with their pins to the south. Tiles 4 to 7 form the south
# row in MX, so that their pins face the middle channel too.
foreach inst [dict get $macros cpr_tile] {
    if {![regexp {^u_tile_([0-7])$} [$inst getName] -> index]} {
        error "macros: unexpected tile instance [$inst getName]"
    }
    set x [expr {$array_x + ($index % 4) * $column_pitch}]
    if {$index < 4} {
        place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $north_row_y]] -orientation R0
    } else {
        place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $south_row_y]] -orientation MX
    }
}

# delay SRAMs
# Both stand in the west column of the east band with their pins to the east, where the de-rotation reads them. MY
# keeps the read port of the north SRAM at its lower end and R180 puts that of the south SRAM at its upper end, so
# both read ports face the middle of the band. Each draws about 3 mW from an 8 um wide footprint, so each is centred
# on a row of supply bumps, 50 um above and below the die's centre. Flush with the core's edges, 20 um of M9 to the
# bump row put the VSS drop at 2.8%.
set track [[[ord::get_db_tech] findLayer M4] getPitch]
set delay_x [expr {$east_band_x + $neighbour_channel}]
set bump_row_pitch [microns_to_dbu 50]
foreach inst [dict get $macros fakeregfile_64x64] {
    set wrapper [lindex [split [$inst getName] /.] end-1]
    switch -glob $wrapper {
        *north {
            set centre [expr {$die_height / 2 + $bump_row_pitch}]
            set orientation MY
        }
        *south {
            set centre [expr {$die_height / 2 - $bump_row_pitch}]
            set orientation R180
        }
        default {
            error "macros: delay SRAM [$inst getName] is under neither strip"
        }
    }
    set y [expr {($centre - [$delay_ram getHeight] / 2) / $row * $row}]
    place_macro -macro_name [$inst getName] -location [list [microns $delay_x] [microns $y]] -orientation $orientation
}

# profile SRAM, in the north-east corner with its pins to the west, toward the loader and the APB logic
set inst [dict get $macros fakeram7_256x32]
set x [expr {$core_right - [$profile_ram getWidth]}]
set y [expr {$core_top - [$profile_ram getHeight] - $track}]
place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] -orientation R0

foreach inst [concat {*}[dict values $macros]] {
    $inst setPlacementStatus FIRM
}
