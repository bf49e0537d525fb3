# Size of each unit of tayra_cdu from a synthesis that keeps the units (yosys -c)
package require json

# The flow's own synthesis runs unchanged, except that its flatten step keeps
# every unit instantiated by the top level as a module of its own. A unit used
# more than once (the reset synchronizers) gets one copy per instance, so each
# module below the top is exactly one unit.
proc flatten {} {
  global top
  setattr -set keep_hierarchy 1 "$top/t:*cdu_*"
  yosys flatten
  uniquify
  hierarchy -top $top
}

source $::env(FLOW_DIR)/synth.tcl

# Statistics of every module
set stat_file $out/synth_units.json
tee -q -o $stat_file stat -json -liberty $cell_lib
set handle [open $stat_file]
set stat [json::json2dict [read $handle]]
close $handle

# Cell areas from the slow Liberty, as stat uses
set handle [open $cell_lib]
set liberty [read $handle]
close $handle
foreach {match cell area} [regexp -all -inline {cell\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*area\s*:\s*([0-9.]+)} $liberty] {
  set cell_area($cell) $area
}

# Cells of one module by kind
# Logic cells are counted as the sign-off's size check counts them: every
# standard cell but buffers and ties, macros aside. ABC's buffers are listed
# apart, because the floorplan stage removes them before placement.
proc tally {types} {
  global cell_area top
  set counts [dict create logic 0 flops 0 gates 0 buffers 0 ties 0 macros 0 area 0.0]
  dict for {type count} $types {
    set type [string trimleft $type \\]
    if {[string match RM_IHPSG13_* $type]} {
      dict incr counts macros $count
      continue
    }
    if {[string match "$top.*" $type]} {
      continue
    }
    if {![info exists cell_area($type)]} {
      error "no Liberty area for $type"
    }
    if {[string match sg13g2_buf_* $type]} {
      dict incr counts buffers $count
      continue
    }
    if {[string match sg13g2_tie* $type]} {
      dict incr counts ties $count
      continue
    }
    dict incr counts logic $count
    dict set counts area [expr {[dict get $counts area] + $count * $cell_area($type)}]
    if {[string match sg13g2_df* $type]} {
      dict incr counts flops $count
    }
    if {[string match sg13g2_slgcp_* $type]} {
      dict incr counts gates $count
    }
  }
  return $counts
}

set rows {}
dict for {module figures} [dict get $stat modules] {
  set module [string trimleft $module \\]
  if {$module eq $top} {
    set unit "(top level)"
  } elseif {[string match "$top.*" $module]} {
    set unit [string range $module [string length "$top."] end]
  } else {
    error "module $module is not a unit of $top"
  }
  set counts [tally [dict get $figures num_cells_by_type]]
  lappend rows [list $unit [dict get $counts logic] $counts]
}

# Every unit instance of the top level must have its row.
set unit_cells [dict filter [dict get $stat modules "\\$top" num_cells_by_type] key "$top.*"]
if {[dict size $unit_cells] == 0 || [dict size $unit_cells] != [llength $rows] - 1} {
  error "[dict size $unit_cells] unit instances in $top but [expr {[llength $rows] - 1}] unit modules"
}

# Table
set report $::env(UNITS_REPORT)
set handle [open $report w]
set line_format "%-26s %8s %7s %6s %11s %8s %6s"
puts $handle "Units of $top at LANES = $::env(LANES), synthesized with the units kept (flow/synth_units.tcl)"
puts $handle ""
puts $handle [format $line_format Unit Cells Flops Gates "Area, um2" Buffers Macros]
set totals [dict create logic 0 flops 0 gates 0 buffers 0 ties 0 macros 0 area 0.0]
foreach row [lsort -decreasing -integer -index 1 $rows] {
  lassign $row unit logic counts
  puts $handle [format $line_format $unit [dict get $counts logic] [dict get $counts flops] \
    [dict get $counts gates] [format %.0f [dict get $counts area]] [dict get $counts buffers] [dict get $counts macros]]
  foreach key [dict keys $totals] {
    dict set totals $key [expr {[dict get $totals $key] + [dict get $counts $key]}]
  }
}
puts $handle [format $line_format Total [dict get $totals logic] [dict get $totals flops] \
  [dict get $totals gates] [format %.0f [dict get $totals area]] [dict get $totals buffers] [dict get $totals macros]]
puts $handle ""
puts $handle "Cells: standard cells without buffers and ties; ties: [dict get $totals ties]"
close $handle
