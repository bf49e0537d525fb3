# Scan chain stitching of tayra_cdu, on the placed design

read_db $::env(FLOW_OUT)/3_place.odb
source flow/setup.tcl
source flow/rc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 8

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock root of a net, through clock gates and buffers
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set upstream "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_*lgcp_* $master]} {
        set upstream [[$inst findITerm CLK] getNet]
      } elseif {[string match sg13g2_buf_* $master]} {
        set upstream [[$inst findITerm A] getNet]
      }
    }
    set net $upstream
  }
  return ""
}

# Scan flops
# A scan flop is any cell with SCD and SCE. Its record is {name x y clock}.
set flops {}
set roots [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set clock_name [$clock_net getName]
  if {![dict exists $roots $clock_name]} {
    dict set roots $clock_name [clock_root $clock_net]
  }
  set clock [dict get $roots $clock_name]
  if {$clock ni {clk pclk}} {
    error "[$inst getName] is clocked from '$clock', not from clk or pclk"
  }
  if {[[$inst findITerm Q] getNet] eq "NULL"} {
    error "[$inst getName] has no net on Q"
  }
  lappend flops [list [$inst getName] {*}[center $inst] $clock]
}
puts "scan flops: [llength $flops], clk [llength [lsearch -all -index 3 $flops clk]],\
 pclk [llength [lsearch -all -index 3 $flops pclk]]"

# Regions
# Regions are cut in halves of equal flop count, each across its longer
# side, down to eight. They are rectangles, so their flops' boxes can meet
# only along a cut. Splitting at n * k / parts keeps every region within one
# flop of the others.
proc split_region {flops parts} {
  if {$parts == 1} {
    return [list $flops]
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width >= $height} {
    set sorted [lsort -integer -index 1 [lsort -integer -index 2 $flops]]
  } else {
    set sorted [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
  }
  set first_parts [expr {$parts / 2}]
  set first_count [expr {[llength $flops] * $first_parts / $parts}]
  return [concat \
    [split_region [lrange $sorted 0 [expr {$first_count - 1}]] $first_parts] \
    [split_region [lrange $sorted $first_count end] [expr {$parts - $first_parts}]]]
}
set regions [split_region $flops $chains]

# pclk flops
# Only scan_in[7] is counted from pclk (constraints/interfaces.sdc), so the
# pclk flops of every region join chain 7's region. CI's placement of one
# RTL put the APB unit across the edge between the regions of chains 5 and
# 7, and both chains then started with a pclk run.
set apb_chain 7
set apb_moved {}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain == $apb_chain} {
    continue
  }
  set region [lindex $regions $chain]
  set apb_flops [lsearch -all -inline -index 3 $region pclk]
  if {[llength $apb_flops] > 0} {
    lset regions $chain [lsearch -all -inline -not -index 3 $region pclk]
    lset regions $apb_chain [concat [lindex $regions $apb_chain] $apb_flops]
    lappend apb_moved "[llength $apb_flops] from chain $chain"
  }
}
if {[llength $apb_moved] > 0} {
  puts "pclk flops moved to chain $apb_chain: [join $apb_moved {, }]"
}

