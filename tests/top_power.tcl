# Power and static IR drop of the top

# Stop with a failed count when an input can't be read
proc give_up {message} {
    puts "power: cannot run: $message"
    puts "0 passed, 1 failed"
    exit 1
}

# Take a setting from the environment
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        give_up "$name is not set"
    }
    return $default
}

# Check that an input file is there and not empty
proc input_file {path what} {
    if {![file readable $path] || [file size $path] == 0} {
        give_up "$what $path is missing or empty"
    }
    return [file normalize $path]
}

# Read the session's settings
set build [setting POWER_BUILD]
set out [file normalize [setting POWER_OUT]]
set platform [setting FLOW_HOME]/platforms/asap7
set database [input_file [setting POWER_DB $build/syg_top/12_final.odb] "routed database"]
set spef [input_file [setting POWER_SPEF] "parasitics"]
set bank_view [input_file [setting POWER_BANK_LIB $build/syg_bank/abstract/syg_bank_tt.lib] "partition view"]
set dump [input_file [setting POWER_VCD] "activity dump"]
set inputs [setting POWER_INPUTS]
set volts [setting POWER_VOLTS 0.7]
set bank_mw [setting POWER_BANK_MW]
set bank_drop_pct [setting POWER_BANK_DROP_PCT]
set top_limit_pct [setting POWER_TOP_LIMIT_PCT]
set total_limit_pct [setting POWER_TOTAL_LIMIT_PCT]
set flood_scale [setting POWER_SCALE]
set window_cycles [setting POWER_WINDOW_CYCLES]
set period_ns [setting POWER_PERIOD_NS]
set m8_resistance [setting POWER_M8_RES]
set m9_resistance [setting POWER_M9_RES]
file mkdir $out
puts "power: syg_top from $database"

# Read the feed points and the macros' power
set sources {}
foreach net {VDD VSS} {
    set file [input_file $inputs/$net.vsrc "feed points of $net"]
    set channel [open $file]
    set count [llength [split [string trim [read $channel]] \n]]
    close $channel
    dict set sources $net $file
    puts "power: $net fed at $count points from $file"
}
set channel [open [input_file $inputs/macro_mw.txt "macro power list"]]
set macro_mw [string trim [read $channel]]
close $channel
if {![dict exists $macro_mw fakeregfile_128x64]} {
    give_up "no power for fakeregfile_128x64 in $inputs/macro_mw.txt"
}
set regfile_mw [dict get $macro_mw fakeregfile_128x64]

# Read the typical libraries and the partition's typical view
set libraries {}
foreach vt {RVT LVT SLVT} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
}
lappend libraries $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeregfile_128x64.lib $bank_view
foreach library $libraries {
    if {![file readable $library] || [catch { read_liberty $library } message]} {
        give_up "cannot read library $library"
    }
}

# Read the routed top, its parasitics and the mission mode's clocks
if {[catch {
    read_db $database
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc constraints/syg_top_func.sdc
    set_propagated_clock [all_clocks]
} message]} {
    give_up "cannot load the top: $message"
}
puts "power: parasitics $spef"

# Find the partitions and register files
set banks [lsort [lmap cell [get_cells -quiet -filter "ref_name == syg_bank" *] { get_full_name $cell }]]
set regfiles [lsort [lmap cell [get_cells -quiet -filter "ref_name == fakeregfile_128x64" *] { get_full_name $cell }]]
if {[llength $banks] != 4 || [llength $regfiles] != 6} {
    give_up "found [llength $banks] partitions and [llength $regfiles] register files, where the top holds 4 and 6"
}

# List the registers' outputs and the register files' pins under their netlist names
# Synthesis names each register after its RTL signal and bit, so the mapping script finds that bit in the
# dump and writes it out again under the register's output pin, inverted for QN.
set pin_file $out/mapped_pins.txt
set channel [open $pin_file w]
foreach cell [get_cells -filter "is_sequential == 1" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set port [get_property $pin lib_pin_name]
        if {$port in {Q QN}} {
            puts $channel "[get_full_name $pin] $port"
        }
    }
}
foreach cell [get_cells -filter "ref_name == fakeregfile_128x64" *] {
    foreach pin [get_pins -of_objects $cell] {
        puts $channel "[get_full_name $pin] MACRO"
    }
}
close $channel

