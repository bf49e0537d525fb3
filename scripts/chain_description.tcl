# Chain description of a tayra_cdu database, traced from its scan ports (openroad -exit, CHAIN_DB and CHAIN_CSV)

read_db $::env(CHAIN_DB)
source scripts/chains.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains 8

# Each chain is followed back from scan_out to scan_in, so the order, cells
# and places are those of this database, with the buffers that repair put on
# the scan path passed over. Stitching's description keeps the cells and
# places of the placed design; repair after it resizes and moves flops.
set csv [open $::env(CHAIN_CSV).part w]
puts $csv "chain,position,instance,cell,clock,x_um,y_um"
set limit [llength [$block getInsts]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    error "the database has no scan_out\[$chain\]"
  }
  set rows {}
  set source [scan_source [$port getNet]]
  while {[lindex $source 0] eq "pin"} {
    set inst [[lindex $source 1] getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm SCD] ne "NULL"} {
      set data SCD
      set clock_pin CLK
    } elseif {$master eq "sg13g2_dllrq_1"} {
      set data D
      set clock_pin GATE_N
    } else {
      error "chain $chain passes [source_name $source] ($master), which is no scan flop or lockup latch"
    }
    set clock [clock_of $inst $clock_pin]
    if {$clock eq "none"} {
      error "the clock of [$inst getName] leads to no port"
    }
    set box [$inst getBBox]
    set rows [linsert $rows 0 [format "%s,%s,%s,%.2f,%.2f" [$inst getName] $master $clock \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]]
    if {[llength $rows] > $limit} {
      error "chain $chain does not reach a port within $limit cells"
    }
    set source [scan_source [[$inst findITerm $data] getNet]]
  }
  if {[lindex $source 0] ne "port" || [[lindex $source 1] getName] ne "scan_in\[$chain\]"} {
    error "chain $chain begins at [source_name $source], not at scan_in\[$chain\]"
  }
  set position 0
  foreach row $rows {
    puts $csv "$chain,$position,$row"
    incr position
  }
  puts "chain $chain: [llength $rows] cells, [llength [lsearch -all $rows *,sg13g2_dllrq_1,*]] lockup latches"
}
close $csv
file rename -force $::env(CHAIN_CSV).part $::env(CHAIN_CSV)
