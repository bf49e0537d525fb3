# clk skew on the routed layout: branches moved to another point of their own
# tree (sourced by flow/eco_close.tcl, after the SPEFs are read; uses
# driver_iterm, iterm_location and new_buffer from flow/eco_lib.tcl)
#
# The specification (Clock tree) gives clk a budget of 0.5 ns at slow from
# the earliest to the latest register clock pin, with the macros' clock pins
# 0.3 to 1.0 ns ahead of the registers' mean. On the fixed outline's routed
# layout (commit 51eec70, scripts/clock_report.tcl) the registers spread
# 0.596 ns: 2.385 to 2.981 ns, mean 2.640 ns. The spread sits in a few
# branches at either end, not in the body (1% to 99% of the 14,400 pins lie
# within 2.521 to 2.848 ns):
#   - late: four register-file gates (u_regs.g_link[60], [68], [69], [70],
#     64 registers at 2.95 to 2.98 ns) and two leaves of the free register
#     tree (2.94 to 2.95 ns);
#   - early: single registers that the tree builder hung on an upper level
#     of a tree rather than on a leaf (the lane's pipeline gate and the
#     register tree, 2.385 to 2.50 ns).
# Each such branch is moved, whole, to another point of the same tree (the
# same clock gate, or the free clk tree for a gate, a free leaf or a macro
# buffer), chosen so that it lands near the mean. No cell is added, so the
# tree's structure stays the builder's, and a register never changes clock
# gate.
#
# Register clock pins over 0.15 ns of slew at slow hang on a long upper
# net of the tree (on the first round's result, two tree-bank registers
# 600 um from their driver, 332 ps at typical). Each moves to a point of its
# own tree beside it. The buffer that flow/eco_close.tcl puts beside such a
# pin instead added its input wire to that long net and made the leaves on
# it 0.12 ns later (first trial of this step, below).
#
# A branch's new arrival is estimated as the new point's driver arrival plus
# 0.1 ns per mm of the straight distance to the moved pin (a sixteen-drive
# tree buffer driving one more pin; flow/cts.tcl measured the same rate for a
# gate's clock pin). Registers and tree nodes take points within 250 um,
# so that an error in that rate moves the result by a few tens of ps at
# most; macro buffers, whose window is 0.7 ns wide, take points within
# 1,000 um.
#
# First trial (commit c48f299, on the first round's result): 27 moves took
# the spread from 0.587 to 0.714 ns. Two of its moves worked against each
# other: a register moved 342 um onto a point below a late branch that was
# itself moved 0.13 ns earlier, and it landed at 2.308 ns, 0.25 ns before
# its estimate. A point below a moved branch is therefore no candidate, and
# a branch is not moved when a chosen point lies below it.
#
# Figures: the window and targets below, in ns from the registers' mean.
set skew_late_over 0.20
set skew_early_under 0.14
set skew_target_late 0.08
set skew_target_early -0.08
set skew_macro_lead_low 0.40
set skew_macro_lead_high 0.95
set skew_macro_lead_target_low 0.60
set skew_macro_lead_target_high 0.80
set skew_rate_per_um 0.0001
set skew_reach_um 250
set skew_macro_reach_um 1000
set skew_slow_reach_um 150
set skew_slow_slew 0.15
set skew_max_fanout 8

