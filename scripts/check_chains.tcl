# Scan chains of tayra_cdu against their description (openroad -exit, CHECK_DB and CHAIN_CSV)

read_db $::env(CHECK_DB)
source scripts/chains.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 8
source [file join [file dirname [info script]] verdict.tcl]

# Description
set problems {}
set rows [dict create]
set file [open $::env(CHAIN_CSV)]
set header [gets $file]
if {$header ne "chain,position,instance,cell,clock,x_um,y_um"} {
  lappend problems "header is '$header'"
}
set line_number 1
while {[gets $file line] >= 0} {
  incr line_number
  set fields [split $line ,]
  if {[llength $fields] != 7 || ![string is integer -strict [lindex $fields 0]] \
      || ![string is integer -strict [lindex $fields 1]] || ![string is double -strict [lindex $fields 5]] \
      || ![string is double -strict [lindex $fields 6]]} {
    lappend problems "line $line_number is not a chain row: $line"
    continue
  }
  lassign $fields chain position
  if {[dict exists $rows $chain $position]} {
    lappend problems "chain $chain position $position appears twice"
  }
  dict set rows $chain $position [lrange $fields 2 end]
}
close $file
set elements {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set names {}
  if {[dict exists $rows $chain]} {
    set count [dict size [dict get $rows $chain]]
    for {set position 0} {$position < $count} {incr position} {
      if {![dict exists $rows $chain $position]} {
        lappend problems "chain $chain has no position $position"
        break
      }
      lappend names [dict get $rows $chain $position]
    }
  }
  lappend elements $names
}
set extra [lsearch -all -inline -not [dict keys $rows] {[0-7]}]
if {[llength $extra] > 0 || [dict size $rows] != $chains} {
  lappend problems "the description has chains [lsort -dictionary [dict keys $rows]], not 0 to [expr {$chains - 1}]"
}
verdict "chain description ([expr {$line_number - 1}] rows)" $problems

# Rows against the database
# Cells legalized after the tree and hold repair move by a few um, which does
# not matter for locating a defect, so a row from stitching may be 20 um off.
# A description written from the database it is checked against is held to
# its rounding (CHAIN_TOLERANCE_UM).
set tolerance 20.0
if {[info exists ::env(CHAIN_TOLERANCE_UM)]} {
  set tolerance $::env(CHAIN_TOLERANCE_UM)
  if {![string is double -strict $tolerance]} {
    error "CHAIN_TOLERANCE_UM must be a number in um, not '$tolerance'"
  }
}
set problems {}
set drift 0.0
foreach names $elements {
  foreach row $names {
    lassign $row name cell clock x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend problems "$name is not in the database"
      continue
    }
    set master [[$inst getMaster] getName]
    if {$master ne $cell} {
      lappend problems "$name is $master, not $cell"
    }
    set pin [expr {[string match sg13g2_dll* $master] ? "GATE_N" : "CLK"}]
    if {[$inst findITerm $pin] eq "NULL"} {
      lappend problems "$name has no $pin pin"
      continue
    }
    set root [clock_of $inst $pin]
    if {$root ne $clock} {
      lappend problems "$name is clocked from $root, not $clock"
    }
    set box [$inst getBBox]
    set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}]
    set drift [expr {max($drift, $offset)}]
    if {$offset > $tolerance} {
      lappend problems [format "%s is placed %.2f um from its row" $name $offset]
    }
  }
}
puts [format "  largest location difference %.2f um" $drift]
verdict "rows against the database, within $tolerance um" $problems

# Connectivity
# Every element's data pin (SCD of a flop, D of a latch) is driven by the
# previous element's Q, the first by scan_in, and the last Q drives scan_out.
set problems {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set expected [list port [$block findBTerm "scan_in\[$chain\]"]]
  foreach row [lindex $elements $chain] {
    set name [lindex $row 0]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set expected ""
      continue
    }
    set pin [expr {[string match sg13g2_dll* [[$inst getMaster] getName]] ? "D" : "SCD"}]
    set data [$inst findITerm $pin]
    if {$data eq "NULL"} {
      lappend problems "chain $chain: $name has no $pin pin"
    } elseif {$expected ne ""} {
      set source [scan_source [$data getNet]]
      if {$source ne $expected} {
        lappend problems "chain $chain: $name/$pin is driven by [source_name $source], not by [source_name $expected]"
      }
    }
    set expected [list pin [$inst findITerm Q]]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || $expected eq ""} {
    lappend problems "chain $chain has no scan_out port or no last element"
    continue
  }
  set source [scan_source [$port getNet]]
  if {$source ne $expected} {
    lappend problems "scan_out\[$chain\] is driven by [source_name $source], not by [source_name $expected]"
  }
}
verdict "description against the netlist" $problems

# Scan flops in the chains
set problems {}
set seen [dict create]
foreach names $elements {
  foreach row $names {
    dict incr seen [lindex $row 0]
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL"} {
    continue
  }
  incr scan_flops
  set name [$inst getName]
  if {![dict exists $seen $name]} {
    lappend problems "$name is in no chain"
  } elseif {[dict get $seen $name] > 1} {
    lappend problems "$name is in [dict get $seen $name] places"
  }
}
verdict "every scan flop in exactly one chain ($scan_flops scan flops)" $problems

