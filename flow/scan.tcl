# Scan flop replacement, before the power grid

read_db $::env(FLOW_OUT)/2_1_floorplan.odb
source flow/setup.tcl

# Every flop outside the tck domain becomes a mux-D scan flop. The TAP and its
# reset synchronizer run on tck and select the test modes, so they stay out of
# the chains. A scan flop there would shift the TAP's own reset during a scan
# test.
set tap_flops [concat \
  [get_cells -filter "ref_name =~ sg13g2_df*" u_tap.*] \
  [get_cells -filter "ref_name =~ sg13g2_df*" u_tck_reset.*]]
if {[llength $tap_flops] > 0} {
  set_dont_touch $tap_flops
}
scan_replace
if {[llength $tap_flops] > 0} {
  unset_dont_touch $tap_flops
}

# Scan enable and scan data
# Chains are stitched after global placement, so SCD is tied low until then.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set tie_net [odb::dbNet_create $block scan_data_tie]
set tie [odb::dbInst_create $block $tie_master scan_data_tie_cell]
[$tie findITerm L_LO] connect $tie_net
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  [$inst findITerm SCE] connect $scan_enable
  [$inst findITerm SCD] connect $tie_net
  incr scan_flops
}
puts "scan flops: $scan_flops, plain flops left in the tck domain: [llength $tap_flops]"

# Tie cells
# Each tie net is split into groups of eight loads in name order, so a tie
# cell serves neighbouring bits and the fanout limit of eight holds. Cells
# and nets get different names, since Verilog gives both one name space.
proc split_tie_net {net} {
  set block [ord::get_db_block]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads [list [$iterm getName] $iterm]
    }
  }
  set master [[$driver getInst] getMaster]
  set port [[$driver getMTerm] getName]
  set loads [lsort -dictionary -index 0 $loads]
  set group 0
  for {set first 8} {$first < [llength $loads]} {incr first 8} {
    incr group
    set name "[$net getName]_$group"
    set group_net [odb::dbNet_create $block $name]
    set tie [odb::dbInst_create $block $master ${name}_cell]
    [$tie findITerm $port] connect $group_net
    foreach load [lrange $loads $first [expr {$first + 7}]] {
      [lindex $load 1] disconnect
      [lindex $load 1] connect $group_net
    }
  }
  return $group
}

set tie_cells 0
foreach net [$block getNets] {
  set driver_master ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_master [[[$iterm getInst] getMaster] getName]
    }
  }
  if {$driver_master in {sg13g2_tielo sg13g2_tiehi}} {
    incr tie_cells [expr {1 + [split_tie_net $net]}]
  }
}
puts "tie cells: $tie_cells"

write_db $out/2_2_scan.odb
