# Parasitics of a routed tayra_cdu, one SPEF for each corner
#
# EXTRACT_IN names the stage whose database is read, EXTRACT_OUT the stage
# whose SPEFs are written: the routed layout (5_route to 5_1_extract) and the
# first repair round on it (5_2_eco to 5_3_extract). No database is written:
# extract_parasitics drops the detailed router's patches from the session's
# layout (signoff help layout), so the repair round after it reads the routed
# database afresh and these SPEFs beside it.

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
