# Corners of the hand-off views: kit views and wire capacitance scale

source flow/spef.tcl

# Typical takes the extracted capacitance as it is, as sign-off's typical
# parasitics do. The kit has no SRAM view at -40 C, so the fast corner's
# macros are timed at -55 C.
set handoff_corners [dict create \
  slow [list sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C [dict get $spef_capacitance_scale slow]] \
  fast [list sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C [dict get $spef_capacitance_scale fast]] \
  typical [list sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C 1]]

proc corner_liberty {corner} {
  global handoff_corners
  if {![dict exists $handoff_corners $corner]} {
    error "corner '$corner' is none of [dict keys $handoff_corners]"
  }
  lassign [dict get $handoff_corners $corner] cells macros
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set files [list $kit/sg13g2_stdcell/lib/$cells.lib]
  foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    lappend files $kit/sg13g2_sram/lib/${macro}_$macros.lib
  }
  return $files
}
