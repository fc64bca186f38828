# RELEASE 1.2 CLOCK TREE OPTIONS
# The load-enable gates are not copied. Every copy puts its clock pin on the gated tree at full
# activity, and one leaf buffer behind an uncopied gate costs less.
set register_tree_options [list -max_skew $clock_max_skew -useful_skew 0 -no_gate_clones]
set macro_tree_options [list -max_skew $macro_max_skew]
