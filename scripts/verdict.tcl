# PASS and FAIL lines of the project's checks, counted in passed and failed

set passed 0
set failed 0

proc verdict {name problems} {
  global passed failed
  if {[llength $problems] == 0} {
    puts "PASS $name"
    incr passed
  } else {
    puts "FAIL $name"
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
    if {[llength $problems] > 20} {
      puts "  ... [expr {[llength $problems] - 20}] more"
    }
    incr failed
  }
}
