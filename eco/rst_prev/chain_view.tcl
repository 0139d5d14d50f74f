# Scan chains of a routed layout joined cell to cell

# Read the routed layout
read_db $::env(CHAIN_SOURCE_DB)
set block [ord::get_db_block]
set level $::env(FLOW_LEVEL)
set chains $::env(CHAIN_COUNT)
puts "chains: $level from $::env(CHAIN_SOURCE_DB)"

# Tell the cells that a chain passes through from those that end a step
proc chain_pin {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    expr {($pin eq "SI" && [string match SDF* $master]) ||
        ($pin eq "D" && [string match DLL* $master] && [string match scan_lockup* [$inst getName]])}
}

proc pass_through {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    expr {[$iterm isInputSignal] && [regexp {^(BUF|HB\d|INV|CKINV)} $master]}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Find the next chain pin or the scan output behind a net, through at most 16 pass-through cells
proc next_step {net end} {
    set front [list $net]
    for {set depth 0} {$depth <= 16 && [llength $front] > 0} {incr depth} {
        set further {}
        foreach candidate $front {
            if {$candidate eq $end} {
                return [list end $candidate $depth]
            }
            foreach iterm [$candidate getITerms] {
                if {[chain_pin $iterm]} {
                    return [list pin $iterm $depth]
                }
            }
            foreach iterm [$candidate getITerms] {
                if {[pass_through $iterm]} {
                    set output [output_net [$iterm getInst]]
                    if {$output ne "NULL"} {
                        lappend further $output
                    }
                }
            }
        }
        set front $further
    }
    return {}
}

# Walk every top segment from its partition's scan output
# The floorplan check steps from a scan cell's output net straight to the next scan input, but repair
# after the tree put buffers and inverters on some of those nets. Each scan input or scan output port
# behind them is moved onto the net that the chain reaches it from, and nothing else changes.
set moved 0
set ended 0
for {set segment 0} {$segment < $chains} {incr segment} {
    set net [[[$block findInst "u_bank[expr {$segment / 8}]"] findITerm "scan_out\[[expr {$segment % 8}]\]"] getNet]
    set port [$block findBTerm "scan_out\[$segment\]"]
    set end [$port getNet]
    set steps 0
    while {$net ne "NULL" && $steps < 100000} {
        set step [next_step $net $end]
        if {$step eq ""} {
            break
        }
        lassign $step kind object depth
        if {$kind eq "end"} {
            if {$depth > 0} {
                $port disconnect
                $port connect $net
                incr moved
            }
            incr ended
            break
        }
        if {$depth > 0} {
            $object disconnect
            $object connect $net
            incr moved
        }
        set inst [$object getInst]
        set output [expr {[string match SDF* [[$inst getMaster] getName]] ? "QN" : "Q"}]
        set net [[$inst findITerm $output] getNet]
        incr steps
    }
}
puts "chains: $ended of $chains segments reach their scan output, $moved scan inputs moved past repair cells"

write_db $::env(CHAIN_VIEW_DB)
puts "chains: written $::env(CHAIN_VIEW_DB)"
