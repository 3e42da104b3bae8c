# Libraries and settings of every stage

set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(FLOW_THREADS)

# Slow and fast corners of the three threshold flavours
set cell_libraries {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                    SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib}
set sram_masters {fakeram_256x64 fakeram7_256x32 fakeram_256x128}
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach flavour {RVT LVT SLVT} {
        foreach library $cell_libraries {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $library $flavour $tag]
        }
    }
}

# The SRAMs have a typical view only, which serves both corners. A library name can be read once,
# so the fast corner takes a run-time copy under another name.
file mkdir $flow_dir/lib
foreach master $sram_masters {
    read_liberty -corner slow $platform/lib/NLDM/$master.lib
    set source [open $platform/lib/NLDM/$master.lib]
    set text [read $source]
    close $source
    set copy [open $flow_dir/lib/${master}_fast.lib w]
    puts -nonewline $copy [regsub "library\\s*\\(\\s*$master\\s*\\)" $text "library(${master}_fast)"]
    close $copy
    read_liberty -corner fast $flow_dir/lib/${master}_fast.lib
}

# Technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
}

# Routing resistance and capacitance
source $platform/setRC.tcl

# Bar cells that the layout must not add. The small xp cells crowd the pins, DFFHQx4 has no scan
# twin, and scan flops, clock gates and latches come only from the netlist and the scan scripts.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# Stop on any endpoint or port that the constraints leave untimed. Timing is updated first, so
# that the libraries' own warnings stay out of the report.
proc check_constraints {report} {
    report_worst_slack -max
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -generated_clocks > $report
    set channel [open $report]
    set text [string trim [read $channel]]
    close $channel
    if {$text ne ""} {
        puts $text
        error "constraints leave parts of the design untimed, see $report"
    }
    puts "constraints: every endpoint and port is timed"
}

# Write the stage's database and DEF
proc write_stage {name} {
    write_db $::flow_dir/$name.odb
    write_def $::flow_dir/$name.def
    puts "stage: wrote $::flow_dir/$name.odb and .def"
}
