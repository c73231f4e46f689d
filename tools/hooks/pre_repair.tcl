# repair buys slack at up to this many percent of area for one percent of period
set_opt_config -area_per_period 20

# A level that asks for it keeps the scan enable tree as placement built it. Case analysis holds the enable in
# every mode, so later repairs see no timing on the tree and would shrink its buffers past the slew limit.
if {[info exists ::keep_scan_enable_tree] && $::keep_scan_enable_tree} {
    set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
    set kept 0
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
            $inst setDoNotTouch 1
            incr kept
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    puts "kept $kept cells of the scan enable tree"
}
