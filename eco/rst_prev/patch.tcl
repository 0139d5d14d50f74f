# Netlist patch of the routed top

source eco/rst_prev/common.tcl
read_db $start/12_final.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Take out the fillers
remove_fillers

# Read the patch
# Lines are split, not read as lists, because register names hold escaped brackets.
set patch_file [open $patch_dir/patch.txt]
set edits {}
foreach line [split [read $patch_file] \n] {
    if {$line ne "" && ![string match #* $line]} {
        lappend edits [split $line]
    }
}
close $patch_file
puts "patch: [llength $edits] edits"

proc is_boundary {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(DFF|SDF|DLL|DHL|ICG|TIE|TAP|FILLER|DECAP)} [$master getName]]}
}

# Collect the old fan-in of each changed register, back to registers, blocks and ports
set old_cone {}
set changed {}
foreach edit $edits {
    if {[lindex $edit 0] ne "changed"} {
        continue
    }
    set register [$block findInst [lindex $edit 1]]
    if {$register eq "NULL"} {
        error "patch: changed register [lindex $edit 1] is not in the layout"
    }
    lappend changed $register
    set stack [list [[$register findITerm D] getNet]]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {[dict exists $old_cone [$inst getName]] || [is_boundary $inst]} {
            continue
        }
        dict set old_cone [$inst getName] $inst
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                lappend stack [$term getNet]
            }
        }
    }
}
puts "patch: [llength $changed] changed registers, [dict size $old_cone] cells in their old fan-in"

# Find the net that a patch source names
proc source_net {words} {
    global block db prefix
    lassign $words kind name pin
    switch $kind {
        net {
            set net [$block findNet $name]
        }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "patch: $name is not in the layout"
            }
            set term [$inst findITerm $pin]
            set net [$term getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block ${prefix}n_[regsub -all {[^A-Za-z0-9_]} $name _]_$pin]
                $term connect $net
            }
        }
        port {
            # Read the port behind its input buffer, as the old logic does
            set net [[$block findBTerm $name] getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
                set net [[[lindex $loads 0] getInst] findITerm Y] getNet]
            }
        }
        const {
            set master [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
            set tie [odb::dbInst_create $block [$db findMaster $master] ${prefix}tie_[incr ::ties]]
            set net [odb::dbNet_create $block ${prefix}tie_net_$::ties]
            [$tie findITerm [expr {$name ? "H" : "L"}]] connect $net
        }
        default {
            error "patch: unknown source $words"
        }
    }
    if {$net eq "NULL"} {
        error "patch: no net for $words"
    }
    return $net
}

# Create the new cells and flops with their output nets
# The new flops are scan flops from the start, as the flow's scan stage swaps every flop.
set ties 0
set clocks {}
foreach edit $edits {
    switch [lindex $edit 0] {
        cell - flop {
            lassign $edit kind name master
            if {[$block findInst $name] ne "NULL"} {
                error "patch: $name is already in the layout"
            }
            odb::dbInst_create $block [$db findMaster $master] $name
        }
        drive {
            lassign $edit kind name pin net_name
            set net [odb::dbNet_create $block $net_name]
            [[$block findInst $name] findITerm $pin] connect $net
        }
    }
}

# Connect the inputs and move the changed registers' data pins
set moved_pins 0
foreach edit $edits {
    switch [lindex $edit 0] {
        connect {
            lassign $edit kind name pin
            set term [[$block findInst $name] findITerm $pin]
            if {[$term getNet] ne "NULL"} {
                $term disconnect
                incr moved_pins
            }
            $term connect [source_net [lrange $edit 3 end]]
        }
        clock {
            dict set clocks [lindex $edit 1] [lrange $edit 2 end]
        }
    }
}
puts "patch: $moved_pins data pins moved"

# Remove the old gates that nothing reads any more, until none is left
set removed_file [open $build/eco_removed.txt w]
set unloaded {}
set removed 0
set swept 1
while {$swept} {
    set swept 0
    dict for {name inst} $old_cone {
        set read 0
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {[$term isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                set read 1
            }
        }
        if {$read} {
            continue
        }
        lassign [$inst getLocation] x y
        puts $removed_file "$name [[$inst getMaster] getName] $x $y"
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            $term disconnect
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            } else {
                dict set unloaded [$net getName] 1
            }
        }
        odb::dbInst_destroy $inst
        dict unset old_cone $name
        incr removed
        set swept 1
    }
}
close $removed_file
puts "patch: removed $removed cells that nothing read"

# Keep the nets that lost a load, since their wires must be laid again
set unloaded_file [open $build/eco_unloaded_nets.txt w]
foreach name [dict keys $unloaded] {
    if {[$block findNet $name] ne "NULL"} {
        puts $unloaded_file $name
    }
}
close $unloaded_file

# Keep the clock source of each new flop for the placement stage
set clock_file [open $build/eco_clocks.txt w]
dict for {flop source} $clocks {
    puts $clock_file "$flop [join $source]"
}
close $clock_file

# Check that every new input is driven
set open_inputs 0
foreach inst [$block getInsts] {
    if {![is_new $inst]} {
        continue
    }
    foreach term [$inst getITerms] {
        set pin [[$term getMTerm] getName]
        if {[$term isInputSignal] && [$term getNet] eq "NULL" && $pin ni {CLK SE SI}} {
            puts "patch: [$inst getName]/$pin is open"
            incr open_inputs
        }
    }
}
if {$open_inputs > 0} {
    error "patch: $open_inputs inputs of new cells are open"
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $build/1_patch.odb
