# The text of a router report; a missing report is an error.
proc router_report_text {caller report} {
  if {![file readable $report]} {
    error "$caller: no report $report"
  }
  set channel [open $report r]
  set text [read $channel]
  close $channel
  return $text
}

# Markers in a detailed router's report (detailed_route -output_drc).
# A missing report is an error, never zero markers. Release run 4's top
# (fab-20) passed 9,293 markers of its ECO route on to sign-off.
proc router_markers {report} {
  set text [router_report_text router_markers $report]
  return [regexp -all -line {^violation type:} $text]
}

# Nets that a router report names in its markers' sources (net:NAME), each
# once, in the report's order. Instances and obstructions are left out.
proc router_marker_nets {report} {
  set text [router_report_text router_marker_nets $report]
  set nets {}
  foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source [split [string trim $sources]] {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni $nets} {
        lappend nets $name
      }
    }
  }
  return $nets
}

# Boxes of a router report's markers, each as {LAYER x1 y1 x2 y2} in um,
# in the report's order.
proc router_marker_boxes {report} {
  set text [router_report_text router_marker_boxes $report]
  set boxes {}
  set number {([-0-9.]+)}
  foreach {- x1 y1 x2 y2 layer} [regexp -all -inline -line \
      "^\\s*bbox = \\($number, $number\\) - \\($number, $number\\) on Layer (\\S+)\\s*$" $text] {
    lappend boxes [list $layer $x1 $y1 $x2 $y2]
  }
  if {[llength $boxes] != [regexp -all -line {^violation type:} $text]} {
    error "router_marker_boxes: $report has [regexp -all -line {^violation type:} $text] markers and [llength $boxes] boxes"
  }
  return $boxes
}
