# Hand-off constraints of one mode

source flow/corners.tcl
read_db $::env(FLOW_HANDOFF_DB)
set handoff $::env(FLOW_HANDOFF)
set mode_name $::env(FLOW_MODE)
set sdc $handoff/${level}_$mode_name.sdc

# Write the constraints as the timer holds them, with no library named for the driving cells
# Every corner's cells stand in a library of their own name, so a file that named the slow one would lose
# its drivers at the fast corner.
proc write_plain_sdc {file} {
    write_sdc -digits 4 $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    set channel [open $file w]
    puts -nonewline $channel [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
    close $channel
}

# List the lines that hold a constraint
proc constraint_lines {file} {
    set channel [open $file]
    set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\s*(#|$)}]
    close $channel
    return $lines
}

if {![info exists ::env(FLOW_SDC_CHECK)]} {
    # Read the mode's constraints on the extracted layout at both corners
    # Port budgets then count from the register nearest the mean clock arrival at both corners.
    set ::clock_tree_built 1
    foreach corner $corners {
        read_spef -corner $corner $handoff/${level}_$corner.spef
    }
    read_sdc constraints/${level}_$mode_name.sdc
    write_plain_sdc $sdc
    puts "handoff: $level $mode_name constraints written, [llength [constraint_lines $sdc]] lines"
} else {
    # Read the written file alone and check that it gives the same constraints back
    set lines [constraint_lines $sdc]
    if {[lsearch -regexp $lines {^\s*source\s}] >= 0} {
        error "handoff: $sdc sources another file"
    }
    read_sdc $sdc
    write_plain_sdc $sdc.check
    set again [constraint_lines $sdc.check]
    file delete $sdc.check
    if {$again ne $lines} {
        foreach line $lines line_again $again {
            if {$line ne $line_again} {
                puts "handoff: written  $line"
                puts "handoff: read back $line_again"
                break
            }
        }
        error "handoff: $sdc does not read back to the same constraints"
    }
    puts "handoff: $level $mode_name constraints read back, [llength $lines] lines agree"
}
