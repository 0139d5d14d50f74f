# Placement, clock and scan of the new cells

source eco/rst_prev/common.tcl
read_db $build/1_patch.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
record_start_places

# Find the source of a clock net above its tree's buffers
set sources {}
proc clock_source {net} {
    global sources
    set name [$net getName]
    if {[dict exists $sources $name]} {
        return [dict get $sources $name]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set ports [$net getBTerms]
        set source [expr {[llength $ports] ? "port [[lindex $ports 0] getName]" : "none"}]
    } elseif {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set source [clock_source [[[$driver getInst] findITerm A] getNet]]
    } else {
        set source "pin [[$driver getInst] getName] [[$driver getMTerm] getName]"
    }
    dict set sources $name $source
    return $source
}

# Collect the clock leaves of every tree with their sinks
# A leaf has room while it drives fewer sinks than the fullest leaf that the tree builder made in the same tree.
set leaves {}
set sink_limit {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [is_new $inst]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [dict exists $leaves [$net getName]]} {
        continue
    }
    set source [clock_source $net]
    set sinks [expr {[llength [$net getITerms]] - 1}]
    dict set leaves [$net getName] [list $source [$driver getInst] $sinks]
    if {![dict exists $sink_limit $source] || [dict get $sink_limit $source] < $sinks} {
        dict set sink_limit $source $sinks
    }
}
puts "place: [dict size $leaves] clock leaves"

# Collect the new cells and the nets that tie them to the placed design
set movable {}
foreach inst [$block getInsts] {
    if {[is_new $inst] && [$inst getPlacementStatus] eq "NONE"} {
        lappend movable $inst
    }
}
set anchors {}
set members {}
set clock_anchors {}
foreach inst $movable {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $anchors [$net getName]]} {
            continue
        }
        set fixed {}
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {[$cell getPlacementStatus] ne "NONE"} {
                lappend fixed [center $cell]
            } else {
                dict lappend members [$net getName] [$cell getName]
            }
        }
        foreach port [$net getBTerms] {
            set box [[lindex [$port getBPins] 0] getBBox]
            lappend fixed [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
        dict set anchors [$net getName] $fixed
    }
}

# Hold the flops of a gated clock near that clock's own sinks
# A new flop whose data only meets other new flops would otherwise drift away from the gate's tree.
set sink_sums {}
dict for {name leaf} $leaves {
    lassign $leaf source driver sinks
    if {![string match pin* $source]} {
        continue
    }
    foreach term [[$block findNet $name] getITerms] {
        if {[$term isInputSignal]} {
            lassign [center [$term getInst]] x y
            lassign [expr {[dict exists $sink_sums $source] ? [dict get $sink_sums $source] : {0 0 0}}] sum_x sum_y count
            dict set sink_sums $source [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
        }
    }
}
set clock_file [open $build/eco_clocks.txt]
foreach line [split [string trim [read $clock_file]] \n] {
    set words [split $line]
    set source [join [lrange $words 1 end]]
    if {[dict exists $sink_sums $source]} {
        lassign [dict get $sink_sums $source] sum_x sum_y count
        set name clock:[lindex $words 0]
        dict set anchors $name [list [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
        dict set members $name [list [lindex $words 0]]
        dict lappend clock_anchors [lindex $words 0] $name
    }
}
close $clock_file
puts "place: [llength $movable] new cells on [dict size $anchors] nets"

proc net_names {inst} {
    global anchors clock_anchors
    set names {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [dict exists $anchors [$net getName]]} {
            lappend names [$net getName]
        }
    }
    if {[dict exists $clock_anchors [$inst getName]]} {
        lappend names {*}[dict get $clock_anchors [$inst getName]]
    }
    return $names
}

# Start each cell at the centre of its placed neighbours, then settle the cells that only meet each other
set target {}
set all_x 0.0
set all_y 0.0
set all_count 0
foreach inst $movable {
    set x 0.0
    set y 0.0
    set count 0
    foreach net_name [net_names $inst] {
        foreach point [dict get $anchors $net_name] {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
            incr count
        }
    }
    if {$count > 0} {
        dict set target [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}]]
        set all_x [expr {$all_x + $x / $count}]
        set all_y [expr {$all_y + $y / $count}]
        incr all_count
    }
}
foreach inst $movable {
    if {![dict exists $target [$inst getName]]} {
        dict set target [$inst getName] [list [expr {$all_x / $all_count}] [expr {$all_y / $all_count}]]
    }
}
for {set round 0} {$round < 30} {incr round} {
    set next {}
    foreach inst $movable {
        set name [$inst getName]
        set x 0.0
        set y 0.0
        set count 0
        foreach net_name [net_names $inst] {
            set points [dict get $anchors $net_name]
            foreach other [dict get $members $net_name] {
                if {$other ne $name} {
                    lappend points [dict get $target $other]
                }
            }
            if {[llength $points] == 0} {
                continue
            }
            set net_x 0.0
            set net_y 0.0
            foreach point $points {
                set net_x [expr {$net_x + [lindex $point 0]}]
                set net_y [expr {$net_y + [lindex $point 1]}]
            }
            set x [expr {$x + $net_x / [llength $points]}]
            set y [expr {$y + $net_y / [llength $points]}]
            incr count
        }
        dict set next $name [expr {$count ? [list [expr {$x / $count}] [expr {$y / $count}]] : [dict get $target $name]}]
    }
    set target $next
}
foreach inst $movable {
    lassign [dict get $target [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
}

# Legalize the new cells into the sites that the fillers left
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
place_new_cells

# Report how far legalization took the cells from their targets
set shifts {}
set far 0
set box {}
foreach inst $movable {
    set shift [distance [center $inst] [dict get $target [$inst getName]]]
    lappend shifts $shift
    if {$shift > 5.0} {
        incr far
    }
    lassign [center $inst] x y
    set group [lindex [split [$inst getName] .] 0]
    if {[string match $prefix* $group]} {
        set group cone
    }
    if {![dict exists $box $group]} {
        dict set box $group [list $x $y $x $y 0]
    }
    lassign [dict get $box $group] x1 y1 x2 y2 count
    dict set box $group [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x)}] [expr {max($y2, $y)}] [incr count]]
}
set shifts [lsort -real $shifts]
puts [format "place: legalization moved the new cells %.1f um on average, %.1f um at most, %d over 5 um" \
    [expr {[tcl::mathop::+ {*}$shifts] / [llength $shifts]}] [lindex $shifts end] $far]
