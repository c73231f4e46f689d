set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

proc fail {text} {
    puts "IR ERROR $text"
    exit 1
}

proc read_table {file} {
    if {![file readable $file]} { fail "cannot read $file" }
    set channel [open $file]
    set rows [split [string trim [read $channel]] \n]
    close $channel
    return $rows
}

source [file join [file dirname [info script]] .. flow libraries.tcl]
set macro_lefs {}
if {$level eq "row"} {
    set macro_lefs [list $::env(TILE_LEF) $platform/lef/fakeram_256x64.lef]
}
read_cell_lefs $macro_lefs
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Sheet and cut resistances come from the platform's wire models, which give kohm per um for a wire of the
# layer's minimum width and kohm per cut. M8 and M9 have none there, so they take the sheet resistance of M7.
set models [read [open $platform/setRC.tcl]]
foreach {line kind name kohms} [regexp -all -inline -line {set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $models] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { fail "no layer $name in the technology" }
    if {$kind eq "layer"} {
        $layer setResistance [expr {$kohms * 1000.0 * [$layer getWidth] / $dbu}]
    } else {
        $layer setResistance [expr {$kohms * 1000.0}]
    }
}
foreach name {M8 M9} {
    [$tech findLayer $name] setResistance [[$tech findLayer M7] getResistance]
}
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    set ohms [[$tech findLayer $name] getResistance]
    if {$ohms <= 0} { fail "$name has no resistance" }
    puts [format "RESISTANCE %s %.4f" $name $ohms]
}

# typical supply, as the power is read at the typical corner
set liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_2*.lib*] 0]
set channel [open $liberty rb]
set text [read $channel]
close $channel
if {[string match *.gz $liberty]} { set text [zlib gunzip $text] }
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> volts]} {
    fail "no nominal voltage in $liberty"
}
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# die and macro boxes, for the drop map
if {$level eq "row"} {
    set channel [open $out_dir/outline.txt w]
    set die [$block getDieArea]
    puts $channel [format "die %.3f %.3f %.3f %.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
        {expr {$value / double($dbu)}}]]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        puts $channel [format "%s %.3f %.3f %.3f %.3f" [$inst getName] {*}[lmap value \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]]
    }
    close $channel
}

# every instance by its name as the timer writes it
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}

proc set_powers {files scale overrides} {
    global instances
    set total 0.0
    foreach file $files {
        foreach row [read_table $file] {
            lassign [split $row \t] name watts
            if {[dict exists $overrides $name]} { set watts [dict get $overrides $name] }
            if {![dict exists $instances $name]} { fail "no instance $name in the layout ($file)" }
            set watts [expr {$watts * $scale}]
            set_pdnsim_inst_power -inst [[dict get $instances $name] getName] -power $watts
            set total [expr {$total + $watts}]
        }
    }
    return $total
}

# One point on each of the net's M9 straps under a bump, as the flow writes them; each source is as wide as its strap.
proc bump_sources {file net_name volts} {
    global block dbu
    set straps {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} { lappend straps $box }
        }
    }
    set text [read [open $file]]
    if {![regexp -line "^sources\\.$net_name = \\\[(.*)\\\]\$" $text -> points]} { fail "no $net_name sources in $file" }
    set lines {}
    foreach {match layer x y} [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $points] {
        set size 0
        foreach box $straps {
            set px [expr {round($x * $dbu)}]
            set py [expr {round($y * $dbu)}]
            if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
                set size [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
                break
            }
        }
        if {$size == 0} { fail "source $layer $x $y of $net_name is on none of its M9 straps" }
        lappend lines "$x, $y, $size, $volts"
    }
    if {$lines eq ""} { fail "no $net_name sources in $file" }
    return $lines
}

# The row feeds a tile where its M7 straps cross the tile's M6 pins. The vias there, taken in the tile's
# own coordinates, are the tile's sources.
proc tile_sources {tile_name net_name} {
    global block dbu instances
    set tile [dict get $instances $tile_name]
    set bounds [$tile getBBox]
    set orient [$tile getOrient]
    if {$orient ni {R0 MY MX R180}} { fail "tile $tile_name stands in orientation $orient" }
    set points {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [$box getBlockVia] }
            if {[[$via getBottomLayer] getName] ne "M6" || [[$via getTopLayer] getName] ne "M7"} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$x < [$bounds xMin] || $x > [$bounds xMax] || $y < [$bounds yMin] || $y > [$bounds yMax]} continue
            set local_x [expr {$orient in {MY R180} ? [$bounds xMax] - $x : $x - [$bounds xMin]}]
            set local_y [expr {$orient in {MX R180} ? [$bounds yMax] - $y : $y - [$bounds yMin]}]
            set size [expr {min([$box getDX], [$box getDY])}]
            lappend points [list $local_x $local_y $size]
        }
    }
    if {$points eq ""} { fail "no M6 to M7 vias of $net_name over $tile_name" }
    return [lsort -unique $points]
}

proc analyze {case net_name sources} {
    global out_dir level
    set vsrc $out_dir/$level.$case.$net_name.vsrc
    set channel [open $vsrc w]
    puts $channel [join $sources \n]
    close $channel
    puts "IR CASE $case $net_name sources [llength $sources]"
    analyze_power_grid -net $net_name -vsrc $vsrc -voltage_file $out_dir/$level.$case.$net_name.voltage.csv
    puts "IR DONE $case $net_name"
}

proc first_row {file} {
    return [split [lindex [read_table $file] 0] \t]
}

proc table_value {file key} {
    foreach row [read_table $file] {
        lassign [split $row \t] name value
        if {$name eq $key} { return $value }
    }
    fail "no $key in $file"
}

# A case is a run's power at a scale. The SRAM's library figure is replaced by the estimate: in full at
# full load, and otherwise in the share of the window's cycles in which the SRAM is enabled.
set power_dir $::env(POWER_DIR)
foreach case_entry $::env(CASES) {
    lassign [split $case_entry :] case run scale sram_use
    set tiles_file $power_dir/$run.tiles.tsv
    lassign [first_row $tiles_file] busiest busiest_total busiest_dir
    set overrides [dict create]
    if {$level eq "row"} {
        set groups $power_dir/row/$run.groups.tsv
        set sram_watts [expr {$::env(SRAM_MW) * 1e-3}]
        if {$sram_use eq "duty"} { set sram_watts [expr {$sram_watts * [table_value $groups sram_enable_duty]}] }
        dict set overrides [table_value $groups sram_instance] $sram_watts
        set files [list $power_dir/row/$run.instances.tsv $tiles_file]
    } else {
        set files [list $power_dir/tile/$busiest_dir/$run.instances.tsv]
    }
    set total [set_powers $files $scale $overrides]
    puts [format "IR POWER %s %s %.6e" $case $busiest $total]

    foreach net_name {VDD VSS} {
        set net_volts [expr {$net_name eq "VDD" ? $volts : 0}]
        if {$level eq "row"} {
            analyze $case $net_name [bump_sources $::env(BUMPS) $net_name $net_volts]
            set channel [open $out_dir/$case.$net_name.tile_sources w]
            foreach point [tile_sources $busiest $net_name] {
                lassign $point x y size
                puts $channel [format "%.4f, %.4f, %.4f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
                    [expr {$size / double($dbu)}]]
            }
            close $channel
        } else {
            set lines {}
            foreach row [read_table $::env(TILE_SOURCES_DIR)/$case.$net_name.tile_sources] {
                lappend lines "$row, $net_volts"
            }
            analyze $case $net_name $lines
        }
    }
}
exit 0
