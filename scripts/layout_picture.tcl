# Layout picture of a tayra_cdu database
# Run as: openroad -no_init -exit scripts/layout_picture.tcl, with PICTURE_DB,
# PICTURE_PNG and optionally PICTURE_WIDTH (pixels) and PICTURE_OPTIONS (a
# list of display control and value pairs).

read_db $::env(PICTURE_DB)

set width 800
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
set options {}
if {[info exists ::env(PICTURE_OPTIONS)]} {
  foreach {control value} $::env(PICTURE_OPTIONS) {
    lappend options -display_option [list $control $value]
  }
}
save_image -web -width $width {*}$options $::env(PICTURE_PNG)
