# Hand-off views of the routed tayra_cdu: abstract, netlist, parasitics,
# constraints and one timing model for the corner in VIEW_CORNER
#
# Each corner runs in a session of its own, since with several corners loaded
# a model takes the slow corner's clock-to-output into the fast one.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(FLOW_OUT)
set views $out/handoff
file mkdir $views
set corner $::env(VIEW_CORNER)
set_thread_count 4

# One corner's Liberty
set cell_lib(slow) sg13g2_stdcell_slow_1p08V_125C
set cell_lib(fast) sg13g2_stdcell_fast_1p32V_m40C
set macro_lib(slow) slow_1p08V_125C
set macro_lib(fast) fast_1p32V_m55C
read_db $out/6_final.odb
read_liberty $kit/sg13g2_stdcell/lib/$cell_lib($corner).lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_lib($corner).lib
}

# Parasitics as the extraction stages write them
# The kit's cut resistances and rules, with the wire capacitance at the
# corner's scale, so that the model times the wires that sign-off judges.
source flow/spef.tcl
set_kit_cut_resistances
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set spef $views/tayra_cdu_$corner.spef
write_spef $spef.extracted
scaled_spef $spef.extracted $spef [dict get $spef_capacitance_scale $corner]
file delete $spef.extracted
read_spef $spef

# Functional constraints after the tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
if {$corner eq "slow"} {
  write_sdc $views/tayra_cdu_func.sdc
  write_abstract_lef -bloat_occupied_layers $views/tayra_cdu.lef
  write_verilog $views/tayra_cdu.v

  # L-shaped abstract
  # The abstract obstructs every occupied layer over the whole bounding box,
  # the notch too, where the chip places the lockstep cores. Each of those
  # obstructions is cut to the two rectangles of the L, and the outline goes
  # on the OVERLAP layer.
  source flow/outline.tcl
  lassign [l_outline] box_width box_height notch_x notch_y

  set handle [open $views/tayra_cdu.lef]
  set lef_lines [split [read $handle] \n]
  close $handle
  set outline [format {POLYGON 0 0 %.3f 0 %.3f %.3f %.3f %.3f %.3f %.3f 0 %.3f ;} \
    $box_width $box_width $notch_y $notch_x $notch_y $notch_x $box_height $box_height]
  set cut_lines {}
  set cuts 0
  set in_obstructions 0
  foreach line $lef_lines {
    if {[regexp {^(\s*)RECT\s+0\s+0\s+(\S+)\s+(\S+)\s*;$} $line -> indent x_max y_max] &&
        $x_max == $box_width && $y_max == $box_height} {
      lappend cut_lines [format {%sRECT 0 0 %.3f %.3f ;} $indent $box_width $notch_y]
      lappend cut_lines [format {%sRECT 0 %.3f %.3f %.3f ;} $indent $notch_y $notch_x $box_height]
      incr cuts
      continue
    }
    if {$in_obstructions && [regexp {RECT\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s*;} $line -> x_max y_max] &&
        $x_max > $notch_x && $y_max > $notch_y} {
      error "obstruction reaches into the notch: $line"
    }
    lappend cut_lines $line
    switch [string trim $line] {
      OBS {
        set in_obstructions 1
        lappend cut_lines "    LAYER OVERLAP ;" "     $outline"
      }
      END {
        set in_obstructions 0
      }
    }
  }
  if {$cuts == 0 || [llength [lsearch -all $cut_lines "    LAYER OVERLAP ;"]] != 1} {
    error "abstract has no whole-box obstruction to cut, or not one OBS section"
  }
  set handle [open $views/tayra_cdu.lef w]
  puts -nonewline $handle [join $cut_lines \n]
  close $handle
  puts "abstract: $cuts obstructions cut to the L, notch from ($notch_x, $notch_y) um"
}

# The model's arcs would otherwise carry the driving cells of the SDC,
# the clock ports' too, which the chip's own drivers replace.
set_drive 0 [all_inputs]
write_timing_model -library_name tayra_cdu_$corner $views/tayra_cdu_$corner.lib

