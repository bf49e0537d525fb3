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

# Chain description
# Every chain is traced back from its scan_out port on the final netlist, so
# that the order, cells and places are those of the routed layout, with the
# buffers that repair put on the scan path passed over.
# A driver is {pin ITERM} or {port BTERM}.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    return [list port $bterm]
  }
  error "net [$net getName] has no driver"
}

proc through_buffers {net} {
  set inverted 0
  while {1} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      break
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^sg13g2_(buf|dlygate|inv)} [$master getName] -> type]} {
      break
    }
    if {$type eq "inv"} {
      set inverted [expr {!$inverted}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$inverted} {
    error "the scan path to [$net getName] passes an odd number of inverters"
  }
  return [list $kind $driver]
}

# The tree's buffers and inverters and the clock gates lead back to a port.
set clock_ports [dict create]
proc clock_port {net} {
  global clock_ports
  set name [$net getName]
  if {![dict exists $clock_ports $name]} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      dict set clock_ports $name [$driver getName]
    } else {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_*lgcp_* $master]} {
        set upstream [$inst findITerm CLK]
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
        set upstream [$inst findITerm A]
      } else {
        error "clock net $name is driven by [$inst getName] ($master)"
      }
      dict set clock_ports $name [clock_port [$upstream getNet]]
    }
  }
  return [dict get $clock_ports $name]
}

set csv [open $views/tayra_cdu_chains.csv w]
puts $csv "chain,position,instance,cell,clock,x_um,y_um"
set chain 0
while {[set port [$block findBTerm "scan_out\[$chain\]"]] ne "NULL"} {
  set elements {}
  lassign [through_buffers [$port getNet]] kind driver
  while {$kind eq "pin"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm SCD] ne "NULL" && [[$driver getMTerm] getName] eq "Q"} {
      set data SCD
      set clock CLK
    } elseif {$master eq "sg13g2_dllrq_1"} {
      set data D
      set clock GATE_N
    } else {
      error "chain $chain passes [$inst getName] ($master), which is no scan flop or lockup latch"
    }
    set box [$inst getBBox]
    set elements [linsert $elements 0 [list [$inst getName] $master [clock_port [[$inst findITerm $clock] getNet]] \
      [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] [format %.2f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]]]
    lassign [through_buffers [[$inst findITerm $data] getNet]] kind driver
  }
  if {[$driver getName] ne "scan_in\[$chain\]"} {
    error "chain $chain starts at the port [$driver getName], not at scan_in\[$chain\]"
  }
  set position 0
  foreach element $elements {
    puts $csv [join [list $chain $position {*}$element] ,]
    incr position
  }
  puts "chain $chain: [llength $elements] elements,\
    [llength [lsearch -all -index 1 $elements sg13g2_dllrq_1]] lockup latches"
  incr chain
}
close $csv
if {$chain != 8} {
  error "the layout has $chain scan_out ports, not 8"
}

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
