# Runs in openroad -gui. PICTURE_ODB is the routed database and PICTURE_OUT the picture to write.
foreach name {PICTURE_ODB PICTURE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL clock_picture: $name is not set"
        exit 1
    }
}
if {![file exists $::env(PICTURE_ODB)]} {
    puts "FAIL clock_picture: no database $::env(PICTURE_ODB)"
    exit 1
}
read_db $::env(PICTURE_ODB)

# clock nets over the tiles and macros, everything else hidden
gui::clear_highlights -1
gui::clear_selections
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# trunk, spine and taps highlighted
set trunk {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clk_(trunk|spine|riser|east_band|west_band|tap)(_|$)} [$inst getName]]} {
        lappend trunk [[$inst findITerm Y] getNet]
    }
}
if {![llength $trunk]} {
    puts "FAIL clock_picture: no trunk, spine or tap buffer in the database"
    exit 1
}
foreach net $trunk {
    gui::highlight_net [$net getName] 0
}
# The area is given, since a session that never showed its window has no size to draw into.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
save_image -area $area -resolution [expr {[lindex $area 2] / 1600.0}] $::env(PICTURE_OUT)
if {![file exists $::env(PICTURE_OUT)] || [file size $::env(PICTURE_OUT)] == 0} {
    puts "FAIL clock_picture: no picture written"
    exit 1
}
puts "clock_picture: $::env(PICTURE_OUT), [llength $trunk] trunk and tap nets highlighted"
exit 0
