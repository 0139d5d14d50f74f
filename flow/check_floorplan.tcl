# Floorplan and scan check

source flow/views.tcl
if {[info exists ::env(FLOW_CHECK_DB)]} {
    set database $::env(FLOW_CHECK_DB)
} else {
    set database $build/8_stitch.odb
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures {}
puts "check: $level from $database"

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDefUnits]}
}

proc judge {name passed text} {
    global failures
    if {$passed} {
        puts "check: pass $name: $text"
    } else {
        puts "check: FAIL $name: $text"
        lappend failures $name
    }
}

proc box_of {inst} {
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

set core [$block getCoreArea]
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_left core_bottom core_right core_top
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Sort the instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# Utilization of cells, taps and macros over the core
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100 * $used / (($core_right - $core_left) * ($core_top - $core_bottom))}]
if {$level eq "syg_bank"} {
    judge utilization [expr {abs($utilization - 100 * $utilization_target) <= 3}] \
        [format "%.1f%% of the core (target %.0f%%, within 3 points)" $utilization [expr {100 * $utilization_target}]]
} else {
    judge outline [expr {abs($die_width - $aspect * $die_height) <= 0.054}] \
        [format "die %.3f x %.3f um, %.4f:1 (target %.1f:1 within one site)" $die_width $die_height [expr {$die_width / $die_height}] $aspect]
}

# Macro places and orientations
if {$level eq "syg_bank"} {
    set west {}
    set east {}
    set age {}
    foreach inst $macros {
        lassign [box_of $inst] left bottom right top
        if {[string match $age_macro_pattern [$inst getName]]} {
            lappend age [list $inst $left $bottom $right $top]
        } elseif {abs($left - $core_left) < 0.1} {
            lappend west [list $inst [$inst getOrient]]
        } elseif {abs($right - $core_right) < 0.1} {
            lappend east [list $inst [$inst getOrient]]
        }
    }

    # Gap between the stacked tag macros
    set gaps {}
    foreach column [list $west $east] {
        if {[llength $column] == 2} {
            set boxes [lsort -real -index 1 [list [box_of [lindex $column 0 0]] [box_of [lindex $column 1 0]]]]
            lappend gaps [format %.3f [expr {[lindex $boxes 1 1] - [lindex $boxes 0 3]}]]
        }
    }
    judge tag_gap [expr {[llength $gaps] == 2 && [tcl::mathfunc::min {*}$gaps] >= $macro_halo - 0.001}] \
        "gaps of {$gaps} um between the stacked tag macros (at least the $macro_halo um halo)"

    # Orientation of the tag columns
    set mirrored [llength [lsearch -all -index 1 $west MY]]
    set upright [llength [lsearch -all -index 1 $east R0]]
    judge tag_columns [expr {$mirrored == 2 && $upright == 2}] \
        "$mirrored of 2 west tag macros mirrored (MY) against the west edge, $upright of 2 east ones upright (R0) against the east edge"
    set age_ok 0
    if {[llength $age] == 1} {
        lassign [lindex $age 0] inst left bottom right top
        set age_ok [expr {$top > $core_top - 0.2 && $left > $core_left + 20 && $right < $core_right - 20}]
    }
    judge age_macro $age_ok "the age macro stands at the north end of the corridor"
} else {
    set partitions {}
    set files {}
    foreach inst $macros {
        set master [[$inst getMaster] getName]
        if {$master eq $partition_master} {
            lappend partitions [concat [box_of $inst] [$inst getOrient]]
        } elseif {$master eq $register_file_master} {
            lappend files [concat [box_of $inst] [$inst getOrient]]
        }
    }
    set partitions [lsort -real -index 0 $partitions]
    set row_ok [expr {[llength $partitions] == 4}]
    set widest 0.0
    for {set index 0} {$index < [llength $partitions]} {incr index} {
        lassign [lindex $partitions $index] left bottom right top orientation
        set row_ok [expr {$row_ok && $orientation eq "R0" && abs($top - [lindex $partitions 0 3]) < 0.1}]
        set row_ok [expr {$row_ok && $top < $core_top && $top > $core_top - 2 * $north_strip}]
        if {$index > 0} {
            set widest [expr {max($widest, $left - [lindex $partitions [expr {$index - 1}] 2])}]
        }
    }
    judge partition_row $row_ok "four upright partitions in a row under the north strip"
    judge channels [expr {$widest <= 12.0 && [llength $partitions] == 4}] [format "widest channel %.2f um (at most 12)" $widest]
    set band_top [lindex $partitions 0 1]
    set files_ok [expr {[llength $files] == 6}]
    set file_top $core_bottom
    foreach file $files {
        lassign $file left bottom right top orientation
        set files_ok [expr {$files_ok && $orientation eq $register_file_orientation && abs($bottom - $core_bottom) < 0.1}]
        set file_top [expr {max($file_top, $top)}]
    }
    judge register_files $files_ok "six register files in one row along the south edge, turned $register_file_orientation so their pins face north"

    # Register file pins on the tracks of their layer and under the vertical tracks
    set tech [[ord::get_db] getTech]
    set columns [[$block findTrackGrid [$tech findLayer $pin_layer_vertical]] getGridX]
    set off_track 0
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne $register_file_master} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
                continue
            }
            set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
            set rows [[$block findTrackGrid $layer] getGridY]
            set box [$iterm getBBox]
            if {[lsearch -sorted -integer $columns [expr {([$box xMin] + [$box xMax]) / 2}]] < 0 ||
                [lsearch -sorted -integer $rows [expr {([$box yMin] + [$box yMax]) / 2}]] < 0} {
                incr off_track
            }
        }
    }
    judge file_pins [expr {$off_track == 0}] "$off_track register file pins off their tracks"

    set free [expr {$band_top - $file_top}]
    set needed [expr {$band_crossing_nets * $band_margin / $band_tracks_per_um}]
    judge band_height [expr {$free >= $needed - 0.01}] \
        [format "%.2f um free between the register files and the partitions (at least %.2f for %d crossing nets)" $free $needed $band_crossing_nets]
}

