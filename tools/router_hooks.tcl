# CLOCK TREE OPTIONS
# The router's own tree builder spends skew on data paths unless -useful_skew is 0, and copies
# clock gates only with -clone_clock_gates.
set register_tree_options [list -max_skew $clock_max_skew -useful_skew 0 -clone_clock_gates]
set macro_tree_options [list -max_skew $macro_max_skew]

# ROUTED CLOCK TREE
# repair_clock_tree evens out the built trees on the extracted wires of the detailed route,
# reroutes what it changed, and keeps a round only where timing and the rules still hold.
proc even_routed_clock_tree {} {
    repair_clock_tree -max_skew $::routed_clock_max_skew \
        -extract_args "-ext_model_file $::platform/rcx_patterns.rules"
}
