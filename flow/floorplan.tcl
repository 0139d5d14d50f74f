# Floorplan

source flow/views.tcl
read_verilog $build/synth.v
link_design $level
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width 0.054
set row_height 0.27

# Sum the synthesized cell area and the growth from the scan swap
# Every rising-edge flop becomes the SDFH of the same drive after the floorplan, so the core is sized for that.
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
        set scan_growth [expr {$scan_growth + $twin_area - $area}]
    }
}
puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, macros %.1f um2" $cell_area $scan_growth $macro_area]

proc snap {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

if {$level eq "syg_bank"} {
    # Size the partition from its macros and the cell area
    # Two tag macros stand in each edge column, so the core height is their stack, the halo between them
    # and the south band. The width then gives 54% utilization of cells and macros over the core.
    set ram [[ord::get_db] findMaster fakeram_256x128]
    set ram_width [expr {double([$ram getWidth]) / $dbu}]
    set ram_height [expr {double([$ram getHeight]) / $dbu}]
    set core_height [snap [expr {2 * $ram_height + $macro_halo + $south_band}] $row_height]
    set core_area [expr {($cell_area + $scan_growth + $macro_area) / $utilization_target}]
    set core_width [snap [expr {$core_area / $core_height}] $site_width]
    set corridor [expr {$core_width - 2 * $ram_width}]
    puts [format "floorplan: core %.3f x %.3f um, corridor %.2f um between the tag columns" $core_width $core_height $corridor]
    if {$corridor < $ram_width + 2 * $macro_halo} {
        error "floorplan: the corridor of $corridor um is too narrow for the age macro"
    }
} else {
    # Size the top from the partitions and the band's cells
    # The die is 2:1, so its core width W satisfies W = K + 2 A / W, where K = 2 (h + s) + 2 m for partition
    # height h, north strip s and core margin m, and A is the band's area at its target utilization. The
    # positive root gives W. Where the row of partitions is wider, it sets W and the band grows instead.
    set partition [[ord::get_db] findMaster $partition_master]
    set partition_width [expr {double([$partition getWidth]) / $dbu}]
    set partition_height [expr {double([$partition getHeight]) / $dbu}]
    set band_cells [expr {$cell_area + $scan_growth + $macro_area - 4 * $partition_width * $partition_height}]
    set band_area [expr {$band_cells / $band_utilization}]
    set k [expr {2 * ($partition_height + $north_strip) + 2 * $core_margin}]
    set row_width [expr {4 * $partition_width + 3 * $channel}]
    set core_width [expr {max($row_width, ($k + sqrt($k * $k + 8 * $band_area)) / 2)}]

    # Make the band tall enough for the wires that cross it
    # The register files lie on their side along the south edge and block M1 to M4 over their height, so
    # the band above them must carry every east-west net at the router's derated track count.
    set file [[ord::get_db] findMaster $register_file_master]
    set file_height [expr {double([$file getWidth]) / $dbu}]
    set wire_band [expr {$file_height + $band_crossing_nets * $band_margin / $band_tracks_per_um}]
    set core_width [expr {max($core_width, 2 * ($wire_band + $partition_height + $north_strip + 2 * $core_margin) - 2 * $core_margin)}]
    puts [format "floorplan: band cells %.1f um2, row of partitions %.3f um, %d crossing nets need a band of %.2f um" \
        $band_cells $row_width $band_crossing_nets $wire_band]

    # Whatever W leaves beside the row is shared out to the west and east ends
    set core_width [snap $core_width [expr {2 * $site_width}]]
    set core_height [snap [expr {($core_width + 2 * $core_margin) / $aspect - 2 * $core_margin}] $row_height]

    # Widen the core to the snapped rows, so that the die is exactly 2:1
    # Two rows and twice the margin are whole numbers of sites, so the width stays on the site grid.
    set core_width [snap [expr {$aspect * ($core_height + 2 * $core_margin) - 2 * $core_margin}] $site_width]
    set band [expr {$core_height - $partition_height - $north_strip}]
    puts [format "floorplan: core %.3f x %.3f um, band %.2f um high at %.0f%% utilization, %.2f um beside each end of the row" \
        $core_width $core_height $band [expr {100 * $band_cells / ($band * $core_width)}] [expr {($core_width - $row_width) / 2}]]
}

# Rows, die and tracks
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

# Count the horizontal tracks that the band was sized with
if {$level eq "syg_top"} {
    set tracks 0
    set tech [[ord::get_db] getTech]
    set low [[$tech findLayer $min_layer] getRoutingLevel]
    set high [[$tech findLayer $max_layer] getRoutingLevel]
    foreach layer [$tech getLayers] {
        set routing_level [$layer getRoutingLevel]
        if {$routing_level < $low || $routing_level > $high || [$layer getDirection] ne "HORIZONTAL"} {
            continue
        }
        set grid [$block findTrackGrid $layer]
        set count [llength [$grid getGridY]]
        puts [format "floorplan: %s %.1f tracks per um" [$layer getName] [expr {$count / $die_height}]]
        incr tracks $count
    }
    set derated [expr {(1 - $router_adjustment) * $tracks / $die_height}]
    puts [format "floorplan: %.1f horizontal tracks per um after the router's derate (band sized for %.1f)" $derated $band_tracks_per_um]
    if {$derated < $band_tracks_per_um} {
        error "floorplan: the band was sized for $band_tracks_per_um tracks per um, but the layers give [format %.1f $derated]"
    }
}

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
