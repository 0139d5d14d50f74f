# Borrowing at the partition-exit latches

# Take exactly one corner a session
# With both corners loaded, the port budgets' reference pin is chosen over both corners' clock arrivals,
# so each corner is timed in a session of its own.
if {![info exists ::env(FLOW_CORNER)] || $::env(FLOW_CORNER) ni {ss ff}} {
    puts "exit-borrow: FLOW_CORNER must name one corner, ss or ff"
    exit 1
}
set corner $::env(FLOW_CORNER)
source flow/corners.tcl

# Check the inputs
set inputs [list $build/12_final.odb $build/final.spef]
foreach mode $flow_modes {
    lappend inputs constraints/${level}_$mode.sdc
}
foreach input $inputs {
    if {![file isfile $input] || [file size $input] == 0} {
        puts "exit-borrow: $input is missing or empty"
        exit 1
    }
}

# Load the final layout with its parasitics
# The constraints go first, because a scene that is defined after read_spef gets no parasitics. The port
# budgets' reference pin is therefore chosen on the clock tree without them.
read_db $build/12_final.odb
set ::clock_tree_built 1
read_flow_constraints
read_spef $build/final.spef
puts "exit-borrow: $level at [string toupper $corner], [file tail $build/12_final.odb] with [file tail $build/final.spef]"

# Report each latch that a partition's scan output feeds
# Borrow is the time that the latch passes on in func, and the slack is that of the path after it.
set exits 0
set borrowing 0
foreach latch [get_cells -filter "ref_name =~ DLL*" *] {
    set name [get_name $latch]
    with_output_to_variable report {report_checks -path_delay max -scenes $corner -to [get_pins $name/D] -format full}
    if {![regexp {u_bank\d/scan_out\[\d+\]} $report source]} {
        continue
    }
    incr exits
    set borrow 0.0
    regexp {actual time borrow\s+(-?[0-9.]+)} $report -> borrow
    with_output_to_variable after {report_checks -path_delay max -scenes $corner -through [get_pins $name/Q] -format end}
    set slack [lindex [regexp -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $after] 1]
    if {$borrow > 0} {
        incr borrowing
    }
    puts [format "exit: %-22s from %-20s borrow %7.2f ps, slack after the latch %7.2f ps" $name $source $borrow $slack]
}
puts "exit: $borrowing of $exits partition-exit latches borrow at [string toupper $corner] in func"

# Sort the endpoints' instances by kind
foreach flop [all_registers -edge_triggered] {
    set kind([get_full_name $flop]) flop
}
set latch_data_pins {}
foreach latch [all_registers -level_sensitive] {
    set kind([get_full_name $latch]) latch
    lappend latch_data_pins [get_pins [get_full_name $latch]/D]
}
foreach other [get_cells -filter "is_macro == 1 || ref_name =~ ICG*" *] {
    set kind([get_full_name $other]) other
}
set classes {flop port other latch}

# Find the worst slack of every endpoint class in each mode
# Every constrained endpoint is listed and must fall in one class, so the classes' minimum is the mode's worst.
# Partition and macro pins, clock gate enables and the reset bypass's delay bound count as other.
set table {}
foreach mode $flow_modes scene [corner_scenes $corner] {
    set row [list $mode]
    foreach check {max min} {
        set ends [find_timing_paths -path_delay $check -scenes $scene -group_path_count 100000000 -endpoint_path_count 1]
        foreach class $classes {
            set worst($class) ""
        }
        foreach end $ends {
            set pin [$end pin]
            if {[$pin is_top_level_port]} {
                set class port
            } else {
                set instance [get_full_name [$pin instance]]
                if {[info exists kind($instance)]} {
                    set class $kind($instance)
                } elseif {[$end is_path_delay]} {
                    set class other
                } else {
                    error "exit-borrow: endpoint [get_full_name $pin] in $mode at $corner falls in no class"
                }
            }
            set slack [get_property $end slack]
            if {$worst($class) eq "" || $slack < $worst($class)} {
                set worst($class) $slack
            }
        }
        foreach class $classes {
            if {$worst($class) eq ""} {
                error "exit-borrow: no $class endpoint has a [expr {$check eq "max" ? "setup" : "hold"}] check in $mode at $corner"
            }
            lappend row [format %.1f $worst($class)]
        }
        puts "exit-borrow: $mode [expr {$check eq "max" ? "setup" : "hold"}] at $corner over [llength $ends] endpoints"
    }

    # Read the borrow of every latch from its setup report
    # A latch that takes no time still reports an actual borrow of zero, so a block without one is an error.
    with_output_to_variable report {report_checks -path_delay max -scenes $scene -to $latch_data_pins -group_path_count 100000000 -endpoint_path_count 1 -format full}
    set largest 0.0
    set largest_latch none
    set latch_paths 0
    foreach block [lrange [split [string map {Startpoint: \x01} $report] \x01] 1 end] {
        if {![regexp {Endpoint: (\S+)} $block -> latch] || ![regexp {actual time borrow\s+(-?[0-9.]+)} $block -> borrow]} {
            error "exit-borrow: a latch path in $mode at $corner gives no borrow"
        }
        incr latch_paths
        if {$borrow > $largest} {
            set largest $borrow
            set largest_latch $latch
        }
    }
    if {$latch_paths == 0} {
        error "exit-borrow: no latch has a setup path in $mode at $corner"
    }
    lappend row [format %.1f $largest] $largest_latch
    puts "exit-borrow: $mode borrow at $corner over $latch_paths latch paths"
    lappend table $row
}

# Write the table of the corner
set title "$level at [string toupper $corner], worst slack by endpoint class and largest borrow, ps"
set row_format "%-8s %8s %8s %8s %8s   %8s %8s %8s %8s   %7s  %s"
set lines [list $title]
lappend lines [format "%-8s %-35s   %-35s   %s" "" setup hold "largest borrow"]
lappend lines [format $row_format mode {*}$classes {*}$classes "" latch]
foreach row $table {
    lappend lines [format $row_format {*}$row]
}
set file [open $build/exit_borrow_$corner.txt w]
puts $file [join $lines \n]
close $file
foreach line $lines {
    puts "exit: $line"
}
puts "exit-borrow: table written to $build/exit_borrow_$corner.txt"
