# Parasitics of a repaired routed tayra_cdu, one SPEF for each corner
#
# The same extraction as flow/extract.tcl, on the database of a repair round
# on the routed layout: EXTRACT_IN names the stage whose database is read,
# EXTRACT_OUT the stage whose SPEFs are written. No database is written, for
# the reason given in flow/extract.tcl.

set out $::env(FLOW_OUT)
read_db $out/$::env(EXTRACT_IN).odb
set_thread_count 4
source flow/spef.tcl
set_kit_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set spef $out/$::env(EXTRACT_OUT).spef
write_spef $spef
dict for {corner scale} $spef_capacitance_scale {
  scaled_spef $spef $out/$::env(EXTRACT_OUT)_$corner.spef $scale
}
file delete $spef
puts "SPEF of $::env(EXTRACT_IN) written for [join [dict keys $spef_capacitance_scale] { and }]"
