# Two distant flops of a scan segment swapped

set database $::env(FAULT_DB)
set segment $::env(FAULT_SEGMENT)
set position $::env(FAULT_POSITION)
read_db $database
set block [ord::get_db_block]

# Read the segment's order
set entries [dict create]
set file [open $::env(FAULT_CHAINS)]
while {[gets $file line] >= 0} {
    if {[regexp {^(\d+) (\d+) (flop|latch) (\S+) (\S+) (\S+)$} $line -> entry_segment entry_position kind name x y] &&
        $entry_segment == $segment} {
        dict set entries $entry_position [list $kind $name $x $y]
    }
}
close $file

# Pick the flop farthest from the given one, with a flop after each and one flop at least between them
proc is_flop {entries position} {
    expr {[dict exists $entries $position] && [lindex [dict get $entries $position] 0] eq "flop"}
}
if {![is_flop $entries $position] || ![is_flop $entries [expr {$position + 1}]]} {
    puts "swap: position $position of segment $segment is not a flop followed by a flop"
    exit 1
}
lassign [dict get $entries $position] kind first_name first_x first_y
set distance 0.0
foreach other [dict keys $entries] {
    if {$other <= $position + 1 || ![is_flop $entries $other] || ![is_flop $entries [expr {$other + 1}]]} {
        continue
    }
    lassign [dict get $entries $other] kind name x y
    set hop [expr {abs($x - $first_x) + abs($y - $first_y)}]
    if {$hop > $distance} {
        set distance $hop
        set farthest $other
    }
}
if {$distance == 0.0} {
    puts "swap: segment $segment has no second flop to swap with position $position"
    exit 1
}

# Find the four flops and the nets between them
set flops {}
foreach place [list $position [expr {$position + 1}] $farthest [expr {$farthest + 1}]] {
    set name [lindex [dict get $entries $place] 1]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "swap: $name is not in $database"
        exit 1
    }
    lappend flops $inst
}
lassign $flops first first_next second second_next
foreach inst $flops {
    set input($inst) [[$inst findITerm SI] getNet]
    set output($inst) [[$inst findITerm QN] getNet]
}
if {$input($first_next) ne $output($first) || $input($second_next) ne $output($second)} {
    puts "swap: the netlist does not follow the chain order at positions $position and $farthest"
    exit 1
}

# Swap the two flops in the chain
foreach {inst net} [list $first $input($second) $second $input($first) $first_next $output($second) $second_next $output($first)] {
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $net
}
puts [format "swap: %s (position %d) and %s (position %d) of segment %d swapped, %.1f um apart" \
    [$first getName] $position [$second getName] $farthest $segment $distance]

write_db $database
