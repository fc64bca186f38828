source flow/settings.tcl
set build $::env(BUILD_DIR)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_def $build/10_detail.def

# VIEW
# The supply mesh and the layers above M4 are hidden, since they cover the cells. The image is
# 1,200 pixels wide because at 900 the cells were not drawn.
set options {}
foreach control {Nets/Power Nets/Ground Layers/M8 Layers/M9 Layers/M7 Layers/M6 Layers/M5} {
    lappend options -display_option [list $control false]
}
save_image -width 1200 {*}$options [file normalize $build/reports/placed.png]
