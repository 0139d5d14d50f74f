# Global and detailed routing

source flow/corners.tcl
read_db $build/9_cts.odb
set ::clock_tree_built 1
read_flow_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# Route globally within the level's layers
# The clock stays on M4 and above, where the tree was priced. Without -allow_congestion the route stops on overflow.
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
file mkdir $build/reports
global_route -congestion_report_file $build/reports/grt_congestion.rpt -verbose

# Repair timing on the global routes
estimate_parasitics -global_routing
write_summary grt_before_repair
repair_design_all_nets
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

# Judge the global route before detailed routing
# The run stops on a setup miss of more than 5% of the period, which detailed routing will not mend.
estimate_parasitics -global_routing
report_checks -path_delay max -scenes [corner_scenes ss] -group_path_count 20 > $build/reports/grt_setup.txt
report_checks -path_delay min -scenes [corner_scenes ff] -group_path_count 20 > $build/reports/grt_hold.txt
write_summary grt
write_db $build/10_grt.odb
set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
if {$setup < -47} {
    error "route: global route left [format %.1f $setup] ps of setup slack"
}

# Check antennas
# The technology LEF has no antenna rules and the kit no diode, so the check must find nothing to repair.
set antenna_violations [check_antennas -report_file $build/reports/antenna_grt.rpt]
if {$antenna_violations > 0} {
    error "route: $antenna_violations antenna violations on the global routes"
}

# Route in detail
# Detailed routing alone runs on more threads than the other stages.
set_thread_count $::env(FLOW_ROUTE_THREADS)
detailed_route -output_drc $build/reports/drt_violations.rpt \
    -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
set_thread_count $::env(FLOW_THREADS)

# Route again around the violations that detailed routing left
# Min-area knots at the register files' read pins stay where cells crowd the pins. The wires of the nets
# in each knot and of every cell within 3 um of it are taken off, so that the router lays them out afresh.
set knot_reach 3.0
for {set round 1} {$round <= 2 && [detailed_route_num_drvs] > 0} {incr round} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set report [open $build/reports/drt_violations.rpt]
    set text [read $report]
    close $report
    set rip {}
    foreach {match names} [regexp -all -inline {srcs: ([^\n]*)} $text] {
        foreach {match name} [regexp -all -inline {net:(\S+)} $names] {
            dict set rip $name 1
        }
    }
    foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(\s*(\S+),\s*(\S+)\) - \(\s*(\S+),\s*(\S+)\)} $text] {
        set xlo [expr {round(($x1 - $knot_reach) * $dbu)}]
        set ylo [expr {round(($y1 - $knot_reach) * $dbu)}]
        set xhi [expr {round(($x2 + $knot_reach) * $dbu)}]
        set yhi [expr {round(($y2 + $knot_reach) * $dbu)}]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            set box [$inst getBBox]
            if {[$box xMax] < $xlo || [$box xMin] > $xhi || [$box yMax] < $ylo || [$box yMin] > $yhi} {
                continue
            }
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                    dict set rip [$net getName] 1
                }
            }
        }
    }
    global_route -start_incremental
    set ripped 0
    foreach name [dict keys $rip] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr ripped
        }
    }
    global_route -end_incremental
    puts "route: round $round lays $ripped nets again around [detailed_route_num_drvs] violations"
    set_thread_count $::env(FLOW_ROUTE_THREADS)
    detailed_route -output_drc $build/reports/drt_violations.rpt \
        -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
    set_thread_count $::env(FLOW_THREADS)
}
check_antennas -report_file $build/reports/antenna_drt.rpt

# Stop on a route that does not close
# The unfinished layout is kept under its own name, so that make never takes it for a routed one.
set route_violations [detailed_route_num_drvs]
if {$route_violations > 0 && !$::env(FLOW_ROUTE_KEEP_GOING)} {
    write_db $build/11_route_unfinished.odb
    write_def $build/11_route_unfinished.def
    error "route: detailed routing left $route_violations violations"
}

# Keep going for a measuring pass only
# A pass that is asked to run on through an unclosed route writes the layout under the usual names, so
# that sign-off can measure every other check; the violations stay in the report and fail routing.
if {$route_violations > 0} {
    puts "route: detailed routing left $route_violations violations, kept for a measuring pass"
}

write_db $build/11_route.odb
write_def $build/11_route.def
