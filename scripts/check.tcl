# =============================================================================
# check.tcl  PASS and FAIL lines of the project's own checks
# =============================================================================
set failures 0

proc check {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr failures
  }
}
