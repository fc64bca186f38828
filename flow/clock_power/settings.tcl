# FLOORPLAN
# Release 1.1's outline, held so that pins, pin order and the supply mesh stay as they were.
set die_width 247.86
set die_height 165.24

# MACROS
# The op slot rows stand back from the north and south core edges by a strip of rows for the
# ports' first and last cells. On the west and east edges the fill and queue columns hold it.
set port_strip 2.16          ;# eight rows between the core edge and the nearest macro halo

# PINS
set clock_ports {clk apb_clk}
set port_reach 5.0           ;# most from a pin to the centre of its port cell, Manhattan

# SPEED GRADE
# A grade's own settings come last, from the file that GRADE_SETTINGS names (release 1.4).
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} { source $::env(GRADE_SETTINGS) }
