# Fill and final database

source flow/corners.tcl
read_db $build/11_eco.odb
set ::clock_tree_built 1
read_flow_constraints

# Fill every row gap
# Plain fillers of each threshold only, because decaps placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# Write the final database and DEF before any extraction
write_db $build/12_final.odb
write_def $build/final.def
write_verilog $build/final.v

# Check the routing once more
file mkdir $build/reports
drt::check_drc -output_file $build/reports/final_drc.rpt
check_antennas -report_file $build/reports/antenna_final.rpt

# Time the extracted layout at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_checks -path_delay max -scenes [corner_scenes ss] -group_path_count 20 > $build/reports/final_setup.txt
report_checks -path_delay min -scenes [corner_scenes ff] -group_path_count 20 > $build/reports/final_hold.txt
report_clock_skew > $build/reports/final_skew.txt
report_clock_latency > $build/reports/final_latency.txt
unset_case_analysis [get_ports test_mode]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.txt
set_case_analysis 0 [get_ports test_mode]
write_summary final