proc skew_pin_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}
proc skew_arrival {iterm} {
  set pin [get_pins [string map {"[" "\\[" "]" "\\]"} [skew_pin_name $iterm]]]
  if {[llength $pin] != 1} {
    error "timer pin [skew_pin_name $iterm] not found"
  }
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e10} {
    error "no arrival at [skew_pin_name $iterm]"
  }
  return $value
}
proc skew_is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}
proc skew_is_gate {inst} {
  string match sg13g2_*lgcp_* [[$inst getMaster] getName]
}
# The input pin through which a tree node is clocked
proc skew_input {inst} {
  if {[skew_is_gate $inst]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}
# The root of a clock net: the clock gate whose output it is reached from
# through buffers alone, or the port; "" for any other driver.
proc skew_root {net} {
  global skew_root_of
  set name [$net getName]
  if {[info exists skew_root_of($name)]} {
    return $skew_root_of($name)
  }
  set root ""
  if {[llength [$net getBTerms]] > 0} {
    set root port:[[lindex [$net getBTerms] 0] getName]
  } else {
    set driver [driver_iterm $net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {[skew_is_gate $inst]} {
        set root gate:[$inst getName]
      } elseif {[skew_is_buffer $inst] && [[$inst findITerm A] getNet] ne "NULL"} {
        set root [skew_root [[$inst findITerm A] getNet]]
      }
    }
  }
  set skew_root_of($name) $root
  return $root
}
# Tree nodes (buffers and gates) from a net up to its root, nearest first
proc skew_ancestors {net} {
  set nodes {}
  for {set steps 0} {$steps < 100} {incr steps} {
    if {[llength [$net getBTerms]] > 0} {
      return $nodes
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return $nodes
    }
    set inst [$driver getInst]
    if {![skew_is_buffer $inst] && ![skew_is_gate $inst]} {
      return $nodes
    }
    lappend nodes $inst
    set net [[skew_input $inst] getNet]
    if {$net eq "NULL"} {
      return $nodes
    }
  }
  error "clock tree deeper than 100 levels above [$net getName]"
}
proc skew_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Register clock pins of clk and their branches
set skew_block [ord::get_db_block]
set skew_sinks {}
foreach pin [all_registers -clock clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  lappend skew_sinks [list $iterm [skew_arrival $iterm]]
}
set skew_values [lmap sink $skew_sinks {lindex $sink 1}]
set skew_mean [expr {[tcl::mathop::+ {*}$skew_values] / [llength $skew_values]}]
set skew_sorted [lsort -real $skew_values]
puts [format "clk skew before: %d register clock pins, %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
  [llength $skew_values] [lindex $skew_sorted 0] [lindex $skew_sorted end] $skew_mean \
  [expr {[lindex $skew_sorted end] - [lindex $skew_sorted 0]}]]

# Each tree node's earliest and latest register below it
array unset skew_low
array unset skew_high
foreach sink $skew_sinks {
  lassign $sink iterm arrival
  foreach inst [skew_ancestors [$iterm getNet]] {
    set name [$inst getName]
    if {![info exists skew_low($name)] || $arrival < $skew_low($name)} {
      set skew_low($name) $arrival
    }
    if {![info exists skew_high($name)] || $arrival > $skew_high($name)} {
      set skew_high($name) $arrival
    }
  }
}

# Tree nodes above a macro's clock buffer: moving one would move the
# macro's lead too. The first trial moved a delay buffer of the free tree
# 0.24 ns earlier, and tree bank 0, whose buffer hangs below it, went from a
# lead of 0.970 to 1.218 ns, over the window. Such nodes are not moved.
set skew_above_macro [dict create]
foreach inst [$skew_block getInsts] {
  if {[string match clk_macro_buf_* [$inst getName]]} {
    foreach node [skew_ancestors [[$inst findITerm A] getNet]] {
      dict set skew_above_macro [$node getName] 1
    }
  }
}

# Candidate points: every net of the clk trees with its root, driver
# arrival, driver place and free fanout (diodes count as loads)
set skew_points {}
foreach net [$skew_block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set root [skew_root $net]
  if {$root eq "" || $root eq "port:tck" || $root eq "port:pclk"} {
    continue
  }
  set driver [driver_iterm $net]
  if {$driver eq "NULL"} {
    continue
  }
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads >= $skew_max_fanout} {
    continue
  }
  lappend skew_points [list $net $root [skew_arrival $driver] [iterm_location $driver] $loads]
}
puts "clk tree points with a free load: [llength $skew_points]"