# Serpentine order
# A region is walked in columns, up the first and down the next. An even
# column count brings the chain back to the south side, where its scan pins
# are. Columns two mean flop spacings wide keep the steps short both along
# and across a column.
proc serpentine {flops} {
  if {[llength $flops] == 0} {
    return {}
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $x_min + 1}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1}]
  set spacing [expr {sqrt(double($width) * $height / [llength $flops])}]
  set columns [expr {max(2, 2 * round($width / (4.0 * $spacing)))}]
  set column_width [expr {double($width) / $columns}]
  set keyed {}
  foreach flop $flops {
    set column [expr {int(([lindex $flop 1] - $x_min) / $column_width)}]
    set height_key [expr {$column % 2 ? -[lindex $flop 2] : [lindex $flop 2]}]
    lappend keyed [list $column $height_key $flop]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc distance {first second} {
  return [expr {abs([lindex $first 1] - [lindex $second 1]) + abs([lindex $first 2] - [lindex $second 2])}]
}

# Synchronizers
# The synchronizer wrappers call their first stage meta. A chain that ends
# there, or hands on to a lockup latch there, gives that stage a second load
# that case analysis does not remove, and the crossing check fails. Such a
# flop is moved back from the end of its run.
proc clear_run_end {run} {
  for {set index [expr {[llength $run] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *.meta* [lindex $run $index 0]]} {
      return [concat [lreplace $run $index $index] [list [lindex $run $index]]]
    }
  }
  error "a run of [llength $run] flops holds only synchronizer first stages"
}

# Chain order
# The pclk flops of a region form one run at the start of the chain, so a
# chain changes clock at most once and always ends on a clk flop: scan_out is
# timed against clk, and a chain that ended on a pclk flop made its output a
# pclk-to-clk crossing (signoff's crossings failed on chains 6 and 7 of the
# first pass). The run is walked in whichever direction adds less wire.
set orders {}
set apb_first_chains {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set region [lindex $regions $chain]
  set scan_in [list scan_in {*}[center [$block findBTerm "scan_in\[$chain\]"]]]
  set core_run [serpentine [lsearch -all -inline -index 3 $region clk]]
  set apb_run [serpentine [lsearch -all -inline -index 3 $region pclk]]
  if {[llength $core_run] == 0} {
    error "chain $chain holds only pclk flops and cannot end on a clk flop"
  }
  if {[llength $apb_run] == 0} {
    set runs [list $core_run]
  } else {
    set core_first [lindex $core_run 0]
    set best ""
    foreach run [list $apb_run [lreverse $apb_run]] {
      set added [expr {[distance $scan_in [lindex $run 0]] + [distance [lindex $run end] $core_first]}]
      if {$best eq "" || $added < $best} {
        set best $added
        set runs [list $run $core_run]
      }
    }
  }
  lappend orders [lmap run $runs {clear_run_end $run}]
  if {[llength $apb_run] > 0} {
    lappend apb_first_chains $chain
  }
}

# The port budgets (constraints/interfaces.sdc, Core reset and scan) count
# scan_in[7] from pclk and the other scan inputs from clk, so exactly that
# chain may start with a pclk run.
if {$apb_first_chains ne {7}} {
  error "chains starting with pclk flops are {$apb_first_chains}, the scan_in budgets assume {7}"
}

# Stitching
# SCD of each flop moves from its tie net to the previous Q. Where the clock
# changes, a lockup latch on the launching flop's clock net passes the bit on
# half a cycle later, so the capturing flop's hold no longer rests on the skew
# between the two trees.
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set latches 0
set elements {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set names {}
  foreach run [lindex $orders $chain] {
    if {[llength $names] > 0} {
      set launch [$block findInst [lindex $names end]]
      set name scan_lockup_$latches
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie_cell]
      set tie_net [odb::dbNet_create $block ${name}_tie]
      set latch_net [odb::dbNet_create $block ${name}_q]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      [$latch findITerm Q] connect $latch_net
      foreach cell [list $latch $tie] {
        $cell setLocation {*}[$launch getLocation]
        $cell setPlacementStatus PLACED
      }
      set previous $latch_net
      lappend names $name
      incr latches
    }
    foreach flop $run {
      set inst [$block findInst [lindex $flop 0]]
      set data [$inst findITerm SCD]
      $data disconnect
      $data connect $previous
      set previous [[$inst findITerm Q] getNet]
      lappend names [lindex $flop 0]
    }
  }

  # Scan output
  # The port leaves its tie net, which keeps its other loads under a name
  # that no longer looks like the port's.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  if {[$tied getName] eq [$port getName]} {
    $tied rename scan_out_tie
  }
  $port connect $previous
  lappend elements $names
}

# Unloaded tie cells
set removed_ties 0
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed_ties
  }
}
puts "lockup latches: $latches, tie cells removed: $removed_ties"

# Design repair
# Every SCD is one more load on the previous Q, which takes flops already at
# the fanout limit of eight over it, and the scan pins sit at the south-west
# corner, up to 3.7 mm from the far chains.
read_sdc constraints/func.sdc
free_scan_enable
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# Legalization and supplies
detailed_placement
global_connect
check_placement -verbose
check_supply_pins

# Chain description
set reports $out/reports
file mkdir $reports
set csv [open $out/scan_chains.csv w]
puts $csv "chain,position,instance,cell,clock,x_um,y_um"
set summary [open $reports/3_3_stitch.txt w]
puts $summary "[llength $flops] scan flops, $latches lockup latches, $removed_ties tie cells removed\n"
set header [format "%-5s %6s %7s %-24s %9s %9s" chain flops latches "box, um" wire_um longest_um]
puts $summary $header
puts $header
for {set chain 0} {$chain < $chains} {incr chain} {
  set position 0
  set flop_count 0
  set latch_count 0
  set wire 0
  set longest 0
  set last [center [$block findBTerm "scan_in\[$chain\]"]]
  set x_values {}
  set y_values {}
  foreach name [lindex $elements $chain] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_dllrq_1"} {
      set clock [dict get $roots [[[$inst findITerm GATE_N] getNet] getName]]
      incr latch_count
    } else {
      set clock [dict get $roots [[[$inst findITerm CLK] getNet] getName]]
      incr flop_count
    }
    lassign [center $inst] x y
    puts $csv [format "%d,%d,%s,%s,%s,%.2f,%.2f" $chain $position $name $master $clock \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set hop [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
    set wire [expr {$wire + $hop}]
    set longest [expr {max($longest, $hop)}]
    set last [list $x $y]
    lappend x_values $x
    lappend y_values $y
    incr position
  }
  set port [center [$block findBTerm "scan_out\[$chain\]"]]
  set hop [expr {abs([lindex $port 0] - [lindex $last 0]) + abs([lindex $port 1] - [lindex $last 1])}]
  set wire [expr {$wire + $hop}]
  set longest [expr {max($longest, $hop)}]
  set box [format "%.0f %.0f %.0f %.0f" \
    [expr {double([tcl::mathfunc::min {*}$x_values]) / $dbu}] [expr {double([tcl::mathfunc::min {*}$y_values]) / $dbu}] \
    [expr {double([tcl::mathfunc::max {*}$x_values]) / $dbu}] [expr {double([tcl::mathfunc::max {*}$y_values]) / $dbu}]]
  set line [format "%-5d %6d %7d %-24s %9.0f %9.0f" $chain $flop_count $latch_count $box \
    [expr {double($wire) / $dbu}] [expr {double($longest) / $dbu}]]
  puts $summary $line
  puts $line
}
close $csv
puts $summary "\nBoxes span the cell centres. Wire and the longest step are Manhattan distances\nbetween cell centres, the scan pins included."
close $summary

write_db $out/3_3_stitch.odb
