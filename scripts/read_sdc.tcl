# A hand-off SDC read by itself in a fresh sta: the kit's slow Liberty, the hand-off netlist and SDC_FILE

set sdc $::env(SDC_FILE)
set input [open $sdc]
set text [read $input]
close $input
foreach pattern {{(^|\n)\s*source\s} {/opt/signoff} {at_mean_arrival}} {
  if {[regexp $pattern $text]} {
    puts "Error: $sdc sources a file or calls signoff's SDC procedures ('$pattern')"
    exit 1
  }
}

source flow/handoff_corners.tcl
foreach file [corner_liberty slow] {
  read_liberty $file
}
read_verilog $::env(VIEWS)/tayra_cdu.v
link_design tayra_cdu
read_sdc $sdc
puts "read_sdc: [file tail $sdc], [llength [all_clocks]] clocks"
