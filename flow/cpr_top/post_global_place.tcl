# The guides steer global placement only. The legalizer keeps every cell outside a region that is not a member, so
# port and repair buffers next to the input register would find no site.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL" || ![regexp {^(input_register|strip_(north|south)_[0-2])$} [$group getName]]} continue
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

source flow/cpr_top/scan_order.tcl
