# Extraction of a routed database with OpenRCX as sign-off runs it, with the cut layers' resistance given in
# LEAF_CUTS (layer and ohms, in pairs), writing the nets of LEAF_NETS (names, space separated) to LEAF_SPEF. Run in
# openroad with LEAF_ODB and LEAF_RULES (the platform's rcx_patterns.rules).
proc require {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

proc leaf_extract {} {
    foreach file [list [require LEAF_ODB] [require LEAF_RULES]] {
        if {![file exists $file]} {
            error "no file $file"
        }
    }
    set cuts [require LEAF_CUTS]
    if {[llength $cuts] % 2} {
        error "LEAF_CUTS needs pairs of layer and ohms: $cuts"
    }
    read_db $::env(LEAF_ODB)
    set tech [ord::get_db_tech]
    foreach {name ohms} $cuts {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || [$layer getType] ne "CUT" || ![string is double -strict $ohms]} {
            error "bad cut $name $ohms"
        }
        $layer setResistance $ohms
    }
    set block [ord::get_db_block]
    foreach name [require LEAF_NETS] {
        if {[$block findNet $name] eq "NULL"} {
            error "no net $name"
        }
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(LEAF_RULES)
    write_spef -nets [require LEAF_NETS] [require LEAF_SPEF]
}

if {[catch leaf_extract message]} {
    puts "FAIL leaf_extract: $message"
    exit 1
}
exit 0
