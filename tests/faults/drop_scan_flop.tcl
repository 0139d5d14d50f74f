#!/usr/bin/env tclsh
# Scan flop left out of a netlist

if {[llength $argv] != 4} {
    puts "usage: drop_scan_flop.tcl NETLIST CHAIN_ORDER SEGMENT POSITION"
    exit 2
}
lassign $argv netlist chains segment position

# Find the flop and the cell after it in the chain order
set flop ""
set next ""
set file [open $chains]
while {[gets $file line] >= 0} {
    if {![regexp {^(\d+) (\d+) (flop|latch) (\S+) } $line -> entry_segment entry_position kind name]} {
        continue
    }
    if {$entry_segment != $segment} {
        continue
    }
    if {$entry_position == $position && $kind eq "flop"} {
        set flop [string map {\\ {}} $name]
    } elseif {$entry_position == $position + 1} {
        set next [list $kind [string map {\\ {}} $name]]
    }
}
close $file
if {$flop eq "" || $next eq ""} {
    puts "drop: $chains has no flop at position $position of segment $segment with a cell after it"
    exit 1
}

# Locate an instance's connection list
# The netlist may write the name as an escaped identifier, with a backslash in front.
proc find_instance {text name} {
    set pattern "\\s\\\\?[regsub -all {[][{}()*+?.\\^$|]} $name {\\&}]\\s+\\(\\."
    if {![regexp -indices -- $pattern $text span]} {
        puts "drop: instance $name is not in the netlist"
        exit 1
    }
    set start [lindex $span 0]
    return [list $start [string first ");\n" $text $start]]
}

set channel [open $netlist]
set text [read $channel]
close $channel

# Take the flop's scan input net
lassign [find_instance $text $flop] start end
if {![regexp {\.SI\(([^()]*)\)} [string range $text $start $end] -> input]} {
    puts "drop: $flop has no SI connection"
    exit 1
}

# Feed the next cell from that net, so that the chain skips the flop
lassign $next kind name
set pin [expr {$kind eq "flop" ? "SI" : "D"}]
lassign [find_instance $text $name] start end
set block [string range $text $start $end]
if {![regexp "\\.$pin\\((\[^()\]*)\\)" $block -> old]} {
    puts "drop: $name has no $pin connection"
    exit 1
}
set block [string map [list ".$pin\($old\)" ".$pin\($input\)"] $block]
set text [string replace $text $start $end $block]

set channel [open $netlist w]
puts -nonewline $channel $text
close $channel
puts "drop: $name $pin now takes $input in place of $old, so $flop is out of segment $segment"
