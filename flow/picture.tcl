source flow/settings.tcl

read_lefs
read_def $results/place.def

# cells and pins; the supply grid and wires would hide them
set hidden {}
foreach control {Nets/Power Nets/Ground Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7
                 Layers/M8 Layers/M9 Layers/V1 Layers/V2 Layers/V3 Layers/V4 Layers/V5 Layers/V6 Layers/V7 Layers/V8
                 Layers/Pad Misc/Instances/names} {
    lappend hidden -display_option [list $control false]
}
save_image -width 800 {*}$hidden $results/place.png
