# Band density picture

set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/settings_$level.tcl
set picture $build/${level}_density.png
if {[info exists ::env(FLOW_PICTURE)]} {
    set picture $::env(FLOW_PICTURE)
}

# Read the final DEF with its views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef [file dirname $build]/views/fakeregfile_128x64.lef
read_lef $::env(FLOW_PARTITION)/syg_bank.lef
read_def $build/final.def
set block [ord::get_db_block]

# Find the band between the core's south edge and the partitions
set core [$block getCoreArea]
set west [$core xMin]
set east [$core xMax]
set south [$core yMin]
set north [$core yMax]
set partitions 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        set north [expr {min($north, [[$inst getBBox] yMin])}]
        incr partitions
    }
}
if {$partitions == 0} {
    error "density: no instance of $partition_master"
}

# Lay tiles of eight rows square over the band
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tile [expr {8 * $row_height}]
set columns [expr {($east - $west + $tile - 1) / $tile}]
set rows [expr {($north - $south + $tile - 1) / $tile}]
for {set index 0} {$index < $columns * $rows} {incr index} {
    set cell_area($index) 0.0
    set blocked_area($index) 0.0
}

# Add each instance's area to the tiles it covers
# Fill cells are left out, and macros count as blocked area, so a tile's density is that of its free area.
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin], $west)}]
    set y0 [expr {max([$box yMin], $south)}]
    set x1 [expr {min([$box xMax], $east)}]
    set y1 [expr {min([$box yMax], $north)}]
    if {$x0 >= $x1 || $y0 >= $y1} {
        continue
    }
    if {[$master isBlock]} {
        set sum blocked_area
    } else {
        set sum cell_area
        incr cells
    }
    for {set row [expr {($y0 - $south) / $tile}]} {$row * $tile + $south < $y1} {incr row} {
        set overlap_y [expr {min($y1, $south + ($row + 1) * $tile) - max($y0, $south + $row * $tile)}]
        for {set column [expr {($x0 - $west) / $tile}]} {$column * $tile + $west < $x1} {incr column} {
            set overlap_x [expr {min($x1, $west + ($column + 1) * $tile) - max($x0, $west + $column * $tile)}]
            set index [expr {$row * $columns + $column}]
            set ${sum}($index) [expr {[set ${sum}($index)] + double($overlap_x) * $overlap_y}]
        }
    }
}

# Colour scale from 0 to 100% density
set scale {
    0.00 {20 24 64}
    0.25 {36 90 200}
    0.50 {40 170 120}
    0.75 {240 200 40}
    1.00 {220 40 30}
}
proc density_colour {density} {
    set density [expr {min(max($density, 0.0), 1.0)}]
    foreach {low low_colour} [lrange $::scale 0 end-2] {high high_colour} [lrange $::scale 2 end] {
        if {$density <= $high} {
            break
        }
    }
    set fraction [expr {($density - $low) / ($high - $low)}]
    set colour {}
    foreach a $low_colour b $high_colour {
        lappend colour [expr {round($a + ($b - $a) * $fraction)}]
    }
    return $colour
}
proc write_ppm {path width height pixels} {
    set file [open $path w]
    fconfigure $file -translation binary
    puts -nonewline $file "P6\n$width $height\n255\n"
    foreach colour $pixels {
        puts -nonewline $file [binary format c3 $colour]
    }
    close $file
}

# Paint each tile, north row first
# A tile less than a quarter free lies under a macro and is painted grey.
set pixels {}
set total_cells 0.0
set total_free 0.0
set densest 0.0
set full_tiles 0
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set height [expr {min($north, $south + ($row + 1) * $tile) - ($south + $row * $tile)}]
    for {set column 0} {$column < $columns} {incr column} {
        set width [expr {min($east, $west + ($column + 1) * $tile) - ($west + $column * $tile)}]
        set index [expr {$row * $columns + $column}]
        set free [expr {double($width) * $height - $blocked_area($index)}]
        if {$free < 0.25 * $tile * $tile} {
            lappend pixels {96 96 96}
            continue
        }
        set density [expr {$cell_area($index) / $free}]
        lappend pixels [density_colour $density]
        set total_cells [expr {$total_cells + $cell_area($index)}]
        set total_free [expr {$total_free + $free}]
        set densest [expr {max($densest, $density)}]
        if {$density >= 0.9} {
            incr full_tiles
        }
    }
}
set map $build/density_map.ppm
write_ppm $map $columns $rows $pixels

# Paint the colour bar
set bar {}
for {set step 0} {$step <= 100} {incr step} {
    lappend bar [density_colour [expr {$step / 100.0}]]
}
set bar_file $build/density_bar.ppm
write_ppm $bar_file 101 1 $bar

# Report the band's figures
set micron [$block getDefUnits]
puts [format "density: band %.2f x %.2f um, %d tiles of %.2f um, %d cells" \
    [expr {double($east - $west) / $micron}] [expr {double($north - $south) / $micron}] \
    [expr {$columns * $rows}] [expr {double($tile) / $micron}] $cells]
puts [format "density: %.1f%% of the free area, densest tile %.1f%%, %d tiles at 90%% or more" \
    [expr {100.0 * $total_cells / $total_free}] [expr {100.0 * $densest}] $full_tiles]

# Enlarge the map and put the scale under it
set zoom 4
set map_height [expr {$rows * $zoom}]
set bar_width 300
set label_y [expr {$map_height + 20}]
set labels {}
foreach percent {0 25 50 75 100} {
    set x [expr {10 + $bar_width * $percent / 100 - 4 * [string length $percent]}]
    lappend labels -annotate +$x+$label_y "$percent%"
}
exec magick $map -scale [expr {100 * $zoom}]% -background black -gravity south -splice 0x38 \
    -gravity northwest ( $bar_file -scale ${bar_width}x10! ) -geometry +10+[expr {$map_height + 6}] -composite \
    -fill white -font DejaVu-Sans -pointsize 11 {*}$labels \
    -annotate +[expr {$bar_width + 40}]+$label_y \
    [format "cell area over free area, %.2f um tiles, grey under macros" [expr {double($tile) / $micron}]] \
    -strip $picture
file delete $map $bar_file
puts "picture: $picture"
