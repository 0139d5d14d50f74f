# Incremental routing of the changed nets

source eco/rst_prev/common.tcl
read_db $build/3_repair.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_flow_constraints
source $platform/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# Take the wires off every changed net and route those nets globally
# Reconnecting a pin marks the net for the incremental global route, whose session began before it.
proc route_again {nets} {
    global_route -start_incremental
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        set term [lindex [$net getITerms] 0]
        if {$term ne ""} {
            $term disconnect
            $term connect $net
        }
    }
    global_route -end_incremental
}
set nets [changed_nets]
puts "route: [dict size $nets] changed nets to route"

# Keep the changed signal nets two spacings from their neighbours on M4 to M7
# The new read-out wires share the channel between the partitions with the partitions' scan wires, whose
# coupling to them otherwise took 5 ps from a scan lockup latch at FF.
create_ndr -name ${prefix}spacing -spacing {M4:M7 *2}
set spaced 0
dict for {name net} $nets {
    if {[$net getSigType] eq "SIGNAL" && [$net getNonDefaultRule] eq "NULL"} {
        assign_ndr -ndr ${prefix}spacing -net $name
        incr spaced
    }
}
puts "route: $spaced changed nets spaced on M4 to M7"
route_again $nets

# Route in detail on more threads
proc route_in_detail {} {
    set_thread_count $::env(FLOW_ROUTE_THREADS)
    detailed_route -output_drc $::build/reports/eco_drt_violations.rpt \
        -bottom_routing_layer $::min_layer -top_routing_layer $::max_layer -verbose 1
    set_thread_count $::env(FLOW_THREADS)
}
route_in_detail

# Route the nets at each violation again, twice at most
for {set round 1} {$round <= 2 && [detailed_route_num_drvs] > 0} {incr round} {
    set report [open $build/reports/eco_drt_violations.rpt]
    set text [read $report]
    close $report
    set rip {}
    foreach {match names} [regexp -all -inline {srcs: ([^\n]*)} $text] {
        foreach {match name} [regexp -all -inline {net:(\S+)} $names] {
            set net [$block findNet $name]
            if {$net ne "NULL"} {
                dict set rip $name $net
            }
        }
    }
    puts "route: round $round lays [dict size $rip] nets again around [detailed_route_num_drvs] violations"
    route_again $rip
    route_in_detail
}
check_antennas -report_file $build/reports/antenna_eco_drt.rpt

# Stop on a route that does not close
set route_violations [detailed_route_num_drvs]
if {$route_violations > 0} {
    write_db $build/4_route_unfinished.odb
    error "route: detailed routing left $route_violations violations"
}

write_db $build/4_route.odb
