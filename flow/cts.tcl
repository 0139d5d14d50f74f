# Clock tree

source flow/corners.tcl
read_db $build/8_stitch.odb
read_flow_constraints
source $platform/setRC.tcl
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# Buffer every port that switches, the scan outputs that stitching joined included
buffer_ports -inputs -outputs
detailed_placement
check_placement

# Build the tree from wide buffers, priced as M5 wire
# The platform prices clock wire at 51 ohm/um, while M5 has 19, which overstates insertion and skew.
set_wire_rc -clock -layer M5
# The router's own options for the tree, such as a skew bound, come from the tool settings.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set tree_options $::env(FLOW_TREE_OPTIONS)
puts "cts: tree options {$tree_options}"
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list $clock_buffers {*}$tree_options
set_propagated_clock [all_clocks]

# Report the tree before repair
file mkdir $build/reports
estimate_parasitics -placement
report_clock_latency > $build/reports/cts_latency.txt
report_clock_skew > $build/reports/cts_skew.txt
report_clock_skew -hold >> $build/reports/cts_skew.txt

# Read the port budgets again against the built tree
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

# Delay the AXI tree at its root to the core tree's mean insertion
# The crossings between axi_clk and core_clk are timed as one synchronous pair, so both trees must
# reach their registers together. The delay buffers stand next to the axi_clk pin.
if {[llength [get_clocks -quiet axi_clk]] > 0} {
    set axi_port [[ord::get_db_block] findBTerm axi_clk]
    set pin_box [[lindex [$axi_port getBPins] 0] getBBox]
    set dbu [[ord::get_db_block] getDefUnits]
    set pin_place [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] [expr {[$pin_box yMin] / double($dbu) - 2.0}]]
    set gap [expr {[mean_clock_arrival core_clk ss] - [mean_clock_arrival axi_clk ss]}]
    set delay_buffers 0
    while {$gap > 10.0 && $delay_buffers < 40} {
        set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects [get_ports axi_clk]] \
            -buffer_name axi_clk_delay -location $pin_place]
        set_dont_touch $buffer
        incr delay_buffers
        estimate_parasitics -placement
        set gap [expr {[mean_clock_arrival core_clk ss] - [mean_clock_arrival axi_clk ss]}]
    }
    puts "cts: $delay_buffers delay buffers on axi_clk, [format %.1f $gap] ps left to the core tree at SS"
}
report_clock_means cts_built
write_summary cts_built

# Repair setup at the slow corner and hold at the fast one
# The margins cover the routed wires and the partition's flat timing at the top.
repair_design_all_nets
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 15
detailed_placement
check_placement

# Report the repaired tree and timing
estimate_parasitics -placement
report_checks -path_delay max -scenes [corner_scenes ss] -group_path_count 20 > $build/reports/cts_setup.txt
report_checks -path_delay min -scenes [corner_scenes ff] -group_path_count 20 > $build/reports/cts_hold.txt
report_clock_skew >> $build/reports/cts_skew.txt
report_clock_means cts
write_summary cts

write_db $build/9_cts.odb
write_def $build/9_cts.def
