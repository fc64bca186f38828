source flow/common.tcl
load_stage 6_grid

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# Each flop is replaced by its scan twin under the same name. The scan input stays open until
# the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_flops $master]} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_flops $master]] $name]
    dict for {pin net} $nets { [$twin findITerm $pin] connect $net }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops replaced by scan flops"

# CLOCK GATES
# Gates that synthesis inferred come with the test enable tied low. Every gate takes scan_en
# there, so that its registers shift.
set ties {}
set rewired 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} continue
    if {$net ne "NULL"} {
        $test_enable disconnect
        lappend ties $net
    }
    $test_enable connect $scan_enable
    incr rewired
}
foreach net [lsort -unique $ties] {
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} continue
    foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $net
}
puts "scan: $rewired clock gates take scan_en as test enable"

save_stage 7_scan
