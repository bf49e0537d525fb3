# Bad input for the notch keep-out of scripts/check_floorplan.tcl: the final
# database with one routed Metal3 wire and one Metal4 route guide laid into
# the notch (openroad -exit)

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set x [expr {round(0.60 * [$die xMax]) + 20 * $dbu}]
set y [expr {round(0.55 * [$die yMax]) + 20 * $dbu}]
set net [odb::dbNet_create $block notch_probe]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[[ord::get_db] getTech] findLayer Metal3] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 10 * $dbu}] $y
$encoder end
set metal4 [[[ord::get_db] getTech] findLayer Metal4]
set guide_box [odb::Rect]
$guide_box init $x $y [expr {$x + 50 * $dbu}] [expr {$y + 50 * $dbu}]
odb::dbGuide_create $net $metal4 $metal4 $guide_box 0
write_db $::env(BAD_DB)
