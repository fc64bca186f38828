# SPEED GRADES
# The figures in which the two speed grades differ, in one table that the functional and shift
# constraints and the flow's own constraints read. The grade is named by the variable UOC_GRADE,
# as a Tcl variable or in the environment; without it, or empty, the 850 MHz part's figures apply.
#
#   period        clk period in func (shift runs both clocks at 10 ns in either grade)
#   north_in_ps   lkp_* and rst_n inputs        north_out_ps  lkp_ready and rsp_* outputs
#   west_ps       fill_* inputs and fill_ready  east_in_ps    ren_ready
#   east_out_ps   ren_* outputs                 scan_ps       scan ports on clk in func, 40% of the period
#   crossing_ps   bound of each crossing between clk and apb_clk, one clk period
#
# The 1.0 GHz part keeps the north and west budgets' share of the cycle, because they are the
# neighbours' logic on the same clock. The ren_* outputs keep 640 ps, which is the wire across the
# front end to rename, and ren_ready keeps its share (Plan, Release 1.4).
set uoc_grades {
    850mhz {period 1176 north_in_ps 530 north_out_ps 590 west_ps 470 east_in_ps 640 east_out_ps 640 scan_ps 470
            crossing_ps 1176}
    1ghz   {period 1000 north_in_ps 451 north_out_ps 502 west_ps 400 east_in_ps 545 east_out_ps 640 scan_ps 400
            crossing_ps 1000}
}
if {[info exists UOC_GRADE] && $UOC_GRADE ne ""} {
    set uoc_grade $UOC_GRADE
} elseif {[info exists ::env(UOC_GRADE)] && $::env(UOC_GRADE) ne ""} {
    set uoc_grade $::env(UOC_GRADE)
} else {
    set uoc_grade 850mhz
}
if {![dict exists $uoc_grades $uoc_grade]} { error "UOC_GRADE $uoc_grade is none of [dict keys $uoc_grades]" }
foreach {name value} [dict get $uoc_grades $uoc_grade] { set $name $value }