# Keep-outs around the macros
set intruders 0
foreach macro $macros {
    lassign [box_of $macro] left bottom right top
    foreach inst $cells {
        if {[string match TAPCELL* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [box_of $inst] cell_left cell_bottom cell_right cell_top
        if {$cell_right > $left - $macro_halo + 0.01 && $cell_left < $right + $macro_halo - 0.01 &&
            $cell_top > $bottom - $macro_halo + 0.01 && $cell_bottom < $top + $macro_halo - 0.01} {
            incr intruders
        }
    }
}
judge keep_outs [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"

# Pin sides
proc side_of {bterm} {
    global die_width die_height
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    if {$y < 0.5} {
        return [list bottom $x]
    } elseif {$y > $die_height - 0.5} {
        return [list top $x]
    } elseif {$x < 0.5} {
        return [list left $y]
    }
    return [list right $y]
}
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    lassign [side_of $bterm] side place
    if {$level eq "syg_bank"} {
        set wanted bottom
        foreach pattern $north_pins {
            if {[string match $pattern $name]} {
                set wanted top
            }
        }
        set ok [expr {$side eq $wanted}]
    } else {
        set middle [expr {$die_width / 2}]
        if {[regexp {^in_} $name]} {
            set ok [expr {$side eq "bottom" && $place < $middle}]
        } elseif {[regexp {^out_} $name]} {
            set ok [expr {$side eq "bottom" && $place > $middle}]
        } elseif {$name in {clk rst_n}} {
            set ok [expr {$side eq "bottom"}]
        } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> kind chain]} {
            lassign [lindex $partitions [expr {$chain / 8}]] left bottom right
            set ok [expr {$side eq "top" && $place > $left && $place < $right}]
        } else {
            set ok [expr {$side eq "top"}]
        }
    }
    if {!$ok} {
        lappend misplaced "$name ($side)"
    }
}
judge pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 5]"

