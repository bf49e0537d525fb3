# Placement for CI: flow/place.tcl with plain global placement, in CI_OUT

# Global placement's timing-driven and routability passes take over 40% of
# the stage's time and serve the timing repair and routing that CI does not
# reach (runs/ci_time.rst), so they are left out here. Every other command
# of place.tcl runs as written, its checks among them, and the database is
# not the flow's.
rename global_placement flow_global_placement
proc global_placement {args} {
  flow_global_placement {*}[lsearch -all -inline -not -regexp $args {^-(timing|routability)_driven$}]
}

set ::env(FLOW_OUT) $::env(CI_OUT)
source flow/place.tcl
