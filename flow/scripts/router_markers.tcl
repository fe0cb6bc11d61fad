# Markers in a detailed router's report (detailed_route -output_drc).
# A missing report is an error, never zero markers. Release run 4's top
# (fab-20) passed 9,293 markers of its ECO route on to sign-off.
proc router_markers {report} {
  if {![file readable $report]} {
    error "router_markers: no report $report"
  }
  set channel [open $report r]
  set text [read $channel]
  close $channel
  return [regexp -all -line {^violation type:} $text]
}