# Routing layers and supply pins
set wanted_top [expr {$level eq "syg_bank" ? "M6" : "M7"}]
judge routing_layers [expr {$max_layer eq $wanted_top && $min_layer eq "M2"}] "signals on $min_layer to $max_layer (wanted M2 to $wanted_top)"
if {$level eq "syg_bank"} {
    set supply_layers {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend supply_layers [[$box getTechLayer] getName]
                }
            }
        }
    }
    set supply_layers [lsort -unique $supply_layers]
    judge supply_pins [expr {$supply_layers eq "M6"}] "supply pins on {$supply_layers} (wanted M6)"
}

# Threshold share
set counts [dict create R 0 L 0 SL 0]
foreach inst $cells {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour] &&
        ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
        dict incr counts $flavour
    }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0}]
judge slvt_share [expr {$share <= 35.0}] [format "SLVT %.1f%% of %d cells (at most 35%%)" $share $total]

# Scan chains, traced through the nets from each start to its scan output
proc chain_cell {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [string match DLL* $master] && [string match scan_lockup* [$inst getName]])} {
            return $inst
        }
    }
    return ""
}
proc center {inst} {
    lassign [box_of $inst] left bottom right top
    list [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}]
}
set segments [expr {$level eq "syg_bank" ? $scan_segments : $scan_chains}]
set lengths {}
set long_hops {}
set broken {}
set stitched 0
foreach inst $cells {
    if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
        incr stitched
    }
}
if {$stitched == 0} {
    judge scan_chains 1 "not stitched yet, so the chains are not judged"
} else {
    for {set segment 0} {$segment < $segments} {incr segment} {
        if {$level eq "syg_bank"} {
            set net [[$block findBTerm "scan_in\[$segment\]"] getNet]
        } else {
            set net [[[$block findInst "u_bank[expr {$segment / 8}]"] findITerm "scan_out\[[expr {$segment % 8}]\]"] getNet]
        }
        set end [[$block findBTerm "scan_out\[$segment\]"] getNet]
        set flops 0
        set previous ""
        set steps 0
        while {$net ne "NULL" && $net ne $end && $steps < 100000} {
            set inst [chain_cell $net]
            if {$inst eq ""} {
                break
            }
            if {$previous ne ""} {
                set hop [expr {abs([lindex [center $inst] 0] - [lindex [center $previous] 0]) + abs([lindex [center $inst] 1] - [lindex [center $previous] 1])}]
                set latch_end [expr {[string match DLL* [[$inst getMaster] getName]] || [string match DLL* [[$previous getMaster] getName]]}]
                if {$hop > $scan_hop_limit && !$latch_end} {
                    lappend long_hops [format "%s to %s %.1f um" [$previous getName] [$inst getName] $hop]
                }
            }
            if {[string match SDF* [[$inst getMaster] getName]]} {
                incr flops
                set net [[$inst findITerm QN] getNet]
            } else {
                set net [[$inst findITerm Q] getNet]
            }
            set previous $inst
            incr steps
        }
        if {$net ne $end} {
            lappend broken $segment
        }
        lappend lengths $flops
    }
    set total_flops [tcl::mathop::+ {*}$lengths]
    judge chains_complete [expr {[llength $broken] == 0 && $total_flops == $stitched}] \
        "$total_flops of $stitched stitched flops reach a scan output; broken segments: {$broken}"
    set mean [expr {double($total_flops) / $segments}]
    set longest [tcl::mathfunc::max {*}$lengths]
    judge chain_balance [expr {$mean > 0 && $longest <= 1.03 * $mean}] \
        [format "longest segment %d flops, mean %.1f (within 3%%)" $longest $mean]
    judge chain_hops [expr {[llength $long_hops] == 0}] "[llength $long_hops] hops over $scan_hop_limit um without a lockup latch [lrange $long_hops 0 3]"
}

if {[llength $failures]} {
    puts "check: FAILED [llength $failures]: $failures"
    exit 1
}
puts "check: all passed"
