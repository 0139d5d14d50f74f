# Kit and macro views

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

# Slow corner, RVT first for units
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
if {$level eq "syg_top"} {
    read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
    read_liberty $::env(FLOW_PARTITION)/syg_bank_ss.lib
}

# Settings of the place-and-route tool's own, in the file that the tool settings name
proc read_tool_settings {} {
    if {[info exists ::env(FLOW_PNR_SETTINGS)] && $::env(FLOW_PNR_SETTINGS) ne ""} {
        source $::env(FLOW_PNR_SETTINGS)
    }
}
