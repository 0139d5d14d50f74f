# Cells by stage and kind

set build $::env(FLOW_BUILD)
set stages {1_floorplan 2_macros 3_pins 4_taps 5_power 6_scan 7_place 8_stitch 9_cts 10_grt 11_route 11_eco 12_final}
set kinds {logic flops gates latches ties placement repair ports clock hold taps fill macros}
set counted_kinds [lrange $kinds 0 end-3]

# Class one cell by its master, its name and the synthesized netlist's names
# Tie cells go by master, because placement names each new tie after the cell that it feeds.
proc cell_kind {name master} {
    set master_name [$master getName]
    if {[$master isBlock]} {
        return macros
    }
    switch -regexp -- $master_name {
        {^FILLER} { return fill }
        {^TAPCELL} { return taps }
        {^TIE} { return ties }
    }
    switch -regexp -- $name {
        {^scan_lockup_} { return latches }
        {^rebuffer\d+$} { return placement }
        {^load_slew\d+$} { return repair }
        {^(input|output)\d+$} { return ports }
        {^(clkbuf_|axi_clk_delay)} { return clock }
        {^hold\d+$} { return hold }
    }
    if {[dict exists $::synthesized $name]} {
        switch -regexp -- $master_name {
            {^(SDF|DFF)} { return flops }
            {^ICG} { return gates }
        }
        return logic
    }
    error "cells: $name ($master_name) fits no kind"
}

# Print the table header
set columns [concat stage $kinds counted change resized]
set line_format "%-12s[string repeat { %9s} [expr {[llength $columns] - 1}]]"
proc table_line {values} {
    puts [format $::line_format {*}$values]
}

# Count every stage database
set synthesized [dict create]
set previous_masters [dict create]
set previous_counted ""
set totals [dict create]
foreach stage $stages {
    set path $build/$stage.odb
    puts "cells: reads $path"
    read_db $path
    set counts [dict create]
    foreach kind $kinds {
        dict set counts $kind 0
    }
    set masters [dict create]
    set resized 0
    set instances [[ord::get_db_block] getInsts]

    # Take the first database's names as the synthesized netlist
    if {$stage eq [lindex $stages 0]} {
        foreach inst $instances {
            dict set synthesized [$inst getName] 1
        }
    }

    # Class each cell and note a changed master
    foreach inst $instances {
        set name [$inst getName]
        set master [$inst getMaster]
        dict incr counts [cell_kind $name $master]
        if {[$master isBlock] || [string match FILLER* [$master getName]]} {
            continue
        }
        dict set masters $name [$master getName]
        if {[dict exists $previous_masters $name] && [dict get $previous_masters $name] ne [$master getName]} {
            incr resized
        }
    }

    # Sum the kinds that the placed cell count takes, fill, taps and macros aside
    set counted 0
    foreach kind $counted_kinds {
        incr counted [dict get $counts $kind]
    }
    set change [expr {$previous_counted eq "" ? 0 : $counted - $previous_counted}]
    dict set totals $stage $counted
    dict set rows $stage [concat $stage [dict values $counts] $counted $change $resized]
    set previous_masters $masters
    set previous_counted $counted
    ord::clear
}

# Report the table
puts ""
puts "cells: by stage and kind, fill, taps and macros outside counted; resized counts cells whose master changed"
table_line $columns
foreach stage $stages {
    table_line [dict get $rows $stage]
}

# Compare with the standard cell counts of the stage summaries
# The clock tree stage writes cts_built before its repairs, so no database matches it.
puts ""
set failed 0
foreach {summary stage} {cts_built {} cts 9_cts grt_before_repair 9_cts grt 10_grt eco_before 11_route eco 11_eco final 12_final} {
    set path $build/reports/${summary}_summary.txt
    puts "cells: reads $path"
    set file [open $path]
    regexp -line {^standard_cells (\d+)$} [read $file] -> reported
    close $file
    if {$stage eq ""} {
        puts "cells: $summary reports $reported standard cells"
    } elseif {$reported == [dict get $totals $stage]} {
        puts "cells: $summary reports $reported standard cells, as counted in $stage"
    } else {
        puts "cells: $summary reports $reported standard cells, but $stage holds [dict get $totals $stage]"
        set failed 1
    }
}

# Show the flow's own lines on latches, delay buffers and the hold ECO
puts ""
foreach log {8_stitch 9_cts 11_eco} {
    set path $build/$log.log
    puts "cells: reads $path"
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[regexp {^(stitch|cts|eco): } $line] && ![string match {*: stage *} $line]} {
            puts "  $line"
        }
    }
    close $file
}
if {$failed} {
    error "cells: a stage summary disagrees with its database"
}
puts "cells: done"
