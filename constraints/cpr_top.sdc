if {![info exists cpr_mode] || $cpr_mode ni {func shift flow}} {
    error "cpr_top.sdc: set cpr_mode to func, shift or flow before sourcing it"
}

# clocks
set core_period [dict get {func 888 shift 10000 flow 888} $cpr_mode]
set apb_period [dict get {func 5000 shift 10000 flow 5000} $cpr_mode]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Both SRAM types have a typical view only, which stands in for every corner, so their own delays carry 10%.
foreach sram {fakeregfile_64x64 fakeram7_256x32} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram]
}

# scan enable
if {$cpr_mode eq "func"} {
    # scan_en is tied low in functional operation
    set_case_analysis 0 [get_ports scan_en]
} elseif {$cpr_mode eq "shift"} {
    # The constant goes on the SE pins of the scan flip-flops only, as in the tile. A clock gate whose SE is held at 1
    # passes no clock edge in OpenSTA.
    set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
}

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# symbol input and demapper output
set_input_delay {*}$core_outside -max 360 [get_ports in_*]
set_input_delay {*}$core_outside -min 0 [get_ports in_*]
set_output_delay {*}$core_outside -max 360 [get_ports out_*]
set_output_delay {*}$core_outside -min 0 [get_ports out_*]

# APB3
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_outside -max 2200 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2200 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan
# The tester gets half the period on each side of a chain. Chains 0 to 6 run on clk and chain 7 on pclk.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_chains
set_input_delay {*}$core_outside -min 0 $core_chains
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_chain_outputs
set_output_delay {*}$core_outside -min 0 $core_chain_outputs
set_input_delay {*}$apb_outside -max [expr {0.5 * $apb_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max [expr {0.5 * $apb_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[7]}]

# scan_en reaches the flip-flops of both clocks. Where it is timed against both, its paths into the other clock's
# flip-flops fall under the crossing bound of 888 ps below, so it gets half the functional core period, not half
# the shift period.
# In the flow mode scan_en is free only so that repair sees the shift paths and their hold. It never switches at the
# functional rate, and the tiles' own constraints already give their scan_en pins half the period, so the top's
# part is given the rest and starts at the port.
set scan_enable_budget [dict get {func 444 shift 444 flow 0} $cpr_mode]
set_input_delay {*}$core_outside -max $scan_enable_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
# In shift the tester drives scan_en with the shift clock, so there it is timed against clk alone. Its few paths
# into the pclk registers then fall under the crossing bound, and the long ones into the tiles get the shift period.
if {$cpr_mode ne "shift"} {
    set_input_delay {*}$apb_outside -max $scan_enable_budget [get_ports scan_en] -add_delay
    set_input_delay {*}$apb_outside -min 0 [get_ports scan_en] -add_delay
}

# resets
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$apb_outside 0 [get_ports presetn]
# rst_n asserts asynchronously and is released through the core's reset synchronizer, so its paths to the
# synchronizer keep a bound of one core period instead of a recovery check against clk.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 888
# no removal check on the asynchronous core reset, for the same reason
set_false_path -hold -from [get_ports rst_n]
# presetn asserts asynchronously and is released through the pclk side's own synchronizer, so its paths to that
# synchronizer keep the same bound.
set_max_delay -ignore_clock_latency -from [get_ports presetn] 888
# no removal check on the asynchronous APB reset
set_false_path -hold -from [get_ports presetn]

# clock crossing
# The pclk side hands each transfer over with a request toggle through a two-stage synchronizer, and its holding
# registers stay stable until the acknowledge returns. One core period bounds every path from pclk to clk, so that
# the holding registers settle before the toggle is seen.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 888
# no hold check from pclk to clk, since the synchronizers and the handshake decide when data is taken
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The acknowledge toggle and c_open return through two-stage synchronizers, and the read data is held from the
# acknowledge on, so the same bound applies from clk to pclk.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 888
# no hold check from clk to pclk, for the same reason
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
