set build $::env(BUILD_DIR)

foreach lef $::env(LAYOUT_LEFS) { read_lef $lef }
read_def $build/final.def

# VIEW
# Signal routing over the macros and cells. Fill cells and the supply mesh are hidden, since they
# would cover the rest.
set options {}
foreach control {Nets/Power Nets/Ground Layers/M8 Layers/M9 {Instances/Physical/Fill cell}} {
    lappend options -display_option [list $control false]
}
save_image -width 800 {*}$options [file normalize $build/reports/final.png]
