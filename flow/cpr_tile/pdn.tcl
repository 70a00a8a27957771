add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The drop budget of 1.0% (7 mV at the typical corner of the power analysis) is shared by the rails and the M5
# straps. At a planning estimate of 15 uA per um2, M1 and M2 rails between M5 straps 10.8 um apart drop about
# 1.5 mV, and 0.12 um M5 straps between M6 straps 5.4 um apart drop about 2 mV. The M6 straps are the tile's
# supply pins, which the top reaches from M9 at every crossing.
# The outer M5 straps stand within half a pitch of the core edges. Rails beyond the last strap are fed from one end
# only, and with the straps set half a pitch further in, those ends dropped 1.10% (7.7 mV) at the east edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set m5_pitch 10.8
set m6_pitch 5.4
set m5_offset [expr {fmod($core_width, $m5_pitch) / 2}]
set m6_offset [expr {fmod($core_height, $m6_pitch) / 2 + $m6_pitch / 2}]

define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
