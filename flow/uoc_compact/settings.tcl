# RELEASE 1.5: COMPACT PART
# Sourced after the settings of release 1.2 (flow/clock_power), whose stages the compact part runs,
# and again after its spare settings, so that only what the compact part changes stands here. Every
# other figure is release 1.3's, at 850 MHz.

# FLOORPLAN
# The outline comes from the part's area goal (at most 34,700 um2), not from the 52% starting
# utilization of releases 1.0 to 1.4. The core's height is the stack of the two op rows, each
# with a port strip, an outer halo, the macro and an inner halo, the tag pair with its halos, and
# about 4 um of rows above and below it: 147.44 um, snapped to 546 rows of 0.27 um. Its width
# is 1.5 times that, snapped to 4,096 sites of 0.054 um. The core margins are release 1.3's.
set die_width 227.664        ;# 221.184 + 2 x 3.24
set die_height 151.74        ;# 147.42 + 2 x 2.16

# MACROS
# Port strips of four rows: release 1.2's eight were 64 to 90% empty.
set port_strip 1.08

# TIMING REPAIR
# On the first compact layout, sign-off read hold at the west inputs 8.8 ps below the routed flow's
# own figure (fill_ops[411] into the fill buffer at FF, 7.3 ps against 16.1 ps), so the last hold
# patch aims 6 ps higher than release 1.2's.
set routed_hold_margin 22        ;# ps, after detailed routing

# FLOORPLAN CHECK
# The window sits two points under the 62% start, as 50% does under 52% for releases 1.0 to 1.4,
# and stops at the 65% that the part may reach once routed, since the clock tree and hold repair
# only add cells after placement.
set outline_rule {area 34700}
set placed_utilization {60 65}
