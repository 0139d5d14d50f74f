# Drop trial of a top power grid, before the grid goes into the flow
#
# Lays a candidate grid on a placed top in place of the one it has, and solves one rail's static drop
# with the bump feed points of flow/bump_sources.py. It judges a grid before routing; sign-off's drop on
# the routed top stays the verdict.
#
# Environment, besides the flow's FLOW_LEVEL, FLOW_BUILD and FLOW_PARTITION:
#   TRIAL_STEP   grid: lay the grid and write TRIAL_OUT/grid.odb and grid.def
#                solve: solve the rail TRIAL_NET from TRIAL_OUT/grid.odb with the sources TRIAL_OUT/NET.vsrc
#   TRIAL_ODB    placed top (grid step)
#   TRIAL_GRID   Tcl file that sets the grid variables after the settings (grid step)
#   TRIAL_POWER  instance powers, a tab-separated table with the instance first and the total last
#   TRIAL_OUT    folder of the trial

source flow/views.tcl
set out $::env(TRIAL_OUT)

if {$::env(TRIAL_STEP) eq "grid"} {
    read_db $::env(TRIAL_ODB)
    source $::env(TRIAL_GRID)
    set block [ord::get_db_block]
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
    set_voltage_domain -name CORE -power VDD -ground VSS
    source flow/power_grid_top.tcl
    set m5 [[ord::get_db_tech] findLayer M5]
    set dbu [$block getDefUnits]
    set edge_blockages {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $register_file_master} {
            set box [$inst getBBox]
            lappend edge_blockages [odb::dbObstruction_create $block $m5 [$box xMin] [expr {[$box yMax] - $dbu}] [$box xMax] [expr {[$box yMax] + $dbu}]]
        }
    }
    pdngen
    foreach blockage $edge_blockages {
        odb::dbObstruction_destroy $blockage
    }
    write_db $out/grid.odb
    write_def $out/grid.def
    exit 0
}

# Solve one rail
read_db $out/grid.odb
set net $::env(TRIAL_NET)
# Sheet resistance of each metal (ohm a square) and resistance of each cut (ohm), as the drop analysis of
# sign-off takes them (runs/grid_trials.rst); the kit's technology view gives M8 and M9 none.
set ohms {V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
    M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401}
dict for {layer value} $ohms {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer ne "NULL"} {
        $tech_layer setResistance $value
    }
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
set handle [open $::env(TRIAL_POWER)]
gets $handle
# Cells that the layout adds after the database of the trial (hold buffers, fill) are left out and counted
set watts_of [dict create]
while {[gets $handle line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields end] > 0} {
        dict set watts_of [lindex $fields 0] [lindex $fields end]
    }
}
close $handle
# The table gives a partition no power of its own, so each partition takes TRIAL_PARTITION_W, its own
# power at the flood. Each register file takes TRIAL_FILE_W on top of its table power, as the limits
# count the macros.
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [[$inst getMaster] getName]
    set watts 0.0
    if {[dict exists $watts_of $name]} {
        set watts [dict get $watts_of $name]
        dict unset watts_of $name
    }
    if {$master eq $partition_master} {
        set watts $::env(TRIAL_PARTITION_W)
    } elseif {$master eq $register_file_master} {
        set watts [expr {$watts + $::env(TRIAL_FILE_W)}]
    }
    if {$watts > 0} {
        set_pdnsim_inst_power -inst [$inst getName] -power $watts
        incr count
    }
}
set missing_watts 0.0
dict for {name watts} $watts_of {
    set missing_watts [expr {$missing_watts + $watts}]
}
puts [format "trial: %d instances with power, %d left out with %.3f mW" $count [dict size $watts_of] [expr {$missing_watts * 1e3}]]
analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv
