# Timing and electrical repair of the changed nets

source eco/rst_prev/common.tcl
read_db $build/2_place.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_flow_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
estimate_parasitics -placement
write_summary eco_place

# Hold every start cell and every unchanged net as it is
# The repairs may then only size the new cells and buffer the nets whose pins the ECO changed.
set nets [changed_nets]
set held_cells {}
foreach inst [$block getInsts] {
    if {![is_new $inst] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $nets [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
puts "repair: [dict size $nets] changed nets open to repair, [llength $held_cells] cells and [llength $held_nets] nets held"

# Repair slew, load and fanout, then setup at SS and hold at FF
# Cell moves and the clock tree changes of the repair's last steps are left out, and the start cells are
# locked, because the repairs otherwise shift a neighbour by a site to fit a new buffer. The setup margin
# covers the detours of the spaced routes, which cost a counter path 13 ps after a repair to 10 ps, and
# the hold margin keeps the new scan hops above the release's worst hold of 12.9 ps at FF.
record_start_places
set before [cell_names]
lock_start_cells
repair_design_all_nets
repair_timing -setup -setup_margin 25 -skip_cell_moves -skip_placing_again -skip_last_gasp
repair_timing -hold -hold_margin 20 -skip_cell_moves -skip_placing_again
unlock_start_cells
puts "repair: [rename_added $before] cells added"

# Release the held cells and nets
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

# Legalize the new and resized cells alone
global_connect
place_new_cells
check_start_places

# Report the repaired timing
estimate_parasitics -placement
report_checks -path_delay max -scenes [corner_scenes ss] -group_path_count 20 > $build/reports/repair_setup.txt
report_checks -path_delay min -scenes [corner_scenes ff] -group_path_count 20 > $build/reports/repair_hold.txt
write_summary eco_repair

write_db $build/3_repair.odb
