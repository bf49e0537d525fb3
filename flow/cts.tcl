# Clock trees of tayra_cdu, early macro clocks and repair after the tree

read_db $::env(FLOW_OUT)/3_3_stitch.odb
source flow/setup.tcl
source flow/rc.tcl
read_sdc constraints/func.sdc
free_scan_enable
set reports $out/reports
set block [ord::get_db_block]

# Macro clock pins
# The macros' inputs need up to 1.05 ns of hold at slow, so their clock pins
# are taken off the register tree here and joined to an earlier point of it
# once it is built. Each macro gets its own buffer beside its clock pins.
set macro_buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pins {}
  foreach iterm [$inst getITerms] {
    if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend clock_pins $iterm
    }
  }
  set name [$inst getName]
  # The database keeps a bus index escaped (g_bank\[1\]), and a backslash
  # left in a new name broke the SPEF that signoff extracts, so backslashes
  # go too.
  regsub -all {[\\.\[\]]} $name _ base
  set net [odb::dbNet_create $block clk_macro_$base]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] clk_macro_buf_$base]
  [$buffer findITerm X] connect $net
  set x_sum 0
  set y_sum 0
  foreach iterm $clock_pins {
    $iterm disconnect
    $iterm connect $net
    set box [$iterm getBBox]
    incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x_sum / [llength $clock_pins]}]
  set y [expr {$y_sum / [llength $clock_pins]}]
  # Pins face the channel: R0 macros have them on the bottom edge, MX on the top.
  if {[$inst getOrient] eq "MX"} {
    set y [expr {$y + 6000}]
  } else {
    set y [expr {$y - 6000}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend macro_buffers [list $buffer $x $y]
}
puts "macro clock buffers: [llength $macro_buffers]"
detailed_placement

# Register trees
# The kit's fanout limit of eight binds the tree too, so leaf clusters hold
# eight sinks at most.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 300 -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean slow arrival at the clk registers
proc register_mean {} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock == 1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      lappend arrivals $arrival
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "clk register sinks: %d, mean slow arrival %.3f ns" [llength $arrivals] $mean]
  return $mean
}
set sink_mean [register_mean]

# Tree points
# Every clock buffer output on the clk tree is a candidate, with its slow
# arrival and its free fanout.

# Every net reached from a net through clock buffers alone
proc buffer_tree_nets {root} {
  set nets [dict create]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "A" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm X] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      }
    }
  }
  return $nets
}

# Only the free clk tree may feed a macro: a tree buffer behind a clock gate
# also carries clock clk, and the first pass hung three capsule banks on the
# transform lane's gated clock (signoff's equiv and gatesim failed on them).
# The free tree is every net reached from the clk port through buffers alone.
set free_nets [buffer_tree_nets [[$block findBTerm clk] getNet]]
puts "free clk tree nets: [dict size $free_nets]"

# The tree builder gives the 120 clock gates a shallow tree of their own and
# the ungated registers a second tree behind clkbuf_regs_0_clk. A tap on that
# register tree, or on the trunk that leads to its root, delays every ungated
# register: on the first full pass ten taps sat on its two first-level nets
# and put 0.165 ns on all of them. Taps therefore go on the clock-gate tree,
# ahead of any gate; in memory on that pass's tree this took the placed clk
# skew from 0.516 to 0.337 ns (runs/grepair_incremental.rst, Clock tree).
set register_root [$block findInst clkbuf_regs_0_clk]
if {$register_root eq "NULL"} {
  error "the register tree's root clkbuf_regs_0_clk is missing"
}
set register_nets [buffer_tree_nets [[$register_root findITerm X] getNet]]
# The trunk: from the root's input back through single-input buffers to the
# clk port's net.
set net [[$register_root findITerm A] getNet]
set trunk_steps 0
while {[llength [$net getBTerms]] == 0} {
  dict set register_nets [$net getName] 1
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] || [incr trunk_steps] > 100} {
    error "the trunk of clkbuf_regs_0_clk does not lead back to the clk port through buffers"
  }
  set net [[$driver findITerm A] getNet]
}
dict set register_nets [$net getName] 1
puts "register tree and trunk nets: [dict size $register_nets]"

