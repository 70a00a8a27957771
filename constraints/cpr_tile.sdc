if {![info exists cpr_mode] || $cpr_mode ni {func shift flow views}} {
    error "cpr_tile.sdc: set cpr_mode to func, shift, flow or views before sourcing it"
}

# clock
set period [dict get {func 888 shift 10000 flow 888 views 888} $cpr_mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan enable
if {$cpr_mode eq "func"} {
    # scan_en is tied low in functional operation
    set_case_analysis 0 [get_ports scan_en]
} elseif {$cpr_mode eq "shift"} {
    # The constant goes on the SE pins of the scan flip-flops only. An ICG whose SE is held at 1 passes no clock
    # edge in OpenSTA, so a constant on the port would leave every register behind a clock gate untimed in shift.
    set_case_analysis 1 [get_pins -hierarchical -filter "lib_pin_name == SE" -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"]]
}

# port environment
# The Liberty views go without a driving cell, since write_timing_model would add the clock port's driver to every
# arc and so make hold at the top look better than it is.
if {$cpr_mode ne "views"} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# port budgets
# Every input is launched by a channel register of the top and every output is captured by a top register, with
# only a pin register or an output register on the tile side. The outside gets half the period, which leaves
# 888 - 444 - 25 = 419 ps for the pin buffer and the register inside. The 20 ps minimum lies under the
# fast-corner clock-to-output of a top register (about 25 ps), with no wire.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set_input_delay {*}$outside -max [expr {0.5 * $period}] $inputs
set_input_delay {*}$outside -min 20 $inputs
set_output_delay {*}$outside -max [expr {0.5 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
