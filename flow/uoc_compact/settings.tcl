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
# The route stage counts the port budgets again from each new set of parasitics, as sign-off does
# from its own, so that its own hold figure at the west inputs is a fresh session's. Sign-off's
# extraction still reads hold up to 6.2 ps lower at FF, at the immediate macros' write enables,
# and up to 2.7 ps lower at the west inputs (runs/correlation_compact.rst). The last hold patch
# aims at the 10 ps goal and that gap, rounded up.
set route_rebase_budgets 1
set routed_hold_margin 17        ;# ps, after detailed routing
# With 90 spare groups the hold cells on slot 4's write data stood in the rows under the tag pair
# and drove both halves' pins 40 um away, over the slew limit at SS (0.344 ns against 0.32 ns).
set route_repair_slew 1

# FLOORPLAN CHECK
# The window sits two points under the 62% start, as 50% does under 52% for releases 1.0 to 1.4,
# and stops at the 65% that the part may reach once routed, since the clock tree and hold repair
# only add cells after placement.
set outline_rule {area 34700}
set placed_utilization {60 65}

# SPARE GROUPS
# Derived again for the compact core by scripts/spare_grid.py. Release 1.1's change must find its
# spares within 25 um of its registers wherever they stand in the APB band or in the data
# register's part of the middle band, with all registers of one set in one place at worst.
# Five of each two-input gate, so that 5 groups hold the 92 gates of the APB registers and 6 hold
# the 108 of the whole change. Eight delay cells, so that the 2 groups in reach of the east edge
# hold a hold cell for each of the 16 mark flops.
set spare_group {
    nand2 NAND2x1_ASAP7_75t_R 5 gate2
    nor2 NOR2x1_ASAP7_75t_R 5 gate2
    and2 AND2x2_ASAP7_75t_R 5 gate2
    or2 OR2x2_ASAP7_75t_R 5 gate2
    inv INVx1_ASAP7_75t_R 3 inverter
    buf BUFx2_ASAP7_75t_R 1 buffer
    delay HB1xp67_ASAP7_75t_R 8 delay
    aoi22 AOI22x1_ASAP7_75t_R 1 aoi22
    mux AO22x1_ASAP7_75t_R 1 mux
    flop SDFHx1_ASAP7_75t_R 1 flop
}
set spare_pitch 13.5         ;# um, 16 by 10 points with a grid row in the APB band, 90 groups
set spare_width 3.51         ;# um, the 37 cells of a group in four rows
