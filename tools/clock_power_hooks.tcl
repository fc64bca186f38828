# RELEASE 1.2 CLOCK TREE OPTIONS
# The load-enable gates are not copied. Every copy puts its clock pin on the gated tree at full
# activity, and one leaf buffer behind an uncopied gate costs less. Leaf clusters are asked for
# at 64 sinks, which behind a gate the builder does not reach by itself: 607 buffers in place of
# 661 in a trial, and 4 ps earlier.
set register_tree_options [list -max_skew $clock_max_skew -useful_skew 0 -no_gate_clones -sink_clustering_size 64]

# One leaf buffer drives both macros of a facing pair, whose clock pins stand about 15 um apart
# across the channel: 17 cells and 838 um of wire in place of 29 and 989 in a trial.
set macro_tree_options [list -max_skew $macro_max_skew -sink_clustering_size 2 -sink_clustering_max_diameter 30]
