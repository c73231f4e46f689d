set design $::env(DESIGN)

proc fail {text} {
    puts "FAIL read_physical: $::design: $text"
    exit 1
}

source [file join [file dirname [info script]] .. flow libraries.tcl]
read_cell_lefs $::env(MACRO_LEFS)
if {[catch {read_verilog $::env(NETLIST)} message]} { fail "read_verilog $::env(NETLIST): $message" }
if {[catch {link_design $design} message]} { fail "link_design $design: $message" }

# instances by kind, and the supply connections that the physical netlist adds
set kinds [dict create]
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    dict incr kinds [expr {[$master isBlock] ? "BLOCK" : [$master getType]}]
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} { incr unconnected }
    }
}
puts "read_verilog $::env(NETLIST), link_design $design: [llength [[ord::get_db_block] getInsts]] instances"
dict for {kind count} $kinds {
    puts "  $kind $count"
}
puts "supply pins without a net: $unconnected"
if {$unconnected} { fail "$unconnected supply pins without a net" }
puts "DONE read_physical"
exit 0