dict for {group extent} $box {
    lassign $extent x1 y1 x2 y2 count
    puts [format "place: %d cells of %s within x %.1f to %.1f um, y %.1f to %.1f um" $count $group $x1 $x2 $y1 $y2]
}

# Clock each new flop from the nearest leaf of its own clock that has room
# Where that leaf lies beyond the reach, a new leaf buffer of the nearest leaf's kind is driven from the
# same net as that leaf, so that the new flops see the same insertion delay.
set leaf_reach 20.0
set clock_file [open $build/eco_clocks.txt]
set new_leaves 0
foreach line [split [string trim [read $clock_file]] \n] {
    set words [split $line]
    set flop [$block findInst [lindex $words 0]]
    set source [join [lrange $words 1 end]]
    set place [center $flop]
    set best {}
    set best_distance 1e9
    set nearest {}
    set nearest_distance 1e9
    dict for {name leaf} $leaves {
        lassign $leaf leaf_source driver sinks
        if {$leaf_source ne $source} {
            continue
        }
        set gap [distance $place [center $driver]]
        if {$gap < $nearest_distance} {
            set nearest $name
            set nearest_distance $gap
        }
        if {$sinks < [dict get $sink_limit $source] && $gap < $best_distance} {
            set best $name
            set best_distance $gap
        }
    }
    if {$nearest eq {}} {
        error "place: no clock leaf of $source for [$flop getName]"
    }
    if {$best eq {} || $best_distance > $leaf_reach} {
        set model [lindex [dict get $leaves $nearest] 1]
        set buffer [odb::dbInst_create $block [$model getMaster] ${prefix}clkbuf_$new_leaves]
        set output [odb::dbNet_create $block ${prefix}clknet_$new_leaves]
        $output setSigType CLOCK
        [$buffer findITerm A] connect [[$model findITerm A] getNet]
        [$buffer findITerm Y] connect $output
        lassign $place x y
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        dict set leaves [$output getName] [list $source $buffer 0]
        puts "place: new leaf [$buffer getName] beside [$model getName] for [$flop getName], nearest leaf with room [format %.1f $best_distance] um"
        set best [$output getName]
        incr new_leaves
    }
    [$flop findITerm CLK] connect [$block findNet $best]
    puts [format "place: %s at %.1f %.1f um on %s" [$flop getName] {*}$place $best]
    dict set leaves $best [lreplace [dict get $leaves $best] 2 2 [expr {[lindex [dict get $leaves $best] 2] + 1}]]
}
close $clock_file
puts "place: $new_leaves new clock leaf buffers"