# A move: the pin joins the point of its own tree whose estimate lies
# nearest the wanted arrival. The point may not lie below the moved node,
# nor be a macro's clock net, and a net that an earlier move changes is no
# longer a candidate. Every move is decided on the arrivals read before the
# first one, and all are made at the end: once a net changes, the timer has
# no extracted wire for it, and a first probe that moved pins as it went
# read later arrivals off the changed nets (a macro within its window was
# then moved).
set skew_touched [dict create]
set skew_moves {}
set skew_moved_nodes [dict create]
set skew_moved_pins [dict create]
set skew_chosen_above {}
proc skew_move {pin node wanted label reach {tolerance 0.1}} {
  global skew_points skew_touched skew_moves skew_rate_per_um skew_max_fanout skew_moved_nodes skew_chosen_above skew_moved_pins
  set net [$pin getNet]
  if {$node ne ""} {
    foreach above $skew_chosen_above {
      if {[lsearch -exact $above [$node getName]] >= 0} {
        puts [format "  %-8s %-60s left: a chosen point lies below it" $label [skew_pin_name $pin]]
        return 0
      }
    }
  }
  set root [skew_root $net]
  set here [iterm_location $pin]
  set now [skew_arrival $pin]
  set best ""
  set best_cost 1e9
  set index -1
  set best_index -1
  foreach point $skew_points {
    incr index
    lassign $point candidate candidate_root arrival place loads
    if {$candidate_root ne $root || $loads >= $skew_max_fanout || $candidate eq $net || [string match clk_macro_* [$candidate getName]]} {
      continue
    }
    if {[dict exists $skew_touched [$candidate getName]]} {
      continue
    }
    set distance [skew_distance $place $here]
    if {$distance > $reach * 1000} {
      continue
    }
    set above [lmap inst [skew_ancestors $candidate] {$inst getName}]
    if {$node ne "" && [lsearch -exact $above [$node getName]] >= 0} {
      continue
    }
    set below_moved 0
    foreach name $above {
      if {[dict exists $skew_moved_nodes $name]} {
        set below_moved 1
        break
      }
    }
    if {$below_moved} {
      continue
    }
    set estimate [expr {$arrival + $distance / 1000.0 * $skew_rate_per_um}]
    set cost [expr {abs($estimate - $wanted) + $distance / 1000.0 * 0.00005}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $candidate $estimate $distance]
      set best_index $index
    }
  }
  if {$best eq "" || abs([lindex $best 1] - $wanted) > $tolerance} {
    puts [format "  %-8s %-60s %.3f ns, wanted %.3f ns: no point within %d um" $label [skew_pin_name $pin] $now $wanted $reach]
    return 0
  }
  lassign $best candidate estimate distance
  dict set skew_touched [$net getName] 1
  dict set skew_touched [$candidate getName] 1
  if {$node ne ""} {
    dict set skew_moved_nodes [$node getName] 1
  }
  lappend skew_chosen_above [lmap inst [skew_ancestors $candidate] {$inst getName}]
  lset skew_points $best_index 4 [expr {[lindex $skew_points $best_index 4] + 1}]
  puts [format "  %-8s %-60s %.3f -> %.3f ns (wanted %.3f), from %s to %s, %.0f um" $label [skew_pin_name $pin] \
    $now $estimate $wanted [$net getName] [$candidate getName] [expr {$distance / 1000.0}]]
  lappend skew_moves [list $pin $candidate]
  dict set skew_moved_pins [skew_pin_name $pin] 1
  return 1
}

# Late branches: for each register over the window, the highest node above
# it whose registers all lie after the mean plus the late target, so that
# the whole branch can move earlier without its earliest register leaving
# the window. A node that is a tree's root (its input on the clk port's
# net) is not moved.
set skew_late_limit [expr {$skew_mean + $skew_late_over}]
set skew_early_limit [expr {$skew_mean - $skew_early_under}]
set skew_done [dict create]
puts [format "clk branches after %.3f ns or before %.3f ns:" $skew_late_limit $skew_early_limit]
set skew_count 0
foreach sink [lsort -real -decreasing -index 1 $skew_sinks] {
  lassign $sink iterm arrival
  if {$arrival <= $skew_late_limit} {
    break
  }
  set chosen ""
  foreach inst [skew_ancestors [$iterm getNet]] {
    set name [$inst getName]
    if {$skew_low($name) <= $skew_mean + $skew_target_late || [dict exists $skew_above_macro $name]} {
      break
    }
    set input [[skew_input $inst] getNet]
    if {$input eq "NULL" || [llength [$input getBTerms]] > 0} {
      break
    }
    set chosen $inst
  }
  if {$chosen eq "" || [dict exists $skew_done [$chosen getName]]} {
    continue
  }
  dict set skew_done [$chosen getName] 1
  set shift [expr {$skew_high([$chosen getName]) - ($skew_mean + $skew_target_late)}]
  set pin [skew_input $chosen]
  incr skew_count [skew_move $pin $chosen [expr {[skew_arrival $pin] - $shift}] late $skew_reach_um]
}

