# Yosys synthesis of tayra_cdu for the slow corner (yosys -c)
yosys -import

set top tayra_cdu
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set out $::env(SYNTH_OUT)

# Kit cells and macros as black boxes
read_liberty -lib $cell_lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty -lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# RTL
# Assertions are read as SystemVerilog and then dropped.
foreach file $::env(RTL_FILES) {
  read_verilog -sv $file
}
chparam -set LANES $::env(LANES) $top
hierarchy -check -top $top
chformal -remove

# Generic synthesis
# Flops are named after the register they hold while the hierarchy still
# stands, so that every flop keeps its unit's prefix after flattening (the
# TAP's mode flops would otherwise take the name of a net in u_mbist).
synth -top $top -run :check -noabc
splitnets
yosys rename -wire {t:$_*DFF*}
# The reset synchronizers stay modules of their own until the logic is
# mapped. Flat, ABC built the scan bypass of the core reset out of the
# register file's own scan-mode reset, so that the whole reset tree hung
# behind a small gate on the TAP's mode register.
setattr -mod -set keep_hierarchy 1 cdu_reset_sync
flatten
opt -purge

# Only the Q-output reset flop is mapped, because its scan twin
# (sg13g2_sdfrbpq_1) is what scan replacement puts in its place.
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_1 sg13g2_dfrbp_2}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# Logic mapping
# The delay-oriented map script is used because the stock one leaves the
# slow corner about a nanosecond short on this kit.
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
setundef -zero
abc -script $::env(FLOW_DIR)/abc.script -liberty $cell_lib {*}$dont_use_args \
  -constr $constraints -D $::env(ABC_PERIOD_PS)

# Clean up and tie constants
setattr -mod -unset keep_hierarchy cdu_reset_sync
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# Reports and netlist
tee -o $out/synth_check.txt check
tee -o $out/synth_stat.txt stat -liberty $cell_lib
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
