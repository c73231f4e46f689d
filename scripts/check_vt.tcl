# SLVT share of one level's standard cells, from its layout
# Usage: DESIGN=mcol_tile DEF=build/mcol_tile/final.def [MACRO_LEFS="..."] [LIMIT=0.28]; exits 1 on a miss.

set design $::env(DESIGN)
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 0.28}]

source [file join [file dirname [info script]] .. flow libraries.tcl]
read_cell_lefs [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : {}}]
if {![file readable $::env(DEF)]} {
    puts "FAIL slvt_share: $design: cannot read $::env(DEF)"
    exit 1
}
read_def $::env(DEF)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $design} {
    puts "FAIL slvt_share: $design: $::env(DEF) holds no block $design"
    exit 1
}

# taps and fillers have no threshold choice and are left out
set counts [dict create R 0 L 0 SL 0]
set other {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
    } else {
        lappend other [$master getName]
    }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {[llength $other]} {
    puts "FAIL slvt_share: $design: [llength $other] cells of no known flavour, first [lindex $other 0]"
    exit 1
}
if {$total == 0} {
    puts "FAIL slvt_share: $design: no standard cells in $::env(DEF)"
    exit 1
}

set share [expr {double([dict get $counts SL]) / $total}]
set detail [format "%s: SLVT %d of %d standard cells, %.1f%% (RVT %.1f%%, LVT %.1f%%), at most %.0f%%" \
    $design [dict get $counts SL] $total [expr {100.0 * $share}] \
    [expr {100.0 * [dict get $counts R] / $total}] [expr {100.0 * [dict get $counts L] / $total}] [expr {100.0 * $limit}]]
if {$share <= $limit} {
    puts "PASS slvt_share: $detail"
    exit 0
}
puts "FAIL slvt_share: $detail"
exit 1
