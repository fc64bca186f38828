# 1.0 GHZ SPEED GRADE, FUNCTIONAL MODE
# The 850 MHz part's constraints with the 1.0 GHz figures of the grade table
# (constraints/uoc_grades.tcl), so that both grades come from one source.
set UOC_GRADE 1ghz
source constraints/uoc_func.sdc
