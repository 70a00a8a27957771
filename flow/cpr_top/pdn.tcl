source flow/cpr_top/geometry.tcl

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc microns {value} {
    return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# A strap pair is a VDD strap and a VSS strap side by side. Its offset is taken from the core's lower-left corner to
# the first strap, so that the pair is centred on the given position.
proc pair_offset {centre origin width spacing} {
    return [expr {[microns [expr {$centre - $origin}]] - $width - $spacing / 2.0}]
}

define_pdn_grid -name top -voltage_domains CORE -pins M9

# rails and lower straps
# The M5 pitch is a thirteenth of the tile column pitch, with one pair centred in every neighbour channel, so that the
# rails of each channel reach a strap. The M5 and M6 straps end at the tiles' obstructions.
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set m5_pitch [microns [expr {$column_pitch / 13}]]
set channel_centre [expr {$array_x + $tile_width + ($column_pitch - $tile_width) / 2}]
set m5_offset [expr {fmod([pair_offset $channel_centre $margin 0.12 0.072], $m5_pitch)}]
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35

# M7 in the bands and the neighbour channels
set m7_width 0.544
set m7_spacing 0.544
set west_centre [expr {$margin + $west_band / 2}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch 10.8 -number_of_straps 1 \
    -offset [pair_offset $west_centre $margin $m7_width $m7_spacing]
for {set channel 0} {$channel < 3} {incr channel} {
    set centre [expr {$channel_centre + $channel * $column_pitch}]
    add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch 10.8 -number_of_straps 1 \
        -offset [pair_offset $centre $margin $m7_width $m7_spacing]
}
set m7_pitch 10.8
set east_pairs [expr {int([microns $east_band_width] / $m7_pitch)}]
set east_offset [expr {[microns [expr {$east_band_x - $margin}]] + ([microns $east_band_width] - ($east_pairs - 1) * $m7_pitch) / 2 - $m7_width - $m7_spacing / 2}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -number_of_straps $east_pairs \
    -offset $east_offset

# M8 along the strips and the middle channel, the only places where it crosses M7 without running over a tile
set m8_width 1.6
set m8_spacing 0.8
foreach centre [list [expr {$margin + $strip / 2}] [expr {$south_row_y + $tile_height + $middle_channel / 2}] \
    [expr {$north_strip_y + $strip / 2}]] {
    add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch 10.8 -number_of_straps 1 \
        -offset [pair_offset $centre $margin $m8_width $m8_spacing]
}

# M9 over the whole die
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 2.7

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles
# M8 runs parallel to the tiles' M6 supply pins, so the tiles are joined from M9 by stacked vias at every crossing.
define_pdn_grid -name tiles -macro -cells cpr_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M9} -cut_pitch 0.114

# SRAMs
# An M5 grid over the M4 supply straps gives each macro four crossings per net at least.
define_pdn_grid -name srams -macro -cells {fakeregfile_64x64 fakeram7_256x32} -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
