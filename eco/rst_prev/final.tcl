# Fill and final database of the ECO

source eco/rst_prev/common.tcl
read_db $build/4_route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_flow_constraints

# Fill every row gap as the release did
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# Write the final database, DEF and netlist before any extraction
# The database keeps the flow's final name, so that views, tests and sign-off read it as they read the top's.
write_db $build/12_final.odb
write_def $build/final.def
write_verilog $build/final.v

# Refresh the new flops' places in the chain order
set chain_file [open $build/scan_chains.txt]
set lines [split [string trim [read $chain_file]] \n]
close $chain_file
set chain_file [open $build/scan_chains.txt w]
foreach line $lines {
    set words [split $line]
    if {[lindex $words 2] eq "flop" && [lindex $words 3] in $new_flops} {
        lassign [center [$block findInst [lindex $words 3]]] x y
        set line [join [list {*}[lrange $words 0 3] [format %.2f $x] [format %.2f $y]]]
    }
    puts $chain_file $line
}
close $chain_file

# List what the ECO removed and added, for the frozen check's exceptions
set changes [open $build/eco_changes.txt w]
set removed [open $build/eco_removed.txt]
foreach line [split [string trim [read $removed]] \n] {
    puts $changes "removed [lindex [split $line] 0]"
}
close $removed
set added 0
foreach inst [$block getInsts] {
    if {![is_new $inst]} {
        continue
    }
    incr added
    if {[$inst getName] in $new_flops} {
        puts $changes "flop [$inst getName]"
    } elseif {[string match ${prefix}clkbuf_* [$inst getName]]} {
        puts $changes "leaf [$inst getName]"
    }
}
close $changes
puts "final: $added cells added"

# Check the routing once more
drt::check_drc -output_file $build/reports/final_drc.rpt
check_antennas -report_file $build/reports/antenna_final.rpt

# Time the extracted layout at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_checks -path_delay max -scenes [corner_scenes ss] -group_path_count 20 > $build/reports/final_setup.txt
report_checks -path_delay min -scenes [corner_scenes ff] -group_path_count 20 > $build/reports/final_hold.txt
report_clock_skew > $build/reports/final_skew.txt
unset_case_analysis [get_ports test_mode]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.txt
set_case_analysis 0 [get_ports test_mode]
write_summary final
