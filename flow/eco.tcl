# Hold ECO on the routed layout

source flow/corners.tcl
read_db $build/11_route.odb
set ::clock_tree_built 1
read_flow_constraints
source $platform/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# Time the extracted routes in every mode
extract_parasitics -for_timing -exact -ext_model_file $platform/rcx_patterns.rules
file mkdir $build/reports
report_checks -path_delay min -scenes [corner_scenes ff] -group_path_count 20 > $build/reports/eco_hold_before.txt
write_summary eco_before

# Find the ends that miss the hold margin in any mode at FF
# The margin covers the step from this extraction to sign-off's, which read hold up to 8 ps apart.
set hold_margin 10
set failing {}
foreach scene [corner_scenes ff] {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
        lappend failing [get_full_name [get_property $path endpoint]]
    }
}
set failing [lsort -unique $failing]
puts "eco: [llength $failing] ends under $hold_margin ps of hold at FF"

# Pad only those ends, then place the new and resized cells alone
# Every other cell is locked around the legalization, so that the routes of the rest stay as they are.
if {[llength $failing] > 0} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            dict set locked $name $inst
        }
    }
    puts "eco: [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $masters]}] cells added"
    detailed_placement
    dict for {name inst} $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # Take the wires off every net of a new or resized cell, so that the router lays them again
    set touched {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $locked [$inst getName]]} {
            continue
        }
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $touched] nets to route again"
    global_route -end_incremental

    # Route the edited nets again
    set_thread_count $::env(FLOW_ROUTE_THREADS)
    detailed_route -output_drc $build/reports/eco_drt_violations.rpt \
        -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
    set_thread_count $::env(FLOW_THREADS)
    check_antennas -report_file $build/reports/antenna_eco.rpt
    set route_violations [detailed_route_num_drvs]
    if {$route_violations > 0} {
        write_db $build/11_eco_unfinished.odb
        error "eco: detailed routing left $route_violations violations"
    }

    # Time the edited layout again
    extract_parasitics -for_timing -exact -ext_model_file $platform/rcx_patterns.rules
}
report_checks -path_delay max -scenes [corner_scenes ss] -group_path_count 20 > $build/reports/eco_setup.txt
report_checks -path_delay min -scenes [corner_scenes ff] -group_path_count 20 > $build/reports/eco_hold.txt
write_summary eco
write_db $build/11_eco.odb
