# Worst slack of each port group against its budget, from a level's final layout

# Take exactly one corner a session
# With both corners loaded, the port budgets' reference pin is chosen over both corners' clock arrivals,
# so each corner is timed in a session of its own.
if {![info exists ::env(FLOW_CORNER)] || $::env(FLOW_CORNER) ni {ss ff}} {
    puts "port-slack: FLOW_CORNER must name one corner, ss or ff"
    exit 1
}
set corner $::env(FLOW_CORNER)
source flow/corners.tcl

# Check the inputs
# The parasitics are sign-off's extraction of this corner, so that the figures stand beside sign-off's.
set spef [file dirname $build]/signoff-runs/$level/parasitics/[string toupper $corner].spef
set inputs [list $build/12_final.odb $spef]
foreach mode $flow_modes {
    lappend inputs constraints/${level}_$mode.sdc
}
foreach input $inputs {
    if {![file isfile $input] || [file size $input] == 0} {
        puts "port-slack: $input is missing or empty"
        exit 1
    }
}

# Port groups of each level, as the budgets of the specification name them
# Each entry is a name, a direction and the ports' patterns.
set groups(syg_top) {
    desc_in    in  {in_desc* in_valid out_ready}
    desc_out   out {out_desc* out_verdict* out_valid in_ready}
    axi_in     in  {s_axi_*}
    axi_out    out {s_axi_*}
    tap_in     in  {tdi tms}
    tap_out    out {tdo}
    scan_in    in  {scan_in*}
    scan_out   out {scan_out*}
}
set groups(syg_bank) {
    part_in    in  {rst_n req_* cfg_* bist_start}
    part_out   out {req_ready rsp_* stat_* bist_done bist_fail*}
    scan_in    in  {scan_in*}
    scan_out   out {scan_out*}
}

# Load the final layout with its parasitics
# The constraints go first, because a scene that is defined after read_spef gets no parasitics. They are
# read a second time once the parasitics are in, so that the port budgets' reference pin is chosen on the
# extracted clock tree, as sign-off chooses it.
read_db $build/12_final.odb
set ::clock_tree_built 1
read_flow_constraints
read_spef $spef
read_flow_constraints
puts "port-slack: $level at [string toupper $corner], [file tail $build/12_final.odb] with $spef"

# Worst slack of the paths from or to a group's ports in one scene, in the constraints' unit (ps), or
# "none" without such a path
proc group_slack {direction ports scene check} {
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    set paths [find_timing_paths -path_delay $check -scenes $scene $side $ports -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

# One row a group and mode: setup and hold
set lines [list "$level at [string toupper $corner], worst slack of the paths from or to each port group, ps"]
set row_format "%-10s %-4s %-8s %10s %10s"
lappend lines [format $row_format group dir mode setup hold]
foreach {group direction patterns} $groups($level) {
    set ports [get_ports -quiet -filter "direction == [expr {$direction eq "in" ? "input" : "output"}]" $patterns]
    if {[llength $ports] == 0} {
        error "port-slack: group $group matches no $direction port"
    }
    set timed 0
    foreach mode $flow_modes scene [corner_scenes $corner] {
        set setup [group_slack $direction $ports $scene max]
        set hold [group_slack $direction $ports $scene min]
        if {$setup ne "none" || $hold ne "none"} {
            incr timed
        }
        lappend lines [format $row_format $group $direction $mode $setup $hold]
    }
    if {$timed == 0} {
        error "port-slack: group $group has no timed path in any mode at $corner"
    }
}

set file [open $build/port_slack_$corner.txt w]
puts $file [join $lines \n]
close $file
foreach line $lines {
    puts "port: $line"
}
puts "port-slack: table written to $build/port_slack_$corner.txt"
