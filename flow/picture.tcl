source flow/settings.tcl

set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
read_lefs
read_def $results/$stage.def

# cells and pins; the supply grid and wires would hide them
set hidden {}
foreach control {Nets/Power Nets/Ground Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7
                 Layers/M8 Layers/M9 Layers/V1 Layers/V2 Layers/V3 Layers/V4 Layers/V5 Layers/V6 Layers/V7 Layers/V8
                 Layers/Pad Misc/Instances/names} {
    lappend hidden -display_option [list $control false]
}
# cells under a pixel are not drawn, so the picture is drawn large and scaled down afterwards
save_image -width 4000 {*}$hidden $results/${stage}_large.png