# Read the release's chain order
set segments {}
set chain_file [open $start/scan_chains.txt]
foreach line [split [string trim [read $chain_file]] \n] {
    if {[string match #* $line]} {
        continue
    }
    lassign [split $line] segment position kind name x y
    dict lappend segments $segment [list $kind $name $x $y]
}
close $chain_file
set flop_count {}
set total 0
dict for {segment elements} $segments {
    set count 0
    foreach element $elements {
        if {[lindex $element 0] eq "flop"} {
            incr count
        }
    }
    dict set flop_count $segment $count
    incr total $count
}
set limit [expr {int(floor(1.03 * ($total + [llength $new_flops]) / [dict size $segments]))}]
puts "place: $total flops in [dict size $segments] segments, at most $limit a segment after the ECO"

# Stitch each new flop between the two chain neighbours that it lengthens least
# Both ends of the pair must share the new flop's clock source, so that no lockup latch is needed, and each
# new hop keeps a tenth of the hop limit in hand for the repair that follows. The new flop takes the wire
# that reached the second neighbour, hold buffers included, and hands its output to that neighbour.
set hop_limit [expr {0.9 * $scan_hop_limit}]
set flop_infos {}
proc flop_info {name} {
    global flop_infos block
    if {![dict exists $flop_infos $name]} {
        set inst [$block findInst $name]
        dict set flop_infos $name [list [center $inst] [clock_source [[$inst findITerm CLK] getNet]]]
    }
    return [dict get $flop_infos $name]
}
foreach name $new_flops {
    set flop [$block findInst $name]
    set place [center $flop]
    set source [clock_source [[$flop findITerm CLK] getNet]]
    set best {}
    set best_cost 1e9
    dict for {segment elements} $segments {
        if {[dict get $flop_count $segment] >= $limit} {
            continue
        }
        for {set index 0} {$index < [llength $elements] - 1} {incr index} {
            lassign [lindex $elements $index] kind previous_name
            lassign [lindex $elements [expr {$index + 1}]] next_kind next_name
            if {$kind ne "flop" || $next_kind ne "flop"} {
                continue
            }
            lassign [flop_info $previous_name] previous_place previous_source
            lassign [flop_info $next_name] next_place next_source
            if {$previous_source ne $source || $next_source ne $source} {
                continue
            }
            set in [distance $previous_place $place]
            set out [distance $place $next_place]
            if {$in > $hop_limit || $out > $hop_limit} {
                continue
            }
            set cost [expr {$in + $out - [distance $previous_place $next_place]}]
            if {$cost < $best_cost} {
                set best [list $segment $index $next_name]
                set best_cost $cost
            }
        }
    }
    if {$best eq {}} {
        error "place: no chain within [format %.0f $hop_limit] um of $name on its clock"
    }
    lassign $best segment index next_name
    set next [$block findInst $next_name]
    [$flop findITerm SI] connect [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect [[$flop findITerm QN] getNet]
    [$flop findITerm SE] connect [[$next findITerm SE] getNet]
    lassign $place x y
    dict set segments $segment [linsert [dict get $segments $segment] [expr {$index + 1}] \
        [list flop $name [format %.2f $x] [format %.2f $y]]]
    dict incr flop_count $segment
    puts [format "place: %s into segment %d before %s, %.1f um more chain" $name $segment [$next getName] $best_cost]
}

# Write the chain order
set chain_file [open $build/scan_chains.txt w]
puts $chain_file "# segment position kind instance x_um y_um"
dict for {segment elements} $segments {
    set position 0
    foreach element $elements {
        puts $chain_file [join [list $segment $position {*}$element]]
        incr position
    }
}
close $chain_file
puts "place: longest segment [tcl::mathfunc::max {*}[dict values $flop_count]] flops, mean [format %.1f [expr {double($total + [llength $new_flops]) / [dict size $segments]}]]"

# Legalize the new leaf buffers
global_connect
place_new_cells
check_start_places

write_db $build/2_place.odb
