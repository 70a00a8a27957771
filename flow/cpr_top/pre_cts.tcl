# Clock distribution of the top
# The clock enters at the middle of the north edge. A trunk runs from there to the die centre in the middle channel,
# and a spine runs east and west along that channel. Every tile column and every region of the top's registers is
# entered through a tap buffer, and the tree builder grows the leaf trees below the registers' taps.
# flow/cpr_top/post_cts.tcl then pads the early taps to the latest one.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# SRAM clock pins
# The SRAMs are taken off the clock here and hung on the east band's leaves once those are built, so that they are
# clocked with the registers around them.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {fakeregfile_64x64 fakeram7_256x32}} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin ni {clk rclk wclk}} continue
        if {[$iterm getNet] eq "NULL"} {
            error "pre_cts: [$inst getName]/$pin is not connected"
        }
        lappend ::sram_clock_pins [list [$inst getName] $pin]
        $iterm disconnect
    }
}
if {[llength $::sram_clock_pins] != 5} {
    error "pre_cts: expected 5 SRAM clock pins, found [llength $::sram_clock_pins]"
}
utl::info FLW 921 "pre_cts: [llength $::sram_clock_pins] SRAM clock pins taken off the clock"

# tile rows and columns
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cpr_tile"} {
        lappend tiles $inst
    }
}
if {[llength $tiles] != 8} {
    error "pre_cts: expected 8 tiles, found [llength $tiles]"
}
set tile_boxes [lmap tile $tiles {$tile getBBox}]
set array_west [tcl::mathfunc::min {*}[lmap box $tile_boxes {$box xMin}]]
set array_east [tcl::mathfunc::max {*}[lmap box $tile_boxes {$box xMax}]]
set array_south [tcl::mathfunc::min {*}[lmap box $tile_boxes {$box yMin}]]
set array_north [tcl::mathfunc::max {*}[lmap box $tile_boxes {$box yMax}]]
set south_row_top [tcl::mathfunc::min {*}[lmap box $tile_boxes {expr {[$box yMax] < $array_north ? [$box yMax] : $array_north}}]]
set north_row_bottom [tcl::mathfunc::max {*}[lmap box $tile_boxes {expr {[$box yMin] > $array_south ? [$box yMin] : $array_south}}]]
set spine_y [expr {($south_row_top + $north_row_bottom) / 2}]

# tile clock pins by column, west to east
set columns {}
foreach tile $tiles {
    set iterm [$tile findITerm clk]
    set box [$iterm getBBox]
    dict lappend columns [expr {([$box xMin] + [$box xMax]) / 2}] $iterm
}
set column_x [lsort -integer [dict keys $columns]]
if {[llength $column_x] != 4} {
    error "pre_cts: the tiles' clock pins stand in [llength $column_x] columns, not 4"
}

# the top's clock sinks by region
# The west band and the strips are long and narrow, so they are cut into pieces of 30 to 70 registers, which the
# builder reaches with two levels. In one piece each, the west band's 130 registers took 129 ps below their tap and
# a strip's 128 took 100 ps, against 62 ps for 63 registers.
set clock_net [[$block findBTerm clk] getNet]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set array_width [expr {$array_east - $array_west}]
set regions {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set quarter [expr {min(3, max(0, 4 * ($x - $array_west) / $array_width))}]
    if {$x < $array_west} {
        set region [expr {$y < $spine_y ? "west_south" : "west_north"}]
    } elseif {$x >= $array_east} {
        set region east_[lindex {south middle north} [expr {min(2, 3 * ($y - [$die yMin]) / [$die dy])}]]
    } elseif {$y >= $array_north} {
        set region strip_north_$quarter
    } elseif {$y < $array_south} {
        set region strip_south_$quarter
    } else {
        set region [expr {$x < $centre_x ? "channel_west" : "channel_east"}]
    }
    dict lappend regions $region $iterm
}
foreach region {west_south west_north east_south east_middle east_north strip_north_0 strip_north_1 strip_north_2
    strip_north_3 strip_south_0 strip_south_1 strip_south_2 strip_south_3 channel_west channel_east} {
    if {![dict exists $regions $region]} {
        error "pre_cts: no clock sink in region $region"
    }
}