# Lengths
# Latches add no shift cycle, so the length is the flop count.
set problems {}
set lengths {}
foreach names $elements {
  lappend lengths [llength [lsearch -all -not -index 1 $names sg13g2_dll*]]
}
puts "  lengths $lengths"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  lappend problems "lengths differ by more than one flop"
}
if {[llength [lsearch -all $lengths 0]] > 0} {
  lappend problems "a chain is empty"
}
verdict "eight chains within one flop in length" $problems

# Bounding boxes
# Each box covers the placed cells of the chain, latches included. The
# overlap of two boxes is taken against the smaller of them.
set problems {}
set boxes {}
foreach names $elements {
  set box {}
  foreach row $names {
    set inst [$block findInst [lindex $row 0]]
    if {$inst eq "NULL"} {
      continue
    }
    set cell [$inst getBBox]
    if {[llength $box] == 0} {
      set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$cell xMin])}] [expr {min($y0, [$cell yMin])}] \
        [expr {max($x1, [$cell xMax])}] [expr {max($y1, [$cell yMax])}]]
    }
  }
  lappend boxes $box
}
set worst 0.0
set worst_pair "none"
for {set first 0} {$first < $chains} {incr first} {
  for {set second [expr {$first + 1}]} {$second < $chains} {incr second} {
    if {[llength [lindex $boxes $first]] == 0 || [llength [lindex $boxes $second]] == 0} {
      continue
    }
    lassign [lindex $boxes $first] x0 y0 x1 y1
    lassign [lindex $boxes $second] u0 v0 u1 v1
    set overlap [expr {max(0.0, min($x1, $u1) - max($x0, $u0)) * max(0.0, min($y1, $v1) - max($y0, $v0))}]
    set smaller [expr {min(double($x1 - $x0) * ($y1 - $y0), double($u1 - $u0) * ($v1 - $v0))}]
    set share [expr {100.0 * $overlap / max(1.0, $smaller)}]
    if {$share > $worst} {
      set worst $share
      set worst_pair "chains $first and $second"
    }
    if {$share > 10.0} {
      lappend problems [format "chains %d and %d overlap by %.1f%% of the smaller box" $first $second $share]
    }
  }
}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {[llength [lindex $boxes $chain]] > 0} {
    puts [format "  chain %d box %.0f %.0f %.0f %.0f um" $chain {*}[lmap value [lindex $boxes $chain] {expr {double($value) / $dbu}}]]
  }
}
puts [format "  worst overlap %.1f%% (%s)" $worst $worst_pair]
verdict "bounding boxes overlap by at most 10%" $problems

# Clock changes and lockup latches
# Between flops of different clocks there must be exactly one sg13g2_dllrq_1,
# open while the launching clock is low and never reset. Between flops of one
# clock there must be none.
set problems {}
set latch_count 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set launch ""
  set latch ""
  foreach row [lindex $elements $chain] {
    lassign $row name cell clock
    set inst [$block findInst $name]
    if {[string match sg13g2_dll* $cell]} {
      incr latch_count
      if {$cell ne "sg13g2_dllrq_1" || $latch ne "" || $launch eq ""} {
        lappend problems "chain $chain: $name ($cell) is not a single sg13g2_dllrq_1 after a flop"
      }
      set latch $row
      if {$inst ne "NULL" && [$inst findITerm RESET_B] ne "NULL"} {
        lassign [driver_of [[$inst findITerm RESET_B] getNet]] kind tie
        if {$kind ne "pin" || [[[$tie getInst] getMaster] getName] ne "sg13g2_tiehi"} {
          lappend problems "chain $chain: $name RESET_B is not tied high"
        }
      }
      continue
    }
    if {$launch ne ""} {
      set from [lindex $launch 2]
      if {$from ne $clock && $latch eq ""} {
        lappend problems "chain $chain: [lindex $launch 0] ($from) to $name ($clock) has no lockup latch"
      } elseif {$from eq $clock && $latch ne ""} {
        lappend problems "chain $chain: [lindex $latch 0] sits between two $clock flops"
      } elseif {$latch ne "" && [lindex $latch 2] ne $from} {
        lappend problems "chain $chain: [lindex $latch 0] is clocked from [lindex $latch 2], not from the launching $from"
      }
    }
    set launch $row
    set latch ""
  }
  if {$latch ne ""} {
    lappend problems "chain $chain ends on the latch [lindex $latch 0]"
  }
}
puts "  lockup latches $latch_count"
verdict "a lockup latch at every clock change" $problems

# Synchronizer first stages
# The synchronizer wrappers call their first stage meta. It must drive
# neither scan_out nor a lockup latch, since case analysis on scan_en does not
# remove those loads.
set problems {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set names [lindex $elements $chain]
  for {set position 0} {$position < [llength $names]} {incr position} {
    set name [lindex $names $position 0]
    if {![string match *.meta* $name]} {
      continue
    }
    set next [lindex $names [expr {$position + 1}]]
    if {$next eq ""} {
      lappend problems "chain $chain ends on $name"
    } elseif {[string match sg13g2_dll* [lindex $next 1]]} {
      lappend problems "chain $chain: $name drives the lockup latch [lindex $next 0]"
    }
  }
}
verdict "no chain ends on a synchronizer first stage" $problems

puts "check_chains: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
