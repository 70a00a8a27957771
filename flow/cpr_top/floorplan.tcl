source flow/cpr_top/scan_insert.tcl
source flow/cpr_top/geometry.tcl

# outline from the tile's size, read by initialize_floorplan right after this hook
set ::env(DIE_AREA) [list 0 0 [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}]]
set ::env(CORE_AREA) [list [expr {$margin / double($dbu)}] [expr {$margin / double($dbu)}] \
    [expr {$core_right / double($dbu)}] [expr {$core_top / double($dbu)}]]
utl::info FLW 922 [format "floorplan: die %.3f x %.3f um, middle channel %.3f um, neighbour channels %.3f um, east band %.3f um" \
    [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}] [expr {$middle_channel / double($dbu)}] \
    [expr {($column_pitch - $tile_width) / double($dbu)}] [expr {$east_band_width / double($dbu)}]]
