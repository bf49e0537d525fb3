# Hand-off views of the routed tayra_cdu that need no timing: abstract,
# chain description and parasitics of every corner

source flow/handoff_corners.tcl
set out $::env(FLOW_OUT)
set views $out/handoff
file mkdir $views
read_db $out/6_final.odb
set_thread_count 3
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [regsub {\.?0+$} [format %.3f [expr {double($value) / $dbu}]] ""]
}

# Chip grid taps
# The taps are signoff's power sources for the IR drop, so they are read
# from the [power] table of its configuration and nowhere else.
set config [open signoff/tayra_cdu.toml]
set text [read $config]
close $config
if {![regexp {\n\[power\]\n(.*?)(\n\[|$)} $text -> power_table]} {
  error "signoff/tayra_cdu.toml has no \[power\] table"
}
set taps [dict create]
foreach rail {VDD VSS} {
  set pattern [format {\nsources\.%s\s*=\s*(\[[^\n]*\])\s*\n} $rail]
  if {![regexp $pattern "\n$power_table\n" -> list]} {
    error "the \[power\] table has no sources.$rail on one line"
  }
  foreach {-> layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $list] {
    dict lappend taps $rail [list $layer $x $y]
  }
  if {![dict exists $taps $rail]} {
    error "sources.$rail lists no tap"
  }
}

# Each tap becomes a port of its rail: the square of the strap's width
# around the point, on the strap that holds it.
set tap_ports [dict create]
dict for {rail points} $taps {
  set shapes {}
  foreach bpin [[$block findBTerm $rail] getBPins] {
    lappend shapes {*}[$bpin getBoxes]
  }
  foreach point $points {
    lassign $point layer x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set port ""
    foreach box $shapes {
      if {[[$box getTechLayer] getName] ne $layer || $x < [$box xMin] || $x > [$box xMax]
          || $y < [$box yMin] || $y > [$box yMax]} {
        continue
      }
      set half [expr {min([$box getDX], [$box getDY]) / 2}]
      set port [list $layer [expr {max($x - $half, [$box xMin])}] [expr {max($y - $half, [$box yMin])}] \
        [expr {min($x + $half, [$box xMax])}] [expr {min($y + $half, [$box yMax])}]]
      break
    }
    if {$port eq ""} {
      error "the $rail tap at ([um $x], [um $y]) on $layer lies on no $rail pin shape of the layout"
    }
    dict lappend tap_ports $rail $port
  }
  puts "$rail taps: [llength [dict get $tap_ports $rail]]"
}

# Abstract
# write_abstract_lef gives every occupied layer an obstruction over the
# bounding box and VDD and VSS every TopMetal2 strap. The integrator gets the
# L instead, as the outline on the OVERLAP layer and as the obstructions, so
# the notch stays free for the lockstep cores, and the supplies only at the
# taps, where the IR drop was signed off.
set die [$block getDieArea]
set corners [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set index 0} {$index < [$corners size]} {incr index} {
  set corner [$corners get $index]
  lappend outline [um [$corner getX]] [um [$corner getY]]
}
if {[lrange $outline 0 1] eq [lrange $outline end-1 end]} {
  set outline [lrange $outline 0 end-2]
}
set box_rect "RECT  0 0 [um [$die xMax]] [um [$die yMax]] ;"

write_abstract_lef -bloat_occupied_layers $views/tayra_cdu_bloated.lef
set input [open $views/tayra_cdu_bloated.lef]
set lines [split [string trimright [read $input] \n] \n]
close $input
set output [open $views/tayra_cdu.lef w]
set section ""
set replaced {}
foreach line $lines {
  if {[regexp {^  PIN (VDD|VSS)$} $line -> rail]} {
    set section $rail
  } elseif {$line eq "  OBS"} {
    set section OBS
    puts $output $line
    puts $output "    LAYER OVERLAP ;\n     POLYGON  $outline ;"
    lappend replaced OVERLAP
    continue
  }
  switch -glob -- $section {
    VDD - VSS {
      if {[string match "    PORT" $line]} {
        foreach port [dict get $tap_ports $section] {
          lassign $port layer x0 y0 x1 y1
          puts $output "    PORT\n      LAYER $layer ;\n        RECT  [um $x0] [um $y0] [um $x1] [um $y1] ;\n    END"
        }
        lappend replaced $section
        set section skip_port
        continue
      }
      if {$line eq "  END $section"} {
        error "PIN $section of the abstract has no PORT"
      }
    }
    skip_port {
      if {$line eq "    END"} {
        set section ""
      }
      continue
    }
    OBS {
      if {[string match "*RECT*" $line]} {
        if {[string trim $line] ne $box_rect} {
          error "obstruction '[string trim $line]' of the abstract is not the bounding box"
        }
        set line "     POLYGON  $outline ;"
      } elseif {$line eq "  END"} {
        set section ""
      }
    }
  }
  puts $output $line
}
close $output
file delete $views/tayra_cdu_bloated.lef
if {[lsort $replaced] ne {OVERLAP VDD VSS}} {
  error "the abstract was not rewritten as expected (done: $replaced)"
}
puts "abstract: L outline ($outline), [dict size $tap_ports] supply pins at their taps"

# Parasitics
# One extraction with the kit's rules and cut resistances, as the flow's
# extraction stages and signoff run it, and one SPEF a corner with its
# capacitance scale. It comes last because extract_parasitics drops the
# detailed router's patches from the session's layout.
set_kit_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $views/tayra_cdu_extracted.spef
dict for {corner settings} $handoff_corners {
  scaled_spef $views/tayra_cdu_extracted.spef $views/tayra_cdu_$corner.spef [lindex $settings 2]
}
file delete $views/tayra_cdu_extracted.spef
puts "SPEF written for [join [dict keys $handoff_corners] {, }]"
