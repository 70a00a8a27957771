# The flow's layer RC (LEAF_BASE_RC) with no resistance on the layers of LEAF_ZERO, their capacitance kept.
source $::env(LEAF_BASE_RC)
set tech [ord::get_db_tech]
foreach name $::env(LEAF_ZERO) {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        error "no layer $name"
    }
    if {[$layer getType] eq "CUT"} {
        set_layer_rc -via $name -resistance 0
    } else {
        # est gives F/m, set_layer_rc takes fF/um
        set_layer_rc -layer $name -resistance 0 \
            -capacitance [expr {[est::layer_capacitance $layer [sta::cmd_scene]] * 1e9}]
    }
}
report_layer_rc
