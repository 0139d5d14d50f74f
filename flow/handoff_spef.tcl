# Hand-off parasitics

set level $::env(FLOW_LEVEL)
set handoff $::env(FLOW_HANDOFF)
read_db $::env(FLOW_HANDOFF_DB)

# Extract every corner
# ASAP7 has one set of rules with one model, so the three corners come out alike, as they do in sign-off.
# Couplings are kept as pairs, so that a timer that reads them can ground or keep them.
foreach corner {ss tt ff} {
    set start [clock seconds]
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -pairs -ext_model_file $::env(FLOW_RCX_RULES)
    write_spef $handoff/${level}_$corner.spef
    puts "handoff: $level $corner parasitics in [expr {[clock seconds] - $start}] s"
}
