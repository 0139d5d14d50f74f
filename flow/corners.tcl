# Layout views and timing corners of the back end

set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/settings_$level.tcl

# Layout views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
if {$level eq "syg_top"} {
    read_lef [file dirname $build]/views/fakeregfile_128x64.lef
    read_lef $::env(FLOW_PARTITION)/syg_bank.lef
}

# Read the libraries of each corner, SS for setup and FF for hold
# A view session loads one corner alone, so that each view gets its own corner's clock-to-output.
# The macros' views are typical only and serve both corners, with the derate that the constraints give them.
set corners [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : {ss ff}}]
define_corners {*}$corners
foreach corner $corners {
    set kit_corner [string toupper $corner]
    set corner_libs($corner) {}
    foreach vt {RVT LVT SLVT} {
        lappend corner_libs($corner) $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
        lappend corner_libs($corner) $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
        lappend corner_libs($corner) $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
        lappend corner_libs($corner) $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
        lappend corner_libs($corner) $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
    }
    lappend corner_libs($corner) $platform/lib/NLDM/fakeram_256x128.lib
    if {$level eq "syg_top"} {
        lappend corner_libs($corner) $platform/lib/NLDM/fakeregfile_128x64.lib
        lappend corner_libs($corner) $::env(FLOW_PARTITION)/syg_bank_$corner.lib
    }
    foreach lib $corner_libs($corner) {
        read_liberty -corner $corner $lib
    }
}

# Settings of the place-and-route tool's own, in the file that the tool settings name
proc read_tool_settings {} {
    if {[info exists ::env(FLOW_PNR_SETTINGS)] && $::env(FLOW_PNR_SETTINGS) ne ""} {
        source $::env(FLOW_PNR_SETTINGS)
    }
}

# Repair slew, load and fanout with test_mode and scan_en free and a slew margin
# Every mode holds both under case analysis, so the timer gives their nets no slew, while sign-off judges
# it. The test_mode net runs from the north edge to the band's clock gates, and timing-driven placement
# splits the scan_en net with small inverters, one of which drove 36 scan enables at 0.52 ns at SS. The
# margin covers the step from the global routes to sign-off's extraction.
proc repair_design_all_nets {} {
    set constants [get_ports {test_mode scan_en}]
    unset_case_analysis $constants
    repair_design -slew_margin 10
    set_case_analysis 0 $constants
}

# Modes of the flow
# Every mode is timed by its own constraints, as sign-off times it, with setup at SS and hold at FF. Hold
# repair then sees the shift paths and, in the test modes, the AXI registers on clk through the test clock
# multiplexer. The mission mode takes the corners' own scenes, ss and ff, and each test mode gets two more.
set flow_modes {func shift capture mbist}

proc corner_scenes {corner} {
    set scenes [list $corner]
    foreach mode [lrange $::flow_modes 1 end] {
        lappend scenes ${mode}_$corner
    }
    return $scenes
}

# Read the constraints of every mode
proc read_flow_constraints {} {
    set_mode func
    read_sdc constraints/${::level}_func.sdc
    foreach mode [lrange $::flow_modes 1 end] {
        read_sdc -mode $mode constraints/${::level}_$mode.sdc
        if {![info exists ::flow_scenes_defined]} {
            foreach corner $::corners {
                define_scene ${mode}_$corner -mode $mode -liberty $::corner_libs($corner)
            }
        }
    }
    set ::flow_scenes_defined 1
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        foreach mode $::flow_modes {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
    }
    set_mode func
    read_tool_settings
}

# Worst slack of one scene, setup (max) or hold (min), in ps
proc scene_slack {scene kind} {
    with_output_to_variable report {report_checks -path_delay $kind -scenes $scene -format end -group_path_count 1}
    set worst ""
    foreach {match slack} [regexp -all -inline -line {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $report] {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" ? "none" : $worst}]
}

# Report each clock's mean insertion at its registers, and the partitions' clock pins
# The sign-off figures count one level's registers, so this report is what shows the trees' balance.
proc report_clock_means {stage} {
    set report [open $::build/reports/${stage}_clocks.txt w]
    foreach clock [get_clocks *] {
        set name [get_name $clock]
        foreach corner {ss ff} {
            if {$corner in $::corners} {
                puts $report [format "%-10s %s mean insertion %.1f ps" $name $corner [mean_clock_arrival $name $corner]]
            }
        }
    }
    foreach inst [get_cells -quiet -filter "ref_name == syg_bank" *] {
        foreach corner $::corners {
            with_output_to_variable arrival [list report_arrival -scene $corner [get_pins [get_name $inst]/clk]]
            puts $report "[get_name $inst]/clk at $corner: [string trim $arrival]"
        }
    }
    close $report
}

# Write the stage summary
# Setup is the slow corner's and hold the fast corner's, as the repairs see them.
proc write_summary {stage} {
    file mkdir $::build/reports
    set summary [open $::build/reports/${stage}_summary.txt w]
    puts $summary "stage $stage"
    set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
    puts $summary "wns_ps [format %.1f [expr {min(0, $setup)}]]"
    puts $summary "worst_setup_ps [format %.1f $setup]"
    puts $summary "tns_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_cmd max]}]]"
    puts $summary "hold_ps [format %.1f [expr {1e12 * [sta::worst_slack_cmd min]}]]"
    foreach mode $::flow_modes {
        set prefix [expr {$mode eq "func" ? "" : "${mode}_"}]
        puts $summary "${mode}_setup_ss_ps [scene_slack ${prefix}ss max] ${mode}_hold_ss_ps [scene_slack ${prefix}ss min] ${mode}_hold_ff_ps [scene_slack ${prefix}ff min]"
    }
    puts $summary "cell_area_um2 [format %.1f [expr {1e12 * [rsz::design_area]}]]"
    puts $summary "utilization_pct [format %.1f [expr {100 * [rsz::utilization]}]]"

    # Count the cells by threshold, fill and taps aside
    set counts {R 0 L 0 SL 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(FILLER|TAPCELL)} $master]} {
            continue
        }
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
            dict incr counts $vt
        }
    }
    set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
    puts $summary "standard_cells $cells"
    puts $summary "slvt_pct [format %.1f [expr {100.0 * [dict get $counts SL] / $cells}]]"
    close $summary
    set file [open $::build/reports/${stage}_summary.txt]
    puts "$stage: [join [split [string trim [read $file]] \n] {, }]"
    close $file
}
