# RELEASE 1.4: 1.0 GHz SPEED GRADE
# Sourced after the settings of release 1.2 (flow/clock_power), whose stages this grade runs, so
# that only what the faster clock changes stands here. The period and port budgets come from the
# constraints, by UOC_GRADE (constraints/uoc_grades.tcl).

# THRESHOLDS
# SLVT is free to every repair from the start, as LVT is, and synthesis maps all three. The flops,
# clock gates, clock buffers, port cells and spares keep their own thresholds. The specification
# allows SLVT up to 25% of cells, which make vt-mix holds.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}
set slvt_use all

# TIMING REPAIR
# Release 1.3 holds setup with 86.7 ps to spare at 850 MHz, so release 1.2's 60 ps after the tree
# bought margin that this grade cannot pay for in leakage. The 1.0 GHz part aims at setup met at
# sign-off with room for routing.
set cts_setup_margin 30          ;# ps
