# Global placement

source flow/views.tcl
read_db $build/6_scan.odb
read_tool_settings
read_sdc constraints/${level}_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# Place for timing and routability
global_placement -timing_driven -routability_driven -density $place_density

# Repair slew, capacitance and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Report placed timing at the slow corner
file mkdir $build/reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 > $build/reports/place_setup.txt
report_checks -path_delay min -group_path_count 20 > $build/reports/place_hold.txt
set summary [open $build/reports/place_summary.txt w]
puts $summary "wns_ps [format %.1f [expr {1e12 * min(0, [sta::worst_slack_cmd max])}]]"
puts $summary "worst_setup_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd max]}]]"
puts $summary "tns_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]]"
puts $summary "hold_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]]"
puts $summary "cell_area_um2 [format %.1f [expr {1e12 * [rsz::design_area]}]]"
close $summary
report_design_area
report_wns
report_tns

write_db $build/7_place.odb
write_def $build/7_place.def
