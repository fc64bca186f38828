source flow/common.tcl
read_db $build/final.odb
set design [[ord::get_db_block] getName]
source $platform/setRC.tcl

# EXTRACTION
# The via resistances come from the platform's settings, as in the routed timing of the flow. The
# kit has one set of extraction rules, so every corner gets the same parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(VIEWS_DIR)/${design}_$::env(VIEWS_CORNER).spef