# Map the dump and read its activity
set window_ps [expr {round($window_cycles * $period_ns * 1000)}]
set mapped $out/flood_mapped.vcd
if {[catch {
    exec python3 tests/power/map_vcd.py $dump $pin_file $mapped --scope syg_top_tb/dut --length-ps $window_ps
} message]} {
    give_up "the dump could not be mapped: $message"
}
puts $message
if {[catch { with_output_to_variable report [list read_vcd -scope syg_top_tb/dut $mapped] } message]} {
    give_up "cannot read $mapped: $message"
}
if {![regexp {Annotated (\d+) pin activities} $report -> dump_pins] || $dump_pins == 0} {
    give_up "the dump annotated no pins: [string trim $report]"
}
puts "power: $dump_pins pins and ports annotated from $mapped"

# Count where the activity of each signal pin of the top's own cells comes from
# A pin named in the dump is annotated, and the timer propagates activity from those pins through the logic.
set macro_instances [concat $banks $regfiles]
set origins {}
set pins 0
foreach pin [get_pins -quiet */*] {
    set name [get_full_name $pin]
    if {[string range $name 0 [string last / $name]-1] in $macro_instances} {
        continue
    }
    set activity [get_property $pin activity]
    if {[llength $activity] != 3} {
        give_up "no activity for $name: $activity"
    }
    dict incr origins [lindex $activity 2]
    incr pins
}
if {$pins == 0} {
    give_up "the top's cells have no signal pins"
}
set annotated [expr {[dict exists $origins vcd] ? [dict get $origins vcd] : 0}]
set annotated_pct [expr {100.0 * $annotated / $pins}]
set register_pins 0
set register_annotated 0
set channel [open $pin_file]
while {[gets $channel line] >= 0} {
    lassign $line name kind
    if {$kind ne "MACRO"} {
        incr register_pins
        if {[lindex [get_property [get_pins $name] activity] 2] eq "vcd"} {
            incr register_annotated
        }
    }
}
close $channel
puts "power: $register_annotated of $register_pins register and latch outputs annotated"
foreach origin [lsort [dict keys $origins]] {
    puts [format "power: activity %-11s %7d pins  %5.1f%%" $origin [dict get $origins $origin] \
        [expr {100.0 * [dict get $origins $origin] / $pins}]]
}
puts [format "power: %d of %d signal pins of the top's cells annotated from the dump (%.1f%%)" $annotated $pins \
    $annotated_pct]

# Report the power by group and take the top's own cells from it
# The macro group holds the partitions and register files, which get the figures below instead.
with_output_to_variable report {report_power -digits 4}
set group_w {}
foreach line [split $report \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> \
        group internal switching leakage total]} {
        dict set group_w $group $total
    }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $group_w $group] || ![string is double -strict [dict get $group_w $group]]} {
        give_up "no $group line in the power report:\n$report"
    }
}
set channel [open $out/power.rpt w]
puts $channel $report
close $channel
set top_mw [expr {1000.0 * ([dict get $group_w Total] - [dict get $group_w Macro])}]
set banks_mw [expr {[llength $banks] * $bank_mw}]
set regfiles_mw [expr {[llength $regfiles] * $regfile_mw}]
set total_mw [expr {$top_mw + $banks_mw + $regfiles_mw}]
puts "power: group                           mW"
foreach group {Sequential Combinational Clock Pad} {
    puts [format "power:   top %-24s %7.2f" [string tolower $group] [expr {1000.0 * [dict get $group_w $group]}]]
}
puts [format "power: top's own cells               %7.2f" $top_mw]
puts [format "power: partitions, 4 x %-5.1f        %7.2f" $bank_mw $banks_mw]
puts [format "power: register files, 6 x %-4.2f     %7.2f" $regfile_mw $regfiles_mw]
puts [format "power: total at TT                   %7.2f" $total_mw]

# Take each cell's power, which the grid analysis scales
set cells {}
foreach cell [get_cells *] {
    if {![regexp {^(FILLER|TAPCELL)} [get_property $cell ref_name]] && [get_full_name $cell] ni $macro_instances} {
        lappend cells $cell
    }
}
with_output_to_variable report {report_power -instances $cells -digits 6}
set cell_w {}
foreach line [split $report \n] {
    if {[regexp {^\s*\S+\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s*$} $line -> total name] &&
        [string is double -strict $total] && $total > 0} {
        dict set cell_w $name $total
    }
}
set listed_mw [expr {1000.0 * [tcl::mathop::+ 0 {*}[dict values $cell_w]]}]
if {abs($listed_mw - $top_mw) > 0.01 * $top_mw} {
    give_up [format "the cells' power adds up to %.2f mW, where the groups give %.2f mW" $listed_mw $top_mw]
}
puts [format "power: %d cells with power, %.2f mW together" [dict size $cell_w] $listed_mw]

# Set the layer resistances of the grid
# The platform's values stop at M7 and leave M8 and M9 without resistance, so they get the extraction
# rules' values here, in kilohm per micron.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
puts "power: M8 at $m8_resistance and M9 at $m9_resistance kohm/um"

# Find what lies under a point of the die
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc place_of {x y} {
    foreach name $::macro_instances {
        set box [[$::block findInst $name] getBBox]
        if {$x * $::units >= [$box xMin] && $x * $::units <= [$box xMax] &&
            $y * $::units >= [$box yMin] && $y * $::units <= [$box yMax]} {
            return "over $name"
        }
    }
    set south [lindex [lsort -integer [lmap name $::banks { [[$::block findInst $name] getBBox] yMin }]] 0]
    if {$y * $::units < $south} {
        return "in the south band"
    }
    return "in the top's logic"
}

# Find the worst node of a net in the voltage file
proc worst_node {file net} {
    set channel [open $file]
    gets $channel
    set worst ""
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] instance terminal layer x y voltage
        if {![string is double -strict $voltage]} {
            continue
        }
        if {$worst eq "" || ($net eq "VDD" && $voltage < [lindex $worst 3]) ||
            ($net eq "VSS" && $voltage > [lindex $worst 3])} {
            set worst [list $instance $x $y $voltage]
        }
    }
    close $channel
    if {$worst eq ""} {
        give_up "no node voltages in $file"
    }
    return $worst
}

# Solve both nets at the flood's power and at the margin above it
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
set limits [dict create 1.00 $top_limit_pct [format %.2f $flood_scale] [expr {$total_limit_pct - $bank_drop_pct}]]
set results {}
dict for {scale limit_pct} $limits {
    dict for {name watts} $cell_w {
        set_pdnsim_inst_power -inst $name -power [expr {$watts * $scale}]
    }
    foreach bank $banks {
        set_pdnsim_inst_power -inst $bank -power [expr {$bank_mw * 1e-3 * $scale}]
    }
    foreach regfile $regfiles {
        set_pdnsim_inst_power -inst $regfile -power [expr {$regfile_mw * 1e-3 * $scale}]
    }
    foreach net {VDD VSS} {
        puts "power: solving $net at ${scale} times the flood's power"
        set voltage_file $out/${net}_${scale}.csv
        file delete $voltage_file
        if {[catch {
            with_output_to_variable report [list analyze_power_grid -net $net -vsrc [dict get $sources $net] \
                -voltage_file $voltage_file]
        } message]} {
            give_up "analysis of $net at $scale failed: $message"
        }
        set channel [open $out/${net}_${scale}.rpt w]
        puts $channel $report
        close $channel
        if {![regexp {Total power\s*:\s*(\S+)\s*W} $report -> solved_w] ||
            ![regexp {Worstcase IR drop\s*:\s*(\S+)\s*V} $report -> drop_v] ||
            ![string is double -strict $solved_w] || ![string is double -strict $drop_v]} {
            give_up "no IR report for $net at $scale:\n$report"
        }
        set node [worst_node [input_file $voltage_file "voltage file"] $net]
        set drop_pct [expr {100.0 * $drop_v / $volts}]
        dict set results "$net $scale" [list $drop_v $drop_pct $limit_pct $node $solved_w]
        puts [format "power: %s at %s: %.2f mW solved, worst drop %.2f mV (%.2f%%)" $net $scale \
            [expr {1000.0 * $solved_w}] [expr {1000.0 * $drop_v}] $drop_pct]
    }
}

# Judge each net at each power
# At 1.25 times the partition's own drop from its sign-off run comes on top, so the top keeps the rest.
set passed 0
set failed 0
set channel [open $out/results.txt w]
dict for {key result} $results {
    lassign $key net scale
    lassign $result drop_v drop_pct limit_pct node solved_w
    lassign $node instance x y voltage
    set expected_w [expr {$total_mw * 1e-3 * $scale}]
    set verdict [expr {$drop_pct <= $limit_pct ? "PASS" : "FAIL"}]
    if {abs($solved_w - $expected_w) > 0.02 * $expected_w} {
        set verdict FAIL
        puts [format "power: %s at %s solved %.2f mW, where %.2f mW were set" $net $scale \
            [expr {1000.0 * $solved_w}] [expr {1000.0 * $expected_w}]]
    }
    set line [format "%s %s at %sx: worst drop %.2f mV, %.2f%% of %.2f V, limit %.2f%%, at (%.1f, %.1f) um, %s %s" \
        $verdict $net $scale [expr {1000.0 * $drop_v}] $drop_pct $volts $limit_pct $x $y $instance [place_of $x $y]]
    puts "power: $line"
    puts $channel $line
    if {$verdict eq "PASS"} {
        incr passed
    } else {
        incr failed
    }
}
close $channel
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
