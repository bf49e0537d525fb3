# Hand-off views of the routed tayra_cdu: abstract, netlist, parasitics,
# constraints and one timing model for the corner in VIEW_CORNER
#
# Each corner runs in a session of its own, since with several corners loaded
# a model takes the slow corner's clock-to-output into the fast one.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(FLOW_OUT)
set views $out/handoff
file mkdir $views
set corner $::env(VIEW_CORNER)
set_thread_count 4

# One corner's Liberty
set cell_lib(slow) sg13g2_stdcell_slow_1p08V_125C
set cell_lib(fast) sg13g2_stdcell_fast_1p32V_m40C
set macro_lib(slow) slow_1p08V_125C
set macro_lib(fast) fast_1p32V_m55C
read_db $out/6_final.odb
read_liberty $kit/sg13g2_stdcell/lib/$cell_lib($corner).lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$macro_lib($corner).lib
}

# Parasitics from the kit's extraction rules
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $views/tayra_cdu_$corner.spef
read_spef $views/tayra_cdu_$corner.spef

# Functional constraints after the tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
if {$corner eq "slow"} {
  write_sdc $views/tayra_cdu_func.sdc
  write_abstract_lef -bloat_occupied_layers $views/tayra_cdu.lef
  write_verilog $views/tayra_cdu.v
}

# The model's arcs would otherwise carry the driving cells of the SDC,
# the clock ports' too, which the chip's own drivers replace.
set_drive 0 [all_inputs]
write_timing_model -library_name tayra_cdu_$corner $views/tayra_cdu_$corner.lib

