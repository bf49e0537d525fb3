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

# Parasitics from the kit's extraction rules
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $views/tayra_cdu_$corner.spef
read_spef $views/tayra_cdu_$corner.spef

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
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set box_width [expr {[$die xMax] / double($dbu)}]
  set box_height [expr {[$die yMax] / double($dbu)}]
  set points [[$block getDieAreaPolygon] getPoints]
  set corners {}
  set inner {}
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    set x [expr {[$point getX] / double($dbu)}]
    set y [expr {[$point getY] / double($dbu)}]
    lappend corners [list $x $y]
    if {$x > 0 && $x < $box_width && $y > 0 && $y < $box_height} {
      lappend inner [list $x $y]
    }
  }
  if {[$die xMin] != 0 || [$die yMin] != 0 || [llength $inner] != 1} {
    error "die is not an L from the origin with one notch corner: $corners"
  }
  lassign [lindex $inner 0] notch_x notch_y
  if {[lsearch $corners [list $notch_x $box_height]] < 0 || [lsearch $corners [list $box_width $notch_y]] < 0} {
    error "notch is not at the northeast corner: $corners"
  }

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

