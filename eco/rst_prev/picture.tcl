# Picture of the ECO's added cells

set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set picture $::env(FLOW_PICTURE)
set base $::env(FLOW_BASE_PICTURE)

# Read the final DEF with its views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef [file dirname $build]/views/fakeregfile_128x64.lef
read_lef $::env(FLOW_PARTITION)/syg_bank.lef
read_def $build/final.def

# Keep only the added cells: the new flops and every cell that the ECO named
# The drawing is never written back, so the other cells are taken out of this session alone. Names
# read from DEF keep the escapes of their brackets.
set added 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {[string match eco_rst_prev_* $name]
        || [regexp {^u_regs\.(counter\\?\[9\\?\]|event_q\\?\[7\\?\])|^u_synack\.(count_rst_prev|previous|verdict_previous)} $name]} {
        incr added
    } else {
        odb::dbInst_destroy $inst
    }
}
puts "picture: $added added cells"

# Draw the added cells large, as the layout picture draws every cell
set options {}
foreach control {{Instances/Physical/*} Instances/Macro Nets/Signal Nets/Clock Nets/Power Nets/Ground
        {Shape Types/Routing/Segments} {Shape Types/Routing/Vias} {Shape Types/Special Routing/Segments}
        {Shape Types/Special Routing/Vias} {Shape Types/Pins} {Misc/Scale bar} {Misc/Instances/Pins}
        {Misc/Instances/Names}} {
    lappend options -display_option [list $control false]
}
set cells $build/picture_added.png
save_image -width 1920 -display_option [list {Instances/StdCells/*} true] {*}$options $cells

# Draw the outlines alone, to take them out of the cells' drawing
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
    }
}
set frame $build/picture_frame.png
save_image -width 1920 -display_option [list {Instances/StdCells/*} true] {*}$options $frame

# Lay them in red over the layout picture
# The drawing's background is black, so the cells' mask is every pixel above black.
set size [exec magick identify -format "%wx%h" $base]
set mask $build/picture_added_mask.png
exec magick $cells $frame -compose Difference -composite -colorspace Gray -threshold 2% \
    -morphology Dilate Square:4 -scale "$size!" -threshold 10% $mask
exec magick $base ( +clone -fill red -colorize 100 ) $mask -composite -strip $picture
file delete $cells $frame $mask
puts "picture: $picture, $size pixels"
