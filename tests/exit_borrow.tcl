# Borrowing at the partition-exit latches

source flow/corners.tcl
read_db $build/12_final.odb
set ::clock_tree_built 1
read_flow_constraints
read_spef $build/final.spef

# Report each latch that a partition's scan output feeds
# Borrow is the time that the latch passes on at SS in func, and the slack is that of the path after it.
set exits 0
set borrowing 0
foreach latch [get_cells -filter "ref_name =~ DLL*" *] {
    set name [get_name $latch]
    with_output_to_variable report {report_checks -path_delay max -scenes ss -to [get_pins $name/D] -format full}
    if {![regexp {u_bank\d/scan_out\[\d+\]} $report source]} {
        continue
    }
    incr exits
    set borrow 0.0
    regexp {actual time borrow\s+(-?[0-9.]+)} $report -> borrow
    with_output_to_variable after {report_checks -path_delay max -scenes ss -through [get_pins $name/Q] -format end}
    set slack [lindex [regexp -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $after] 1]
    if {$borrow > 0} {
        incr borrowing
    }
    puts [format "exit: %-22s from %-20s borrow %7.2f ps, slack after the latch %7.2f ps" $name $source $borrow $slack]
}
puts "exit: $borrowing of $exits partition-exit latches borrow at SS in func"
