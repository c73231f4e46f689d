# The row's constraints as the level's own timing resolves them, with each tile as its timing model, written out
# for flat timing. The port budgets count from the register nearest the mean clock arrival, and with the tiles'
# netlists linked that search would also take the tiles' own registers and move the reference into a tile.
# Usage: MODE=func CORNER=slow ROW_NETLIST=... ROW_SPEF=... TILE_LIB=... PORT_SDC=...

set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]

proc fail {text} {
    puts "FAIL port_constraints: $text"
    exit 1
}

foreach name {ROW_NETLIST ROW_SPEF TILE_LIB MODE PORT_SDC} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach name {ROW_NETLIST ROW_SPEF TILE_LIB} {
    if {![file readable $::env($name)]} { fail "cannot read $::env($name)" }
}

source [file join [file dirname [info script]] .. flow libraries.tcl]
read_cell_libraries $corner [list $platform/lib/NLDM/fakeram_256x64.lib $::env(TILE_LIB)]
read_verilog $::env(ROW_NETLIST)
if {[catch {link_design mcol_row} message]} { fail "link: $message" }

# the extracted wires first, so that the reference pin is chosen on the routed clock tree
read_spef $::env(ROW_SPEF)
set ::clock_tree_built 1
read_sdc constraints/mcol_row_$::env(MODE).sdc
set_propagated_clock [all_clocks]

write_sdc -digits 6 $::env(PORT_SDC)
set source [open $::env(PORT_SDC)]
set text [read $source]
close $source
set referenced [regexp -all -- {-reference_pin} $text]
if {$referenced == 0} { fail "$::env(MODE) $corner: no port budget with a reference pin in the written constraints" }
puts "port constraints $::env(MODE) $corner: $referenced port delays against a reference pin"
exit 0