# A tap's wire comes on every register below it. On the tree of commit
# 968e2ca five macro buffers, up to 1.8 mm away, hung on the net of the
# lane's pipeline gate (0.760 pF), whose 2,400 registers then came last at
# 3.09 ns, where no branch move could reach them. So a net with more than
# 256 registers below is no tap, as it is no point of the branch balance.
proc registers_below {net} {
  set count 0
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        set next [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_*lgcp* $master]} {
        set next [[$inst findITerm GCLK] getNet]
      } else {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          incr count
        }
        continue
      }
      if {$next ne "NULL"} {
        lappend queue $next
      }
    }
  }
  return $count
}

set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_buf_* $master] || ![regexp {^(clkbuf|delaybuf)} [$inst getName]]} {
    continue
  }
  set output [$inst findITerm X]
  set net [$output getNet]
  if {$net eq "NULL" || ![dict exists $free_nets [$net getName]] || [dict exists $register_nets [$net getName]]} {
    continue
  }
  set pin_name "[$inst getName]/X"
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    continue
  }
  set clocks [get_property [get_pins $pin_name] clocks]
  if {[lsearch -exact [get_property $clocks full_name] clk] < 0} {
    continue
  }
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {[registers_below $net] > 256} {
    continue
  }
  set location [$inst getLocation]
  lappend candidates [list $net $arrival $loads [lindex $location 0] [lindex $location 1] $pin_name]
}
puts "clk tree buffers: [llength $candidates]"
if {[llength $candidates] < [llength $macro_buffers]} {
  error "only [llength $candidates] free clk tree buffers for [llength $macro_buffers] macro clock buffers"
}

# Early taps
# A macro's clock should arrive 0.7 ns before the registers' mean. The wire
# from the tap to the macro's buffer is counted at 0.25 ns per mm and the
# buffer itself at 0.15 ns, which the report below then measures.
set macro_lead 0.7
set wire_delay_per_um 0.00025
set buffer_delay 0.15
set target [expr {$sink_mean - $macro_lead}]
# One macro a tap: the routed layout of commit 82cb796 had nine macro
# buffers on the four nets of one delay chain, which leads to the capsule
# ingress divider's gate, and its registers came 0.3 ns later than the
# placement estimate of the long wires had them (clk skew 0.692 ns routed
# against 0.378 ns at the tree stage).
set tapped [dict create]
foreach entry $macro_buffers {
  lassign $entry buffer x y
  set best ""
  set best_cost 1e9
  foreach candidate $candidates {
    lassign $candidate net arrival loads cx cy
    if {$loads >= 7 || [dict exists $tapped [$net getName]]} {
      continue
    }
    set distance [expr {(abs($cx - $x) + abs($cy - $y)) / 1000.0}]
    set estimate [expr {$arrival + $distance * $wire_delay_per_um + $buffer_delay}]
    set cost [expr {abs($estimate - $target) + 0.0002 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $candidate
    }
  }
  if {$best eq ""} {
    error "no clock tree point with a free load for [$buffer getName]"
  }
  set net [lindex $best 0]
  [$buffer findITerm A] connect $net
  dict set tapped [$net getName] 1
  set index [lsearch -exact -index 0 $candidates $net]
  lset candidates $index 2 [expr {[lindex $best 2] + 1}]

  # A tap slows its net and every net after it, so the arrivals are read
  # again before the next choice. Read once before the first choice, seven
  # taps on one delay chain put tree bank 7's clock 0.327 ns after the
  # registers' mean at the tree stage of commit aa7351a.
  estimate_parasitics -placement
  for {set index 0} {$index < [llength $candidates]} {incr index} {
    set arrival [get_property [get_pins [lindex $candidates $index 5]] arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      lset candidates $index 1 $arrival
    }
  }
}
detailed_placement
global_connect
estimate_parasitics -placement

# clk branch balance
# The tree builder balances the clock gates' subtrees against the free
# register tree only coarsely. On the tree of commit c0af0a8's flow the free
# registers lay within 2.614 to 2.777 ns at slow for 98% of them, while the
# register-file gates, whose subtrees are alike, took their clock pins at
# 2.145 to 2.460 ns from the builder's gate tree, so their registers came
# up to 0.34 ns after the free mean, and the lane's pipeline gate lay
# 0.12 ns before it (skew 0.609 ns against the specification's 0.5).
# Whole branches outside a window around the registers' mean are moved to
# another point of their own tree, or get delay cells ahead of them, by
# flow/clock_branches.tcl. Doing it here, on the placement estimate, lets
# every later repair and the router see the final tree. A second pass
# takes what the first one's estimates left outside.
source flow/eco_lib.tcl
set branch_early_edge -0.13
set branch_late_edge 0.22
foreach branch_pass {1 2} {
  puts "clk branch balance, pass $branch_pass"
  source flow/clock_branches.tcl
  estimate_parasitics -placement
}

# Macro clock report
set sink_mean [register_mean]
set macro_report [open $reports/4_1_cts_macro_clocks.txt w]
puts $macro_report [format "register sinks: mean slow arrival %.3f ns after the balance" $sink_mean]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match *CLK [[$iterm getMTerm] getName]]} {
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      set arrival [get_property [get_pins $pin_name] arrival_max_rise]
      puts $macro_report [format "%-48s %.3f ns, lead %.3f ns" $pin_name $arrival [expr {$sink_mean - $arrival}]]
    }
  }
}
close $macro_report

