# SRAM clock pins
# The tree builder puts the SRAMs on one macro tree with the tiles, and that clocks them well before the top's
# registers. Their clock pins are taken off the clock net here and joined to the register tree's leaves once it is
# built (flow/cpr_top/post_cts.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni {fakeregfile_64x64 fakeram7_256x32}} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "pre_cts: [$inst getName]/$pin is not connected"
        }
        lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName]]
        $iterm disconnect
    }
}
if {[llength $::sram_clock_pins] != 5} {
    error "pre_cts: expected 5 SRAM clock pins, found [llength $::sram_clock_pins]"
}
utl::info FLW 921 "pre_cts: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"
