# technology and standard-cell abstracts, every threshold flavour, then the macros' abstracts
proc read_cell_lefs {macro_lefs} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach lef $macro_lefs {
        read_lef $lef
    }
}

# standard cells of one corner, every threshold flavour, then the macros' views
proc read_cell_libraries {corner macro_libs} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    set process [dict get {slow SS fast FF typical TT} $corner]
    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            set lib [lindex [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*] 0]
            if {$lib eq "" || [catch {read_liberty $lib} message]} { fail "cell library $group $vt $process: $message" }
        }
    }
    foreach lib $macro_libs {
        if {[catch {read_liberty $lib} message]} { fail "read_liberty $lib: $message" }
    }
}