# Early registers: each one over the window's early edge moves alone to a
# later point of its own tree.
foreach sink [lsort -real -increasing -index 1 $skew_sinks] {
  lassign $sink iterm arrival
  if {$arrival >= $skew_early_limit} {
    break
  }
  incr skew_count [skew_move $iterm "" [expr {$skew_mean + $skew_target_early}] early $skew_reach_um]
}

# Slow register clock pins: each moves alone to a point beside it, as near
# the mean as the points there allow; a point up to 0.1 ns past the late
# edge of the window is taken, since such a pin lies at the late end of its
# long net already. A pin moves whether or not an earlier move changed its
# net: on the second trial the step moved one tree-bank register off a
# 600 um net and then left the other slow pin on it, because that net was
# marked changed, and flow/eco_close.tcl's slew rule, which skips changed
# nets, left it too (317 ps at typical, the only clocks miss).
foreach sink $skew_sinks {
  lassign $sink iterm arrival
  set pin [get_pins [string map {"[" "\\[" "]" "\\]"} [skew_pin_name $iterm]]]
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= $skew_slow_slew || [dict exists $skew_moved_pins [skew_pin_name $iterm]]} {
    continue
  }
  incr skew_count [skew_move $iterm "" $skew_mean slow $skew_slow_reach_um [expr {$skew_late_over + 0.1}]]
}

# Macro clock buffers: each macro's lead over the registers' mean is held
# within the window, by moving its buffer's input. A macro too far ahead
# with no point to move to gets a delay cell ahead of its buffer instead
# (sg13g2_dlygate4sd2_1, 0.30 to 0.41 ns at slow for a light load in the
# kit's tables): on the first round's result tree bank 0 led by 1.218 ns,
# and no point of the free tree within 1,000 um came within 0.1 ns of its
# wanted arrival.
set skew_delays {}
foreach inst [$skew_block getInsts] {
  if {![string match clk_macro_buf_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  set macro_pin ""
  foreach iterm [$output getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro_pin $iterm
      break
    }
  }
  if {$macro_pin eq ""} {
    error "macro clock buffer [$inst getName] drives no macro"
  }
  set lead [expr {$skew_mean - [skew_arrival $macro_pin]}]
  if {$lead >= $skew_macro_lead_low && $lead <= $skew_macro_lead_high} {
    continue
  }
  set pin [$inst findITerm A]
  set target [expr {$lead < $skew_macro_lead_low ? $skew_macro_lead_target_low : $skew_macro_lead_target_high}]
  set shift [expr {$target - $lead}]
  set moved [skew_move $pin $inst [expr {[skew_arrival $pin] - $shift}] macro $skew_macro_reach_um]
  if {!$moved && $lead > $skew_macro_lead_high} {
    puts [format "  %-8s %-60s lead %.3f ns: a delay cell ahead of it" delay [skew_pin_name $pin] $lead]
    dict set skew_touched [[$pin getNet] getName] 1
    lappend skew_delays $inst
    set moved 1
  }
  incr skew_count $moved
}
foreach move $skew_moves {
  lassign $move pin candidate
  $pin disconnect
  $pin connect $candidate
}
foreach inst $skew_delays {
  set pin [$inst findITerm A]
  set delay [new_buffer sg13g2_dlygate4sd2_1 clock_skew_delay [$pin getNet] [list $pin] {*}[$inst getLocation]]
  set net [[$delay findITerm X] getNet]
  $net setSigType CLOCK
  dict set skew_touched [$net getName] 1
}
puts "clk branches moved: $skew_count"
