source flow/cpr_top/geometry.tcl
set block [ord::get_db_block]

# The input register and the strip registers carry no logic, so wire length alone leaves them anywhere on the way
# from the symbol pins to the delay SRAMs, and global placement piles them up beside the SRAMs. Inclusive regions keep
# the input register at the pins and spread the strip stages evenly along the strips. Other cells may use the same
# area.
proc guide {block name box patterns} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[regexp $pattern [$inst getName]]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    if {!$count} {
        error "guides: no instance for $name"
    }
    return $count
}

# input register, in the west band
set input_count [guide $block input_register [list $margin $margin $array_x $core_top] \
    {{^block_(valid|frame|data\\?\[[0-9]+\\?\])\$}}]

# strip stages, centred at equal steps between the west band and the write ports of the delay SRAMs
set strip_start [expr {$margin + $west_band / 2}]
set strip_end [expr {$east_band_x + $neighbour_channel + [$delay_ram getWidth]}]
set window [microns_to_dbu 10]
set strips [dict create north [list $north_strip_y $core_top] south [list $margin $south_row_y]]
dict for {strip span} $strips {
    lassign $span low high
    for {set stage 0} {$stage < 3} {incr stage} {
        set centre [expr {$strip_start + ($stage + 1) * ($strip_end - $strip_start) / 4}]
        guide $block strip_${strip}_$stage [list [expr {$centre - $window}] $low [expr {$centre + $window}] $high] \
            [list "^u_strip_$strip\[/.\]g_stage\\\\?\\\[$stage\\\\?\\\]\\."]
    }
}
utl::info FLW 924 "guides: $input_count input register flip-flops in the west band, strip stages in six windows"
