# Layout picture

set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set picture $build/$level.png
if {[info exists ::env(FLOW_PICTURE)]} {
    set picture $::env(FLOW_PICTURE)
}

# Read the final DEF with its views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
if {$level eq "syg_top"} {
    read_lef [file dirname $build]/views/fakeregfile_128x64.lef
    read_lef $::env(FLOW_PARTITION)/syg_bank.lef
}
read_def $build/final.def

# Set every display option of a drawing
# The viewer keeps an option from one drawing to the next, so every drawing sets all of them.
proc display_options {shown hidden} {
    set options {}
    foreach control $shown {
        lappend options -display_option [list $control true]
    }
    foreach control $hidden {
        lappend options -display_option [list $control false]
    }
    return $options
}
set always_hidden {
    Nets/Power Nets/Ground {Shape Types/Routing/Segments} {Shape Types/Routing/Vias}
    {Shape Types/Special Routing/Segments} {Shape Types/Special Routing/Vias}
    {Instances/Physical/*} {Misc/Instances/Pins} {Misc/Scale bar}
}

# Size the picture
# The top is twice as wide as high, and the partition twice as high as wide.
if {$level eq "syg_top"} {
    set width 480
} else {
    set width 240
}
set detail 4

# Draw the standard cells at four times the size
# The viewer leaves out a cell smaller than a pixel, so the cells are drawn large, their outlines closed
# into solid areas and then shrunk.
set cells $build/picture_cells.png
save_image -width [expr {$width * $detail}] \
    {*}[display_options {{Instances/StdCells/*}} [concat $always_hidden [list Instances/Macro Nets/Signal \
    Nets/Clock {Shape Types/Pins} {Misc/Instances/Names}]]] $cells

# Draw the macros, partitions and pins at the final size
set plan $build/picture_plan.png
save_image -width $width \
    {*}[display_options {Instances/Macro Nets/Signal Nets/Clock {Shape Types/Pins} {Misc/Instances/Names}} \
    [concat $always_hidden [list {Instances/StdCells/*}]]] $plan

# Lay the plan over the cells
set size [exec magick identify -format "%wx%h" $plan]
exec magick $cells -morphology Close Square:2 -scale "$size!" ( $plan -fuzz 2% -transparent black ) -composite -strip $picture
file delete $cells $plan
puts "picture: $picture, $size pixels"
