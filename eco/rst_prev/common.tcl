# Shared setup of the rst_prev ECO stages

source flow/corners.tcl
set start $::env(ECO_START)
set patch_dir $::env(ECO_PATCH)
set prefix $::env(ECO_PREFIX)
file mkdir $build/reports

# Names of the new flops, which keep their register names
set new_flops {}
set patch_file [open $patch_dir/patch.txt]
foreach line [split [read $patch_file] \n] {
    set words [split $line]
    if {[lindex $words 0] eq "flop"} {
        lappend new_flops [lindex $words 1]
    }
}
close $patch_file

proc is_new {inst} {
    set name [$inst getName]
    expr {[string match $::prefix* $name] || $name in $::new_flops}
}

proc center {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDefUnits]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Lock every placed start cell, so that only the ECO's cells move
proc lock_start_cells {} {
    set ::locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![is_new $inst]} {
            $inst setPlacementStatus LOCKED
            lappend ::locked $inst
        }
    }
}

proc unlock_start_cells {} {
    foreach inst $::locked {
        $inst setPlacementStatus PLACED
    }
    set ::locked {}
}

# Record where the start cells stand, and check later that none moved
proc record_start_places {} {
    set ::start_places {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_new $inst]} {
            dict set ::start_places [$inst getName] [$inst getLocation]
        }
    }
}

proc check_start_places {} {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_places $name] && [dict get $::start_places $name] ne [$inst getLocation]} {
            puts "eco: $name moved from [dict get $::start_places $name] to [$inst getLocation]"
            incr moved
        }
    }
    if {$moved > 0} {
        error "eco: $moved start cells moved"
    }
}

# Place the ECO's cells alone
# The legalizer takes the largest cells first, so that the flops find room next to their registers.
proc place_new_cells {} {
    lock_start_cells
    detailed_placement -max_displacement {60 20} -use_diamond_legalizer
    unlock_start_cells
    check_placement
}

# Give every cell that a step added the ECO's prefix
proc rename_added {known} {
    set renamed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $known [$inst getName]] && ![is_new $inst]} {
            $inst rename $::prefix[$inst getName]
            incr renamed
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {![string match $::prefix* [$net getName]]} {
            foreach term [$net getITerms] {
                if {[string match $::prefix* [[$term getInst] getName]] && [$term isOutputSignal]} {
                    $net rename $::prefix[$net getName]
                    break
                }
            }
        }
    }
    return $renamed
}

proc cell_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

# Nets whose pins the ECO changed: every net of a new cell and every net that lost a load
proc changed_nets {} {
    set block [ord::get_db_block]
    set nets {}
    foreach inst [$block getInsts] {
        if {![is_new $inst]} {
            continue
        }
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set nets [$net getName] $net
            }
        }
    }
    set file [open $::build/eco_unloaded_nets.txt]
    foreach name [split [string trim [read $file]] \n] {
        set net [$block findNet $name]
        if {$name ne "" && $net ne "NULL"} {
            dict set nets $name $net
        }
    }
    close $file
    return $nets
}
