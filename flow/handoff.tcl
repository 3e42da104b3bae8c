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
  set block [ord::get_db_block]
  set lef $handoff_dir/dsc_engine.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # Find every M9 shape of the block. Signals stop at M7, so M9 holds only the supply mesh.
  set pin_boxes {}
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          lappend pin_boxes [list [$term getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set straps 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
        set covered 0
        foreach pin $pin_boxes {
          lassign $pin name x0 y0 x1 y1
          if {$name eq [$net getName] && $x0 <= [$box xMin] && $y0 <= [$box yMin] &&
              [$box xMax] <= $x1 && [$box yMax] <= $y1} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          error "handoff: an M9 shape of [$net getName] at [$box xMin] [$box yMin] is no supply pin"
        }
        incr straps
      }
    }
  }

  # Leave M9 open. Every M9 shape is a supply pin, so the top can join the pins on M9 and route
  # across the block there, where the bloated obstruction would bar both.
  set channel [open $lef]
  set text [read $channel]
  close $channel
  set count [regsub {\n    LAYER M9 ;\n( +RECT [^\n]*\n)+} $text "\n" text]
  if {$count != 1} {
    error "handoff: found $count M9 obstructions in $lef, expected 1"
  }
  set channel [open $lef w]
  puts -nonewline $channel $text
  close $channel
  puts "handoff: $straps M9 straps, all supply pins, and M9 left open"
  puts "handoff: wrote $lef"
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
