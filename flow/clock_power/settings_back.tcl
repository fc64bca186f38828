# CLOCK TREE
# LVT buffers take about a tenth off each stage of the tree, which pays for the leaf level that
# uncopied load-enable gates add. Their leakage is a few microwatts at TT.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
                   BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set macro_root_buffer BUFx12f_ASAP7_75t_L
set lone_clock_buffer BUFx4_ASAP7_75t_L
set macro_delay_buffer BUFx2_ASAP7_75t_L  ;# LVT like the tree, so the lead scales with it from SS to FF

# TIMING REPAIR
# Setup is repaired after the tree with the aim of 50 ps and room for routing, because a path
# between a padded and an unpadded branch sees the tree's skew only from here on.
set cts_setup_margin 60          ;# ps
# Hold is repaired to 12 ps or more at every step, so that sign-off keeps 10 ps at FF and SS.
# Sign-off's extraction read the input ports' hold 3.5 ps below the router's, so the last step
# aims 4 ps higher.
set hold_margin 12               ;# ps, after the tree
set route_hold_margin 14         ;# ps, on global routes
set routed_hold_margin 16        ;# ps, after detailed routing
set route_repair_slew 0          ;# 1 repairs slew again after hold repair on the global routes
set route_rebase_budgets 0       ;# 1 counts the port budgets again from each new set of parasitics

# SPEED GRADE
# A grade's own settings come last, from the file that GRADE_SETTINGS names (release 1.4).
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} { source $::env(GRADE_SETTINGS) }
