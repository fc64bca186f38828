# SPARE GROUPS
# One row a kind: name in the instance names, master, count in each group, and the class that an
# ECO's cells are counted in. The library has no mux, so an AO22 with one of the group's inverters
# on the select stands in for it.
set spare_group {
    nand2 NAND2x1_ASAP7_75t_R 4 gate2
    nor2 NOR2x1_ASAP7_75t_R 4 gate2
    and2 AND2x2_ASAP7_75t_R 4 gate2
    or2 OR2x2_ASAP7_75t_R 4 gate2
    inv INVx1_ASAP7_75t_R 3 inverter
    buf BUFx2_ASAP7_75t_R 1 buffer
    delay HB1xp67_ASAP7_75t_R 2 delay
    aoi22 AOI22x1_ASAP7_75t_R 1 aoi22
    mux AO22x1_ASAP7_75t_R 1 mux
    flop SDFHx1_ASAP7_75t_R 1 flop
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_ties 2                 ;# each takes every other input of the group

# GRID
set spare_pitch 15.0             ;# um, in x and y, centred on the core
set spare_width 2.7              ;# um, cells fill rows of this width from the grid point up
set spare_rows 4                 ;# footprint height in rows
set spare_step 0.54              ;# um, raster of the search for a free spot
# Legalization and the clock tree's buffers push spares aside by up to about 4 um, so a cell may
# lie this far outside its footprint and still count as at its grid point.
set spare_tolerance 5.0          ;# um

# COVERAGE
set spare_reach 25.0             ;# um, Manhattan, from a group's centre to a changed register

# PART
# A part's own settings come last here as well, so that its spare grid and group stand over these
# defaults (the compact part, release 1.5).
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} { source $::env(GRADE_SETTINGS) }