# Port budgets after the tree
# The SDC counts port delays from the registers' mean arrival, so it is read
# again now that the tree exists.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
free_scan_enable
estimate_parasitics -placement

# Repair after the tree
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes $::env(REPAIR_PASSES) -max_utilization 70

# Rebuffer chains
# Setup repair can string dozens of single buffers along a side path, which
# then fails itself. Chains of four or more are removed and the paths are
# repaired again without new buffers.
proc rebuffer_neighbour {inst side} {
  if {$side eq "up"} {
    set net [[$inst findITerm A] getNet]
  } else {
    set net [[$inst findITerm X] getNet]
  }
  if {$net eq "NULL"} {
    return ""
  }
  set found {}
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {$other ne $inst && ($side eq "up") == [$iterm isOutputSignal]} {
      lappend found $other
    }
  }
  if {[llength $found] == 1 && [string match rebuffer* [[lindex $found 0] getName]]} {
    return [lindex $found 0]
  }
  return ""
}

set chain_members {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set length 1
  foreach side {up down} {
    set next [rebuffer_neighbour $inst $side]
    while {$next ne "" && $length < 4} {
      incr length
      set next [rebuffer_neighbour $next $side]
    }
  }
  if {$length >= 4} {
    lappend chain_members [$inst getName]
  }
}
puts "chained rebuffer cells: [llength $chain_members]"
if {[llength $chain_members] > 0} {
  remove_buffers {*}$chain_members
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes $::env(REPAIR_PASSES) -max_utilization 70 -skip_buffering
}

repair_timing -hold -hold_margin 0.05 -max_buffer_percent 20 -max_utilization 70
detailed_placement
global_connect

# Legality and supplies
check_placement -verbose
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

# Reports
hold_func_mode
estimate_parasitics -placement
report_clock_skew > $reports/4_1_cts_skew.txt
report_worst_slack -max -digits 3 > $reports/4_1_cts_slack.txt
report_tns -digits 3 >> $reports/4_1_cts_slack.txt
report_worst_slack -min -digits 3 >> $reports/4_1_cts_slack.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 3 > $reports/4_1_cts_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 3 > $reports/4_1_cts_hold_paths.txt
puts "instances: [llength [$block getInsts]]"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_db $out/4_1_cts.odb
