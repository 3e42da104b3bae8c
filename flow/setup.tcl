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

# Ports that the RTL leaves unread on purpose. An AHB-Lite slave tells a transfer from idle by
# htrans[1] alone, and the port list is fixed by the plan, so htrans[0] starts no path. Once the
# port budgets count from a register's clock pin after the tree, the timer lists it as an
# unconstrained endpoint, and the check below accepts it there and nowhere else.
set unread_ports {htrans[0]}

# Stop on any endpoint or port that the constraints leave untimed, but the unread ports above.
# Timing is updated first, so that the libraries' own warnings stay out of the report. Returns
# the unread ports that the timer listed.
proc check_constraints {report} {
    report_worst_slack -max
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -generated_clocks > $report
    set channel [open $report]
    set text [string trim [read $channel]]
    close $channel

    # Split the report into its warnings, each with the objects listed below it
    set left {}
    set accepted {}
    set header ""
    set items {}
    foreach line [concat [split $text "\n"] [list "Warning: end"]] {
        # Skip blank lines and the timer's own message lines, which repeat a warning's count
        if {[string trim $line] eq "" || [regexp {^\s*\[(INFO|WARNING) [A-Z]+-\d+\]} $line]} continue
        if {![string match "Warning:*" $line]} {
            lappend items [string trim $line]
            continue
        }
        if {$header ne "" || [llength $items]} {
            if {[string match "*unconstrained endpoint*" $header]} {
                set kept {}
                foreach item $items {
                    if {$item in $::unread_ports} { lappend accepted $item } else { lappend kept $item }
                }
                set items $kept
            }
            if {[llength $items] || ![string match "*unconstrained endpoint*" $header]} {
                lappend left $header {*}[lmap item $items { string cat "  " $item }]
            }
        }
        set header $line
        set items {}
    }
    if {[llength $left]} {
        puts [join $left "\n"]
        error "constraints leave parts of the design untimed, see $report"
    }
    if {[llength $accepted]} {
        puts "constraints: every endpoint and port is timed but [join $accepted {, }], which the RTL leaves unread"
    } else {
        puts "constraints: every endpoint and port is timed"
    }
    return $accepted
}

# Write the stage's database and DEF
proc write_stage {name} {
    write_db $::flow_dir/$name.odb
    write_def $::flow_dir/$name.def
    puts "stage: wrote $::flow_dir/$name.odb and .def"
}
