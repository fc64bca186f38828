set build $::env(BUILD_DIR)

foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
read_def $build/eco/picture.def

# VIEW
# The APB registers and the spare groups next to them, with the wiring of the nets that the ECO
# touched alone. The supply nets are hidden.
set options {}
foreach control {Nets/Power Nets/Ground} {
    lappend options -display_option [list $control false]
}
save_image -area {112 46 138 64} -width 800 {*}$options [file normalize $build/reports/eco.png]
