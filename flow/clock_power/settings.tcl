# FLOORPLAN
# Release 1.1's outline, held so that pins, pin order and the supply mesh stay as they were.
set die_width 247.86
set die_height 165.24
