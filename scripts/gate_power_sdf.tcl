proc fail {message} {
    puts "GATE_POWER_SDF FAIL $message"
    exit 1
}

foreach name {GATE_POWER_VARS GATE_POWER_ODB GATE_POWER_SPEF GATE_POWER_SDC GATE_POWER_SDF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {GATE_POWER_VARS GATE_POWER_ODB GATE_POWER_SPEF GATE_POWER_SDC} {
    if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
        fail "no file $::env($name)"
    }
}

source $::env(GATE_POWER_VARS)
foreach library $::env(TC_NLDM_LIB_FILES) {
    if {[catch {read_liberty $library} message]} {
        fail "read_liberty $library: $message"
    }
}
if {[catch {read_db $::env(GATE_POWER_ODB)} message]} {
    fail "read_db: $message"
}
if {[catch {read_sdc $::env(GATE_POWER_SDC)} message]} {
    fail "read_sdc: $message"
}
set_propagated_clock [all_clocks]
# The delays are those of the typical cell, without the margins for on-chip variation.
foreach early_late {-early -late} {
    foreach kind {-cell_delay -net_delay} {
        set_timing_derate $early_late $kind 1.0
    }
}
if {[catch {read_spef $::env(GATE_POWER_SPEF)} message] || !$message} {
    fail "read_spef: $message"
}
if {[catch {write_sdf -no_timestamp -digits 2 $::env(GATE_POWER_SDF)} message]} {
    fail "write_sdf: $message"
}
puts "GATE_POWER_SDF PASS $::env(GATE_POWER_SDF)"
exit 0
