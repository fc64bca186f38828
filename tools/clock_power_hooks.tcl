# RELEASE 1.2 CLOCK TREE OPTIONS
# The load-enable gates are not copied. Every copy puts its clock pin on the gated tree at full
# activity, and one leaf buffer behind an uncopied gate costs less.
set register_tree_options [list -max_skew $clock_max_skew -useful_skew 0 -no_gate_clones]

# One leaf buffer drives both macros of a facing pair, whose clock pins stand about 15 um apart
# across the channel: 17 cells and 838 um of wire in place of 29 and 989 in a trial.
set macro_tree_options [list -max_skew $macro_max_skew -sink_clustering_size 2 -sink_clustering_max_diameter 30]
