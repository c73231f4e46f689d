# Standard-cell power of the row in each measurement window, from the testbench's activity on the
# netlist with parasitics; macros are left out. Usage: ROW_NETLIST=... ROW_SPEF=... TILE_NETLIST=...
# TILE_SPEF=... WINDOWS="idle two_tiles workload" ACTIVITY_DIR=... SCOPE=...; prints one line a window.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "typical"}]
set process [dict get {slow SS fast FF typical TT} $corner]

proc fail {text} {
    puts "FAIL power: $text"
    exit 1
}

foreach name {ROW_NETLIST ROW_SPEF TILE_NETLIST TILE_SPEF} {
    if {![file readable $::env($name)]} { fail "cannot read $::env($name)" }
}

foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(ROW_NETLIST)
if {[catch {link_design mcol_row} message]} { fail "link: $message" }

set ::clock_tree_built 1
read_sdc constraints/mcol_row_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(ROW_SPEF)
foreach tile [get_cells -filter "ref_name == mcol_tile" *] {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}

foreach window $::env(WINDOWS) {
    set vcd $::env(ACTIVITY_DIR)/$window.vcd
    if {![file readable $vcd]} { fail "$window: cannot read $vcd" }
    read_vcd -scope $::env(SCOPE) $vcd
    sta::with_output_to_variable report { report_power -digits 6 }
    set channel [open $::env(ACTIVITY_DIR)/$window.power.rpt w]
    puts $channel $report
    close $channel
    foreach group {Total Macro} {
        if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]} {
            fail "$window: no $group line in the power report"
        }
        set power($group) $total
    }
    puts [format "POWER %s %.6e %.6e" $window [expr {$power(Total) - $power(Macro)}] $power(Macro)]
}
exit 0
