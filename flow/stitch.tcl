# Scan stitching

source flow/views.tcl
read_db $build/7_place.odb
read_sdc constraints/${level}_func.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]

proc center {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDefUnits]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc distance {from to} {
    lassign $from x1 y1
    lassign $to x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set name "scan_net_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
        set net [odb::dbNet_create [ord::get_db_block] [regsub -all {[^A-Za-z0-9_]} $name _]]
        $iterm connect $net
    }
    return $net
}

# Collect the scan flops with their places and clock nets
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lassign [center $inst] x y
        set clocks {}
        foreach clock [get_property [get_pins [$inst getName]/CLK] clocks] {
            lappend clocks [get_name $clock]
        }
        lappend flops [list $inst $x $y [[[$inst findITerm CLK] getNet] getName] $clocks]
    }
}
puts "stitch: [llength $flops] scan flops"

# Share the flops out to the segments in columns from west to east
# Segment k takes the k-th slice of the flops by x, so the segments differ by one flop at most.
if {$level eq "syg_bank"} {
    set segments $scan_segments
} else {
    set segments $scan_chains
}
set by_x [lsort -real -index 1 $flops]
set count [llength $by_x]
set order {}
for {set segment 0} {$segment < $segments} {incr segment} {
    set first [expr {$segment * $count / $segments}]
    set last [expr {($segment + 1) * $count / $segments - 1}]
    set column [lrange $by_x $first $last]

    # Run south through the west half of the column and back north through the east half
    set half [expr {[llength $column] / 2}]
    set south [lsort -real -decreasing -index 2 [lrange $column 0 [expr {$half - 1}]]]
    set north [lsort -real -increasing -index 2 [lrange $column $half end]]
    set path [concat $south $north]

    # Keep each clock tree together, in the order the path first meets it, with the core clock's trees first
    # The latch at the start of a top segment takes the first flop's clock. On an axi_clk tree it would open
    # on the falling edge of the half-rate clock, together with the core edge that launches the partition's
    # last flop, and borrow the whole partition exit.
    set trees {}
    set late_trees {}
    foreach flop $path {
        set tree [lindex $flop 3]
        if {$tree in $trees || $tree in $late_trees} {
            continue
        }
        if {[lindex $flop 4] eq "core_clk"} {
            lappend trees $tree
        } else {
            lappend late_trees $tree
        }
    }
    set trees [concat $trees $late_trees]
    set grouped {}
    foreach tree $trees {
        foreach flop $path {
            if {[lindex $flop 3] eq $tree} {
                lappend grouped $flop
            }
        }
    }

    # Keep a synchronizer's first stage off the end of a segment
    if {[llength $grouped] > 1 && [string match $sync_first_stage [[lindex $grouped end 0] getName]]} {
        set grouped [concat [lrange $grouped 0 end-2] [list [lindex $grouped end] [lindex $grouped end-1]]]
    }
    lappend order $grouped
}

# Find where each segment starts and ends
proc segment_ends {segment} {
    global level block
    if {$level eq "syg_bank"} {
        set start [[$block findBTerm "scan_in\[$segment\]"] getNet]
    } else {
        set partition [$block findInst "u_bank[expr {$segment / 8}]"]
        set start [net_of [$partition findITerm "scan_out\[[expr {$segment % 8}]\]"]]
    }
    list $start [$block findBTerm "scan_out\[$segment\]"]
}

# Add a lockup latch on the given clock
proc add_latch {name clock_net input_net place} {
    global block latch_master dbu
    set latch [odb::dbInst_create $block $latch_master $name]
    [$latch findITerm D] connect $input_net
    [$latch findITerm CLK] connect $clock_net
    set output [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $output
    lassign $place x y
    $latch setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $latch setPlacementStatus PLACED
    return $latch
}

# Stitch each segment
# A lockup latch goes in where the clock tree changes, where a hop spans more than the limit, and at the
# start of every top segment, where the chain leaves a partition. That latch stands beside the segment's
# first flop on that flop's clock, so that its half cycle covers a short wire; the long wire from the
# partition's scan output ends at the latch, which closes a full cycle after the partition launches.
set chain_file [open $build/scan_chains.txt w]
puts $chain_file "# segment position kind instance x_um y_um"
set latches 0
for {set segment 0} {$segment < $segments} {incr segment} {
    lassign [segment_ends $segment] net port
    set previous {}
    set position 0
    foreach flop [lindex $order $segment] {
        lassign $flop inst x y tree
        if {$previous eq {} && $level eq "syg_top"} {
            set latch [add_latch scan_lockup_${segment}_$latches [[$inst findITerm CLK] getNet] $net [list $x $y]]
            puts $chain_file "$segment $position latch [$latch getName] [format %.2f $x] [format %.2f $y]"
            set net [[$latch findITerm Q] getNet]
            incr position
            incr latches
        }
        if {$previous ne {}} {
            lassign $previous last_inst last_x last_y last_tree
            if {$tree ne $last_tree || [distance [list $last_x $last_y] [list $x $y]] > $scan_hop_limit} {
                set place [list [expr {($x + $last_x) / 2}] [expr {($y + $last_y) / 2}]]
                set latch [add_latch scan_lockup_${segment}_$latches [[$last_inst findITerm CLK] getNet] $net $place]
                puts $chain_file "$segment $position latch [$latch getName] [format %.2f [lindex $place 0]] [format %.2f [lindex $place 1]]"
                set net [[$latch findITerm Q] getNet]
                incr position
                incr latches
            }
        }
        [$inst findITerm SI] connect $net
        puts $chain_file "$segment $position flop [$inst getName] [format %.2f $x] [format %.2f $y]"
        set net [net_of [$inst findITerm QN]]
        set previous $flop
        incr position
    }
    # Hand the port from its tie cell to the chain
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
    }
    $port connect $net
}
close $chain_file
puts "stitch: $segments segments, $latches lockup latches"

# Remove the ties and port buffers that drove the scan outputs, now that nothing reads them
set removed 1
set swept 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
            continue
        }
        set read 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                    set read 1
                }
            }
        }
        if {!$read} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$iterm isOutputSignal]} {
                    $iterm disconnect
                    odb::dbNet_destroy $net
                }
            }
            odb::dbInst_destroy $inst
            set removed 1
            incr swept
        }
    }
}
puts "stitch: removed $swept cells that drove the scan outputs"

# Join and legalize the latches
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_placement
check_placement

write_db $build/8_stitch.odb
write_def $build/8_stitch.def
write_verilog $build/8_stitch.v
