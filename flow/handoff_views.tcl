# Hand-off timing views and abstract

source flow/corners.tcl
read_db $::env(FLOW_HANDOFF_DB)
set handoff $::env(FLOW_HANDOFF)
set corner $::env(FLOW_CORNER)

# Time this run's one corner on its own parasitics
set ::clock_tree_built 1
read_spef $handoff/${level}_$corner.spef
read_sdc constraints/${level}_views.sdc
set_propagated_clock [all_clocks]

# Write the timing view of this corner
# The constraints have no driving cell, since the view would count the port's driver into every arc.
write_timing_model -corner $corner -library_name ${level}_$corner -cell_name $level $handoff/${level}_$corner.lib
puts "handoff: $level $corner timing view written"

# Write the layout abstract once
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $handoff/$level.lef
    puts "handoff: $level abstract written"
}
