# Procedures of the repair rounds on the routed layout (flow/eco.tcl and
# flow/eco_close.tcl)

# Timing and limits at one step, into the stage's reports
# report_worst_slack also takes the arrival at a pin with no timing check as
# negative slack: in the first run of flow/eco_close.tcl it printed
# -29.176 ns for an antenna diode on the bypass reset tree, reached from the
# TAP's scan_mode register, a path that report_checks calls unconstrained.
# The paths reports give each path group's worst.
proc report_state {name} {
  global reports stage
  set file $reports/${stage}_$name.txt
  report_worst_slack -max -digits 3 > $file
  report_tns -digits 3 >> $file
  report_worst_slack -min -digits 3 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  set summary [open $file r]
  set lines [split [read $summary] \n]
  close $summary
  puts "--- $name"
  puts [join [lrange $lines 0 2] \n]
}

# Delay cells that a reset port drives, taken out
# Each one's loads join the port's net, and the cell and its output net go.
# The resizer's remove_buffers did this on the first outline, but on the
# fixed outline's routed layout, with the incremental global route open, it
# stopped with GRT-0703 (no routing segment at the pin position) while
# merging the two nets' routes. Done in the database, the port's net is
# marked changed and routed again at the end of the incremental route.
proc remove_reset_port_delays {} {
  set block [ord::get_db_block]
  set reset_delays {}
  foreach port {rst_n presetn trst_n} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        lappend reset_delays [$inst getName]
      }
    }
  }
  puts "delay cells on reset ports: [llength $reset_delays] ([join $reset_delays {, }])"
  foreach name $reset_delays {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {[llength [$output getBTerms]] > 0} {
      error "delay cell $name drives a port"
    }
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    if {[$output getWire] ne "NULL"} {
      odb::dbWire_destroy [$output getWire]
    }
    odb::dbNet_destroy $output
  }
}

# Pins and places
# A net keeps its wires only when none of its pins changed: same instances,
# same pins, same masters, same places.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins "port [$bterm getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Every net whose signature changed loses its wires. Returns the number of
# changed nets and of nets that lost wires.
proc unwire_changed_nets {before} {
  set block [ord::get_db_block]
  set changed 0
  set unwired 0
  dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    incr changed
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  list $changed $unwired
}

# A pin named as the timer prints it, found in the database
proc violator_iterm {name} {
  set slash [string last / $name]
  set inst_name [string map {"[" "\\[" "]" "\\]"} [string range $name 0 [expr {$slash - 1}]]]
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    return NULL
  }
  $inst findITerm [string range $name [expr {$slash + 1}] end]
}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc bterm_location {bterm} {
  set box [$bterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Pins over the slew or capacitance limit at any corner, as the timer
# prints them
proc limit_violators {file} {
  report_check_types -max_slew -max_capacitance -violators > $file
  set input [open $file r]
  set pins {}
  foreach line [split [read $input] \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  close $input
  return [lsort -unique $pins]
}

proc is_diode {inst} {
  expr {[[$inst getMaster] getName] eq "sg13g2_antennanp"}
}

# Buffers and inverters of the kit: function and drive, or {} for any other
# cell
proc buffer_kind {inst} {
  if {[regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] -> function drive]} {
    return [list $function $drive]
  }
  return {}
}

# A location kept inside the core, 10 um from its edge
proc core_point {x y} {
  set core [[ord::get_db_block] getCoreArea]
  list [expr {int(min(max($x, [$core xMin] + 10000), [$core xMax] - 10000))}] \
    [expr {int(min(max($y, [$core yMin] + 10000), [$core yMax] - 10000))}]
}

# A new buffer at a place, on a new net that takes the given loads; its
# input joins the old net. Detailed placement legalizes it later.
# Antenna diodes of the old net within 15 um of a moved load move with it,
# since antenna repair placed them beside the gate they protect. Diodes are
# moved and never destroyed: on the first run of flow/eco_close.tcl, which
# destroyed the diodes of every net it changed while the incremental global
# route was open, antenna repair after detailed routing crashed in
# dbInst::getBBox (signal 11).
proc new_buffer {master_name prefix net loads x y} {
  global eco_buffer_count
  set block [ord::get_db_block]
  incr eco_buffer_count
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${prefix}_$eco_buffer_count]
  $buffer setLocation {*}[core_point $x $y]
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block ${prefix}_net_$eco_buffer_count]
  set points {}
  foreach iterm $loads {
    lappend points [iterm_location $iterm]
    $iterm disconnect
    $iterm connect $inner
  }
  foreach iterm [$net getITerms] {
    if {![is_diode [$iterm getInst]]} {
      continue
    }
    lassign [iterm_location $iterm] dx dy
    foreach point $points {
      lassign $point lx ly
      if {abs($dx - $lx) + abs($dy - $ly) <= 15000} {
        $iterm disconnect
        $iterm connect $inner
        break
      }
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner
  return $buffer
}

# Signal loads of a net, diodes left out
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Instances that a net drives, by name
proc load_names {net} {
  lsort [lmap iterm [net_loads $net] {[$iterm getInst] getName}]
}

# rst_n's split against the loads it had before hold repair
proc check_split_loads {net before} {
  set after [load_names $net]
  if {$after ne $before} {
    error "hold repair changed the loads of rst_n's split: {$before} became {$after}"
  }
  puts "rst_n's split keeps its [llength $after] loads"
}