# buffers of the trunk, spine and taps
# Each is placed on a row at the given point, and the detailed placement after the tree moves it to the nearest
# free site.
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set tap_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
# A buffer's output net takes its name with the suffix _net. Instances and nets share one name space in a Verilog
# netlist, and a net named after its driver also lost its parasitics when the route's extraction was read back.
proc place_clock_buffer {name master x y input} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set core [$block getCoreArea]
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
    set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    return $net
}

proc move_sinks {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# trunk from the north edge to the die centre
set pin_x [[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] xCenter]
set strip_north_y [expr {($array_north + [$core yMax]) / 2}]
set strip_south_y [expr {([$core yMin] + $array_south) / 2}]
set head [place_clock_buffer clk_trunk_head $trunk_master $pin_x $strip_north_y $clock_net]
set centre [place_clock_buffer clk_trunk_centre $trunk_master $centre_x $spine_y $head]

# spine west and east, each buffer midway between the clock pins of two tile columns
lassign $column_x column_0 column_1 column_2 column_3
set spine_west [place_clock_buffer clk_spine_west $trunk_master [expr {($column_0 + $column_1) / 2}] $spine_y $centre]
set spine_east [place_clock_buffer clk_spine_east $trunk_master [expr {($column_2 + $column_3) / 2}] $spine_y $centre]

# west band driver beside the west spine buffer
# The two west band taps hang on 120 um of wire each. On the west spine buffer they slowed the tile columns behind
# it by 15 to 20 ps, so they get a driver of their own from the centre.
set west_band [place_clock_buffer clk_west_band $trunk_master [expr {($column_0 + $column_1) / 2}] $spine_y $centre]

# tile columns
# Each pair of tiles gets its own tap, which keeps their 18 fF of clock pins off the spine.
foreach x $column_x input [list $spine_west $spine_west $spine_east $spine_east] index {0 1 2 3} {
    set net [place_clock_buffer clk_tap_column_$index $tap_master $x $spine_y $input]
    move_sinks [dict get $columns $x] $net
}

# risers to the strips in the neighbour channels between the first two and the last two columns, and the driver
# of the east band at the east end of the spine, fed from the centre so that its 1,500 registers have one buffer
# fewer ahead of them
set gaps {}
foreach box $tile_boxes {
    lappend gaps [$box xMin] [$box xMax]
}
set gaps [lsort -integer -unique $gaps]
set riser_west_x [expr {([lindex $gaps 1] + [lindex $gaps 2]) / 2}]
set riser_east_x [expr {([lindex $gaps end-2] + [lindex $gaps end-1]) / 2}]
set riser_west [place_clock_buffer clk_riser_west $trunk_master $riser_west_x $spine_y $spine_west]
set riser_east [place_clock_buffer clk_riser_east $trunk_master $riser_east_x $spine_y $spine_east]
set east_band [place_clock_buffer clk_east_band $trunk_master [expr {$array_east + 2 * $dbu}] $spine_y $centre]

# taps at the centre of their sinks
set taps {
    west_south west_band west_north west_band channel_west spine_west
    strip_north_0 riser_west strip_north_1 riser_west strip_south_0 riser_west strip_south_1 riser_west
    strip_north_2 riser_east strip_north_3 riser_east strip_south_2 riser_east strip_south_3 riser_east
    channel_east spine_east east_south east_band east_middle east_band east_north east_band
}
set tap_nets {}
foreach {region input} $taps {
    set sinks [dict get $regions $region]
    set x 0
    set y 0
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    set net [place_clock_buffer clk_tap_$region $tap_master [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}] \
        [set $input]]
    move_sinks $sinks $net
    lappend tap_nets [$net getName]
    utl::info FLW 927 "pre_cts: clk_tap_$region drives [llength $sinks] clock pins"
}

# The builder grows trees below the registers' taps and on pclk alone. Without the list it would buffer the trunk
# again.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tap_nets pclk}"

# clock rule of the trunk and spine
# These nets run up to 150 um between buffers. Twice the spacing keeps the coupling to neighbouring signal wires at
# about half of a minimum-spaced wire's. Twice the width as well broke the rect-only rule of M4 and M5 where the
# wide wires met vias and the clock pin (six router violations that did not clear), so the width stays the layer's.
create_ndr -name clock_trunk -spacing *2
foreach name {clk clk_trunk_head_net clk_trunk_centre_net clk_spine_west_net clk_spine_east_net clk_riser_west_net
    clk_riser_east_net clk_east_band_net clk_west_band_net} {
    assign_ndr -ndr clock_trunk -net $name
}
