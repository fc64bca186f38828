source flow/common.tcl
read_db $build/final.odb
set design [[ord::get_db_block] getName]
source $platform/setRC.tcl

# ROUTER EXTRACTION
# A work file, held against the sign-off extraction that is handed over. The platform's via
# resistances reach only the router's estimates, so the vias of this extraction have none. The kit
# has one set of extraction rules, so every corner gets the same parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(VIEWS_WORK)/router_$::env(VIEWS_CORNER).spef
