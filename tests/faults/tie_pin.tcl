#!/usr/bin/env tclsh
# Pin of some instances tied to a constant or another net

if {[llength $argv] < 4} {
    puts "usage: tie_pin.tcl NETLIST PIN VALUE INSTANCE..."
    exit 2
}
set instances [lassign $argv netlist pin value]

set channel [open $netlist]
set text [read $channel]
close $channel

foreach name $instances {
    # Locate the instance, whose name the netlist may write as an escaped identifier
    set pattern "\\s\\\\?[regsub -all {[][{}()*+?.\\^$|]} $name {\\&}]\\s+\\(\\."
    if {![regexp -indices -- $pattern $text span]} {
        puts "tie: instance $name is not in $netlist"
        exit 1
    }
    set start [lindex $span 0]
    set end [string first ");\n" $text $start]
    set block [string range $text $start $end]

    # Reconnect the pin
    if {![regexp "\\.$pin\\((\[^()\]*)\\)" $block -> old]} {
        puts "tie: $name has no $pin connection"
        exit 1
    }
    set block [string map [list ".$pin\($old\)" ".$pin\($value\)"] $block]
    set text [string replace $text $start $end $block]
    puts "tie: $name $pin now takes $value in place of $old"
}

set channel [open $netlist w]
puts -nonewline $channel $text
close $channel
