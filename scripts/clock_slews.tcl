# The worst clock-pin slew on each clock net of a routed top, read with the typical libraries alone as sign-off reads
# it (the platform's TT libraries and SLEW_LIBS for the macros), one net a line: name, worst slew at a register or macro clock pin in ps, and the number of such pins.
foreach name {SLEW_VARS SLEW_ODB SLEW_SPEF SLEW_LIBS SLEW_SDC SLEW_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock_slews: $name is not set"
    }
}
source $::env(SLEW_VARS)
foreach library [concat $::env(TC_NLDM_LIB_FILES) $::env(SLEW_LIBS)] {
    read_liberty $library
}
read_db $::env(SLEW_ODB)
set block [ord::get_db_block]

# a net named after an instance gets no parasitics from the extraction
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$block findInst [$net getName]] ne "NULL"} {
        error "clock_slews: clock net [$net getName] shares its name with an instance"
    }
}

read_spef $::env(SLEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]

set stream [open $::env(SLEW_OUT) w]
set count 0
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
    if {[$net getSigType] ne "CLOCK"} continue
    set worst 0.0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] && ![$master isBlock]} continue
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [get_property $pin slew_max]
        if {$slew eq ""} {
            error "clock_slews: [get_full_name $pin] has no slew"
        }
        set worst [expr {max($worst, $slew)}]
        incr sinks
    }
    if {!$sinks} continue
    puts $stream [format "%s %.2f %d" [$net getName] $worst $sinks]
    incr count
}
close $stream
if {!$count} {
    error "clock_slews: no clock net with a register or macro clock pin"
}
utl::info FLW 953 "clock_slews: $count clock nets written to $::env(SLEW_OUT)"
