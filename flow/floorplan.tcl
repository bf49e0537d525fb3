# L-shaped floorplan, macros and pins of tayra_cdu

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
source flow/setup.tcl
read_verilog $out/1_synth.v
link_design tayra_cdu

# ABC buffers
# Synthesis buffers every high-fanout net without placement, so they are
# stripped here and repair_design buffers again on placed wires.
remove_buffers

# Outline
# The lockstep cores take the northeast notch, 40% of the box's width and 45%
# of its height. The die and the core are rectilinear, so no row, pin or strap
# exists there.
set box_width $::env(BOX_WIDTH)
set box_height $::env(BOX_HEIGHT)
set notch_x [expr {0.60 * $box_width}]
set notch_y [expr {0.55 * $box_height}]
set margin 10.0
set die [list 0 0 $box_width 0 $box_width $notch_y $notch_x $notch_y $notch_x $box_height 0 $box_height]
set core [list $margin $margin \
  [expr {$box_width - $margin}] $margin \
  [expr {$box_width - $margin}] [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
  [expr {$notch_x - $margin}] [expr {$box_height - $margin}] \
  $margin [expr {$box_height - $margin}]]
initialize_floorplan -die_area $die -core_area $core -site CoreSite

# Tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
source flow/rc.tcl

# Macro queries
proc macros_of {master_name prefix count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match "$prefix.*" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count $master_name under $prefix, found [llength $found]"
  }
  return [lsort -dictionary $found]
}

set one_port RM_IHPSG13_1P_256x64_c2_bm_bist
set two_port RM_IHPSG13_2P_256x32_c2_bm_bist
set tree_banks [macros_of $one_port u_tree_store 8]
set xform_rows [macros_of $one_port u_xform_store 3]
set caps_banks [macros_of $two_port u_caps_store 4]

set db [ord::get_db]
set one_width [expr {[[$db findMaster $one_port] getWidth] / 1000.0}]
set one_height [expr {[[$db findMaster $one_port] getHeight] / 1000.0}]
set two_width [expr {[[$db findMaster $two_port] getWidth] / 1000.0}]
set two_height [expr {[[$db findMaster $two_port] getHeight] / 1000.0}]

# Macro pins lie on the bottom edge in R0 and on the top edge in MX. Facing
# rows share one pin channel; rows that meet back to back keep a small gap.
# No layer below Metal5 crosses a macro and Metal5 runs east-west, so a pin
# channel is left only at its ends. Every macro column therefore keeps a
# corridor on both sides, and each channel is wide enough for both rows'
# wires to run along it to those corridors.
set channel 140.0
set back_gap 3.78
set west_corridor 100.0
set row_pitch 3.78
set site_width 0.48
set core_box [[ord::get_db_block] getCoreArea]
set core_x [expr {[$core_box xMin] / 1000.0}]
set core_y [expr {[$core_box yMin] / 1000.0}]
set core_top [expr {[$core_box yMax] / 1000.0}]
set core_right [expr {[$core_box xMax] / 1000.0}]

