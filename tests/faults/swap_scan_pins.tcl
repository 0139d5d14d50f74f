# Two scan pins swapped on the die edge

set database $::env(FAULT_DB)
read_db $database
set block [ord::get_db_block]

# Take each pin's shapes
set pins $::env(FAULT_PINS)
if {[llength $pins] != 2} {
    puts "swap: FAULT_PINS must name two pins"
    exit 1
}
foreach name $pins {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        puts "swap: pin $name is not in $database"
        exit 1
    }
    set bpin($name) [lindex [$bterm getBPins] 0]
    set shapes($name) {}
    foreach box [$bpin($name) getBoxes] {
        lappend shapes($name) [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Give each pin the other's shapes
lassign $pins first second
foreach {name other} [list $first $second $second $first] {
    $bpin($name) setPlacementStatus PLACED
    foreach box [$bpin($name) getBoxes] {
        odb::dbBox_destroy $box
    }
    foreach shape $shapes($other) {
        odb::dbBox_create $bpin($name) {*}$shape
    }
    lassign [lindex $shapes($other) 0] layer left bottom right top
    puts [format "swap: %s moved to (%.3f, %.3f) um on %s" $name \
        [expr {($left + $right) / 2.0 / [$block getDefUnits]}] [expr {($bottom + $top) / 2.0 / [$block getDefUnits]}] [$layer getName]]
}

write_db $database
