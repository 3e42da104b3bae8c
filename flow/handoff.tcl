# Hand-off views

# Each view is written in a session of its own. A Liberty view loads its own corner alone:
# with both corners loaded, the fast view takes the slow corner's clock-to-output.
set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set handoff_dir $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
set_thread_count $::env(FLOW_THREADS)

if {$view eq "lef"} {
  read_db $flow_dir/6_final.odb
  write_abstract_lef -bloat_occupied_layers $handoff_dir/dsc_engine.lef
  puts "handoff: wrote $handoff_dir/dsc_engine.lef"
  exit
}

# Read one corner's cells and the SRAMs' typical view
set corner $::env(HANDOFF_CORNER)
set tag [dict get {slow SS fast FF} $corner]
define_corners $corner
foreach flavour {RVT LVT SLVT} {
  foreach library {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $library $flavour $tag]
  }
}
foreach master {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
  read_liberty -corner $corner $platform/lib/NLDM/$master.lib
}

# Time the final layout with the block's constraints, less the driving cells
read_db $flow_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $handoff_dir/dsc_engine.views.sdc
read_spef -corner $corner $flow_dir/6_final.spef
report_worst_slack -max
report_worst_slack -min
write_timing_model -corner $corner -library_name dsc_engine_$corner -cell_name dsc_engine \
  $handoff_dir/dsc_engine_$corner.lib
puts "handoff: wrote $handoff_dir/dsc_engine_$corner.lib"
