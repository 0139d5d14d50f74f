# Power grid

source flow/views.tcl
read_db $build/4_taps.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level eq "syg_bank"} {
    # Rails on M1 and M2, straps on M5 and M6, supply pins on M6
    # The M5 straps also cross the RAMs' M4 supply bars, which the macro grid joins.
    define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.0
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.0
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}

    define_pdn_grid -name rams -voltage_domains CORE -macro -cells fakeram_256x128 -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
    add_pdn_connect -grid rams -layers {M4 M5}
} else {
    source flow/power_grid_top.tcl
}
# Keep the straps off the register files' pin edge
# A strap across the edge shadows the pins under it, which can then be entered only by M4 jogs that
# collide with their neighbours. The same holds for the files' own M6 straps: with one every 1.44 um a
# rail, a VDD strap stood 0.108 um south of the pins, inside the wide-metal spacing of a via from a pin
# up to M6, and left two M4 min-area knots at the pins that rerouting did not open. No strap of M6 or
# M7 is built within pin_edge_keepout of the edge. The blockages live only while the grid is built.
set edge_blockages {}
if {$level eq "syg_top"} {
    set m5 [[[ord::get_db] getTech] findLayer M5]
    set m6 [[[ord::get_db] getTech] findLayer M6]
    set m7 [[[ord::get_db] getTech] findLayer M7]
    set dbu [[ord::get_db_block] getDefUnits]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $register_file_master} {
            continue
        }
        set box [$inst getBBox]
        lappend edge_blockages [odb::dbObstruction_create [ord::get_db_block] $m5 [$box xMin] [expr {[$box yMax] - $dbu}] [$box xMax] [expr {[$box yMax] + $dbu}]]
        # Nor a strap of the files' own on M6 or M7 within reach of the pins
        foreach layer [list $m6 $m7] {
            lappend edge_blockages [odb::dbObstruction_create [ord::get_db_block] $layer [$box xMin] [expr {[$box yMax] - round($pin_edge_keepout * $dbu)}] [$box xMax] [$box yMax]]
        }
    }
}
pdngen
foreach blockage $edge_blockages {
    odb::dbObstruction_destroy $blockage
}

write_db $build/5_power.odb
write_def $build/5_power.def