proc place_on_rows {name x y orientation} {
  upvar core_x core_x core_y core_y row_pitch row_pitch site_width site_width
  set x [expr {$core_x + floor(($x - $core_x) / $site_width) * $site_width}]
  set y [expr {$core_y + floor(($y - $core_y) / $row_pitch) * $row_pitch}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# West arm: X0 to X2 in the west column, T0 to T3 in the east column, rows
# paired from the top down.
# The pocket between the T column and the notch holds the result unit
# beside its pins; the rest of the arm's width goes to the corridor between
# the columns, which carries the tree and transform buses south.
set pocket 175.0
set west_x [expr {$core_x + $west_corridor}]
set column_gap [expr {$notch_x - $margin - $pocket - $west_x - 2 * $one_width}]
if {$column_gap < 140.0} {
  error "west arm too narrow for two macro columns"
}
set east_x [expr {$west_x + $one_width + $column_gap}]
puts [format "west arm: column gap %.1f um, pocket %.1f um" $column_gap $pocket]
set row1 [expr {$core_top - $one_height}]
set row2 [expr {$row1 - $channel - $one_height}]
set row3 [expr {$row2 - $back_gap - $one_height}]
set row4 [expr {$row3 - $channel - $one_height}]
if {$east_x + $one_width > $notch_x - $margin - 40.0} {
  error "west arm too narrow for two macro columns"
}
place_on_rows [lindex $xform_rows 0] $west_x $row1 R0
place_on_rows [lindex $xform_rows 1] $west_x $row2 MX
place_on_rows [lindex $xform_rows 2] $west_x $row3 R0
place_on_rows [lindex $tree_banks 0] $east_x $row1 R0
place_on_rows [lindex $tree_banks 1] $east_x $row2 MX
place_on_rows [lindex $tree_banks 2] $east_x $row3 R0
place_on_rows [lindex $tree_banks 3] $east_x $row4 MX

# South arm, east end under the notch: T4 to T7 stacked from the south edge
# up, with a corridor between the stack and the east edge
set east_corridor 100.0
set stack_x [expr {$core_right - $one_width - $east_corridor}]
set stack1 $core_y
set stack2 [expr {$stack1 + $one_height + $channel}]
set stack3 [expr {$stack2 + $one_height + $back_gap}]
set stack4 [expr {$stack3 + $one_height + $channel}]
if {$stack4 + $one_height > $notch_y - $margin} {
  error "south arm too low for the T4 to T7 stack"
}
place_on_rows [lindex $tree_banks 4] $stack_x $stack1 MX
place_on_rows [lindex $tree_banks 5] $stack_x $stack2 R0
place_on_rows [lindex $tree_banks 6] $stack_x $stack3 MX
place_on_rows [lindex $tree_banks 7] $stack_x $stack4 R0

# South edge: C0 to C3 as a 2 x 2 block west of the stack, both rows facing
# one channel. The gap between its columns lets the channel reach north.
set stack_gap 150.0
set caps_column_gap 140.0
set caps_east [expr {$stack_x - $stack_gap}]
set caps_west [expr {$caps_east - 2 * $two_width - $caps_column_gap}]
set caps_mid [expr {$caps_west + $two_width + $caps_column_gap}]
set caps_upper [expr {$core_y + $two_height + $channel}]
place_on_rows [lindex $caps_banks 0] $caps_west $core_y MX
place_on_rows [lindex $caps_banks 1] $caps_mid $core_y MX
place_on_rows [lindex $caps_banks 2] $caps_west $caps_upper R0
place_on_rows [lindex $caps_banks 3] $caps_mid $caps_upper R0

foreach name [concat $tree_banks $xform_rows $caps_banks] {
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Pin channels
# A channel between two facing macro rows opens only at its ends, so a cell
# placed in it reaches the logic beyond the rows only by a detour through
# the corridors. On the routed guides of the first full pass such nets were
# up to ten times their placed length, and the clock reached the registers
# there over 2 ns late. Each channel therefore takes a soft blockage over
# the macros' width: global placement leaves it empty, and legalization may
# still put repair and hold buffers there, beside the macro pins.
proc block_channel {lower upper} {
  set block [ord::get_db_block]
  set lower_box [[$block findInst $lower] getBBox]
  set upper_box [[$block findInst $upper] getBBox]
  set x_min [expr {max([$lower_box xMin], [$upper_box xMin])}]
  set x_max [expr {min([$lower_box xMax], [$upper_box xMax])}]
  set y_min [$lower_box yMax]
  set y_max [$upper_box yMin]
  if {$x_max <= $x_min || $y_max <= $y_min} {
    error "$lower and $upper do not face each other across a channel"
  }
  set blockage [odb::dbBlockage_create $block $x_min $y_min $x_max $y_max]
  $blockage setSoft
  puts [format "channel blockage %s to %s: %.2f %.2f %.2f %.2f um" $lower $upper \
    [expr {$x_min / 1000.0}] [expr {$y_min / 1000.0}] [expr {$x_max / 1000.0}] [expr {$y_max / 1000.0}]]
}
block_channel [lindex $xform_rows 1] [lindex $xform_rows 0]
block_channel [lindex $tree_banks 1] [lindex $tree_banks 0]
block_channel [lindex $tree_banks 3] [lindex $tree_banks 2]
block_channel [lindex $tree_banks 4] [lindex $tree_banks 5]
block_channel [lindex $tree_banks 6] [lindex $tree_banks 7]
block_channel [lindex $caps_banks 0] [lindex $caps_banks 2]
block_channel [lindex $caps_banks 1] [lindex $caps_banks 3]

# Rows under the macros
cut_rows -halo_width_x 2.0 -halo_width_y 2.0

# Pins
# Every pin is placed by script, in bus order, on its layer's track grid.
# Vertical edges take Metal3 pins, horizontal edges Metal2, each 1 um deep
# into the die. Results and APB face the cores from the notch's inner edges,
# packed towards the inside corner.
proc place_pin_row {ports edge edge_position start pitch} {
  set depth 1.0
  set position $start
  foreach port $ports {
    switch $edge {
      west  { set layer Metal3; set size [list $depth 0.42]; set xy [list [expr {$edge_position + $depth / 2}] $position] }
      east  { set layer Metal3; set size [list $depth 0.42]; set xy [list [expr {$edge_position - $depth / 2}] $position] }
      south { set layer Metal2; set size [list 0.42 $depth]; set xy [list $position [expr {$edge_position + $depth / 2}]] }
      north { set layer Metal2; set size [list 0.42 $depth]; set xy [list $position [expr {$edge_position - $depth / 2}]] }
    }
    place_pin -pin_name $port -layer $layer -pin_size $size -location $xy
    set position [expr {$position + $pitch}]
  }
  return $position
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

proc on_track {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# The notch's inner west edge faces the cores' east side with the results,
# and its inner south edge takes the APB port.
place_pin_row [port_names res_*] east $notch_x [on_track [expr {$notch_y + 30}] 0.42] 3.36
place_pin_row [concat pclk presetn [port_names apb_*]] north $notch_y [on_track [expr {$notch_x + 30}] 0.48] 3.36

# Poses along the west edge of the south arm
set pose_pins [port_names pose_*]
set pose_pitch [on_track [expr {($notch_y - 60.0) / [llength $pose_pins]}] 0.42]
place_pin_row $pose_pins west 0 [on_track 30 0.42] $pose_pitch

# South edge, west of the capsule banks
set south_pins [concat clk rst_n tck tms tdi tdo trst_n [port_names scan_*] [port_names caps_*]]
set south_end [place_pin_row $south_pins south 0 [on_track 20 0.48] 2.88]
if {$south_end > $caps_west - 10.0} {
  error "south edge pins run into the capsule banks"
}

write_db $out/2_1_floorplan.odb
