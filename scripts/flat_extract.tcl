# Parasitics and netlist of the flat row, with every tile copy's routed metal in place.
# Usage: FLAT_DEF=... FLAT_SPEF=... FLAT_NETLIST=...

proc fail {text} {
    puts "FAIL flat_extract: $text"
    exit 1
}

foreach name {FLAT_DEF FLAT_SPEF FLAT_NETLIST} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
if {![file readable $::env(FLAT_DEF)]} { fail "cannot read $::env(FLAT_DEF)" }

# the tile's own cells replace its abstract, so its LEF is not read
source [file join [file dirname [info script]] .. flow libraries.tcl]
set platform $::env(FLOW_HOME)/platforms/asap7
read_cell_lefs [list $platform/lef/fakeram_256x64.lef]

# The extraction segments wires more finely without the cells' timing views and the kit's layer resistances, so
# both are read as the flow's finish stage reads them, to give the same parasitics on the same metal.
read_cell_libraries slow [list $platform/lib/NLDM/fakeram_256x64.lib]
if {[catch {read_def $::env(FLAT_DEF)} message]} { fail "read_def: $message" }

set block [ord::get_db_block]
puts "flat design: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# the same rules and options as the flow's own extraction
source $platform/setRC.tcl
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
    fail "extract_parasitics: $message"
}
write_spef $::env(FLAT_SPEF)
write_verilog $::env(FLAT_NETLIST)
puts "PASS flat_extract: [file tail $::env(FLAT_SPEF)] and [file tail $::env(FLAT_NETLIST)] written"
