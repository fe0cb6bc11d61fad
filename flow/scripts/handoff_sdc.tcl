# =============================================================================
# handoff_sdc.tcl  Hand-off constraints with numeric port delays
# =============================================================================
# Run in sta from the repository root, one level, mode and corner a session.
# For the top, HANDOFF_TILE_NETLIST and HANDOFF_TILE_SPEF give the tile's
# netlist and extraction, read under each instance.
set level    $::env(HANDOFF_LEVEL)
set mode     $::env(HANDOFF_MODE)
set corner   $::env(HANDOFF_CORNER)
set out_file $::env(HANDOFF_OUT)
set lib_tag  [dict get {slow SS typical TT fast FF} $corner]

source flow/$level.tcl
set tiles [expr {[info exists tile_names] ? $tile_names : {}}]

# -----------------------------------------------------------------------------
# Libraries, netlists and extraction
# -----------------------------------------------------------------------------
source flow/scripts/handoff_read.tcl

# -----------------------------------------------------------------------------
# Commands carried into the hand-off file
# -----------------------------------------------------------------------------
# section, commands
set sections {
  Clock              {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
                      set_clock_transition set_propagated_clock set_clock_groups}
  Derates            {set_timing_derate}
  Mode               {set_case_analysis set_disable_timing}
  "Drivers and loads" {set_driving_cell set_load set_input_transition set_max_transition
                      set_max_fanout set_max_capacitance}
  "Port budgets"     {set_input_delay set_output_delay}
  Exceptions         {set_false_path set_multicycle_path set_max_delay set_min_delay group_path}
}
set carried [concat {*}[dict values $sections]]
set getters {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks}
# Commands these take an object list last, so a list the SDC joined from
# several collections may be written as one line for each.
set per_object {set_input_delay set_output_delay set_load set_driving_cell set_case_analysis set_input_transition}

namespace eval handoff {
  variable reading 0
  variable calls {}
  variable collections {}
}

# Collections by handle list
proc handoff::collected {command code result op} {
  variable reading
  variable collections
  if {$reading && $code == 0 && [llength $result]} {
    dict set collections $result [lrange $command 0 end]
  }
}

# Calls with their comments
proc handoff::called {command op} {
  variable reading
  variable calls
  if {!$reading} {
    return
  }
  set stream [open [info script]]
  set lines [split [read $stream] \n]
  close $stream
  set comment {}
  for {set at [expr {$::sta::include_line - 2}]} {$at >= 0} {incr at -1} {
    set text [lindex $lines $at]
    if {![string match #* $text] || [regexp {^# [-=]+$} $text]} break
    set comment [linsert $comment 0 $text]
  }
  lappend calls [list [lrange $command 0 end] $comment]
}

# Commands a file uses
proc handoff::first_words {file} {
  set stream [open $file]
  set words {}
  set text ""
  foreach line [split [read $stream] \n] {
    append text $line \n
    if {![info complete $text]} continue
    set text [string trim $text]
    if {$text ne "" && ![string match #* $text]} {
      lappend words [lindex [split $text] 0]
    }
    set text ""
  }
  close $stream
  return $words
}

# -----------------------------------------------------------------------------
# Constraints, as sign-off reads them
# -----------------------------------------------------------------------------
set driver constraints/$level/clock_driver.sdc
set sdc_files [list $driver {*}[lsearch -all -inline -exact -not [set sdc_$mode] $driver]]

foreach file $sdc_files {
  foreach word [handoff::first_words $file] {
    if {$word ni [concat $carried {set source}]} {
      error "handoff_sdc: $file uses $word, which this script does not carry over"
    }
  }
}

foreach getter $getters {
  trace add execution $getter leave handoff::collected
}
foreach command $carried {
  trace add execution $command enter handoff::called
}

set ::clock_tree_built 1
own_registers_begin
set handoff::reading 1
foreach file $sdc_files {
  read_sdc $file
}
set handoff::reading 0

# -----------------------------------------------------------------------------
# Latency at the registers
# -----------------------------------------------------------------------------
# clock, mean latency (ps) and registers
set latencies {}
foreach clock [all_clocks] {
  if {[$clock is_virtual]} continue
  lassign [::clock_arrival::measure [get_property $clock name]] name pins means
  if {![dict size $means]} {
    error "handoff_sdc: clock $name has no measured latency"
  }
  dict set latencies $name [list [sta::time_sta_ui [lindex $means 1]] [dict size $pins]]
}
own_registers_end

# Clock port's share of the latency
proc port_share {clock} {
  set early {}
  set late {}
  foreach source [[sta::find_clock $clock] sources] {
    set net [get_nets [get_property $source full_name]]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set min [get_property $pin arrival_min_rise]
      if {![string is double -strict $min]} continue
      lappend early $min
      lappend late [get_property $pin arrival_max_rise]
    }
  }
  list [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
}

# -----------------------------------------------------------------------------
# Writing the constraints back
# -----------------------------------------------------------------------------
proc handoff::is_handles {word} {
  expr {[llength $word] > 0 && [lsearch -not -regexp $word {^_[0-9a-f]+_p_[A-Za-z]+$}] < 0}
}

proc handoff::quoted {word {after ""}} {
  if {[regexp {^[-A-Za-z0-9_.*/=]+$} $word]} {
    return $word
  }
  if {$after eq "-filter" && ![regexp {[][$\\"]} $word]} {
    return "\"$word\""
  }
  return [list $word]
}

proc handoff::command_text {words} {
  set text {}
  set after ""
  foreach word $words {
    lappend text [quoted $word $after]
    set after $word
  }
  return "\[[join $text]\]"
}

# Getter options and patterns
proc handoff::split_getter {words} {
  set options {}
  set patterns {}
  for {set at 1} {$at < [llength $words]} {incr at} {
    set word [lindex $words $at]
    if {$word in {-filter -of_objects}} {
      lappend options $word [lindex $words [incr at]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  list [lindex $words 0] $options $patterns
}

# Names, whole buses as name[*]
proc handoff::names_text {handles} {
  set buses {}
  foreach handle $handles {
    set name [get_property $handle full_name]
    set base [expr {[regexp {^(.*)\[\d+\]$} $name -> bus] ? $bus : $name}]
    dict lappend buses $base $name
  }
  set names {}
  dict for {base bits} $buses {
    if {[llength $bits] > 1 && [llength $bits] == [llength [get_ports -quiet "$base\\\[*\\\]"]]} {
      lappend names "$base\[*\]"
    } else {
      lappend names {*}$bits
    }
  }
  set kind [lindex [split [lindex $handles 0] _] end]
  set getter [dict get {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks LibertyCell get_lib_cells} $kind]
  return "\[$getter [list $names]\]"
}

# Collection texts of an object list
proc handoff::object_texts {handles} {
  variable collections
  if {[dict exists $collections $handles]} {
    return [list [command_text [dict get $collections $handles]]]
  }
  set firsts {}
  dict for {list words} $collections {
    dict lappend firsts [lindex $list 0] $list
  }
  set pieces {}
  set at 0
  while {$at < [llength $handles]} {
    set best {}
    foreach list [expr {[dict exists $firsts [lindex $handles $at]] ? [dict get $firsts [lindex $handles $at]] : {}}] {
      set end [expr {$at + [llength $list] - 1}]
      if {[llength $list] > [llength $best] && [lrange $handles $at $end] eq $list} {
        set best $list
      }
    }
    if {![llength $best]} {
      return [list [names_text $handles]]
    }
    lappend pieces [split_getter [dict get $collections $best]]
    incr at [llength $best]
  }
  set getters [lsort -unique [lmap piece $pieces { lrange $piece 0 1 }]]
  if {[llength $getters] == 1 && [llength [lindex $pieces 0 2]]} {
    lassign [lindex $getters 0] getter options
    set patterns [concat {*}[lmap piece $pieces { lindex $piece 2 }]]
    return [list [command_text [list $getter {*}$options $patterns]]]
  }
  lmap piece $pieces {
    lassign $piece getter options patterns
    command_text [list $getter {*}$options {*}[expr {[llength $patterns] ? [list $patterns] : {}}]]
  }
}

proc handoff::word_text {words word after} {
  if {[is_handles $word]} {
    set texts [object_texts $word]
    if {[llength $texts] > 1} {
      error "handoff_sdc: [join [lrange $words 0 1]]: an object list joined from several collections"
    }
    return [lindex $texts 0]
  }
  quoted $word $after
}

# The latency of the register a delay counts from, at the side it binds.
# The timer takes the late arrival there for -max and the early for -min,
# at inputs and outputs alike.
proc handoff::reference_arrival {pin side} {
  get_property $pin arrival_${side}_rise
}

# Port delays as numbers
proc handoff::delay_lines {words} {
  set command [lindex $words 0]
  set flags {}
  set clock ""
  set reference ""
  set sides {}
  set values {}
  for {set at 1} {$at < [llength $words]} {incr at} {
    set word [lindex $words $at]
    switch -- $word {
      -clock         { set clock [lindex $words [incr at]] }
      -reference_pin { set reference [lindex $words [incr at]] }
      -max - -min    { lappend sides [string range $word 1 end] }
      -rise - -fall - -add_delay { lappend flags $word }
      -clock_fall - -source_latency_included - -network_latency_included {
        error "handoff_sdc: $command $word is not carried over"
      }
      default        { lappend values $word }
    }
  }
  lassign $values delay objects
  if {[is_handles $clock]} {
    set clock [get_property $clock name]
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  set lines {}
  foreach text [object_texts $objects] {
    foreach side $sides {
      set value $delay
      if {$reference ne ""} {
        set arrival [reference_arrival $reference $side]
        set value [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
        set value [format %.1f $value]
      }
      set line [format "%-16s -clock %s" $command $clock]
      if {[llength $flags]} {
        append line " " [join $flags]
      }
      lappend lines [format "%s -%s %7s %s" $line $side $value $text]
    }
  }
  return $lines
}

proc handoff::lines {words} {
  set command [lindex $words 0]
  if {$command in {set_input_delay set_output_delay}} {
    return [delay_lines $words]
  }
  set texts [list {}]
  if {$command in $::per_object && [is_handles [lindex $words end]]} {
    set texts [object_texts [lindex $words end]]
    set words [lrange $words 0 end-1]
  }
  set head {}
  set after ""
  foreach word $words {
    lappend head [word_text $words $word $after]
    set after $word
  }
  lmap text $texts { string trimright "[join $head] $text" }
}

# -----------------------------------------------------------------------------
# Sorting the calls
# -----------------------------------------------------------------------------
# The clock port's driver stays with clock_driver.sdc, as in the views.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend clock_ports [get_property $source full_name]
  }
}

set references {}
set propagated {}
set body {}
foreach call $handoff::calls {
  lassign $call words comment
  set command [lindex $words 0]
  if {$command eq "set_driving_cell" && [handoff::is_handles [lindex $words end]]} {
    set names [lmap port [lindex $words end] { get_property $port full_name }]
    set clocked [lmap name $names { expr {$name in $clock_ports} }]
    if {1 in $clocked && 0 in $clocked} {
      error "handoff_sdc: set_driving_cell names the clock port with data ports"
    }
    if {1 in $clocked} continue
  }
  if {$command eq "set_propagated_clock"} {
    lappend propagated {*}[lindex $words end]
  }
  if {[set at [lsearch -exact $words -reference_pin]] >= 0} {
    dict set references [lindex $words $at+1] 1
  }
  dict for {section commands} $sections {
    if {$command in $commands} {
      if {[llength $comment] && [dict exists $body $section]} {
        set comment [linsert $comment 0 ""]
      }
      dict lappend body $section {*}$comment {*}[handoff::lines $words]
    }
  }
}

# The port delays hold the tree's latency, so the clock is timed through it.
set propagated [lmap item $propagated { expr {[handoff::is_handles $item] ? [get_property $item name] : $item} }]
foreach clock [all_clocks] {
  if {![$clock is_virtual] && [get_property $clock name] ni $propagated} {
    dict lappend body Clock "set_propagated_clock \[get_clocks [get_property $clock name]\]"
  }
}

# -----------------------------------------------------------------------------
# Hand-off file
# -----------------------------------------------------------------------------
set rule [string repeat = 77]
set line [string repeat - 77]
set level_word [dict get {bargello_tile Tile bargello_fab Top} $level]

# Wrapped comment paragraph
proc paragraph {stream text} {
  set row "#"
  foreach word [split $text] {
    if {$word eq ""} continue
    if {[string length "$row $word"] > 78} {
      puts $stream $row
      set row "#"
    }
    append row " " $word
  }
  puts $stream $row
}

set sdc [open $out_file w]
puts $sdc "# $rule"
puts $sdc "# [file tail $out_file]  $level_word $mode hand-off constraints, $corner corner"
puts $sdc "# $rule"
set sources [lmap file $sdc_files { file tail $file }]
paragraph $sdc "Written by flow/scripts/handoff_sdc.tcl from [join [lrange $sources 0 end-1] {, }]\
  and [lindex $sources end] in constraints/$level, on sign-off's netlist and $lib_tag extraction.\
  Times in ps, capacitances in fF."
puts $sdc "#"
paragraph $sdc "Port delays count from the edge of the real clock at its port. Each is\
  the source budget with this level's clock latency at the $corner corner added, or taken off\
  for an output, so most output delays are negative. The file holds for $mode mode at the\
  $corner corner only, with the clock propagated through the level's tree."
puts $sdc "#"
dict for {clock figures} $latencies {
  lassign $figures mean count
  lassign [port_share $clock] port_early port_late
  puts $sdc "# Latency of $clock at the $corner corner, ps"
  puts $sdc [format "#   mean of the level's own %d registers  %6.1f" $count $mean]
  foreach pin [dict keys $references] {
    if {[get_property [lindex [get_property $pin clocks] 0] name] ne $clock} continue
    set early [handoff::reference_arrival $pin min]
    set late [handoff::reference_arrival $pin max]
    puts $sdc [format "#   reference register, early / late        %6.1f / %6.1f" $early $late]
    puts $sdc "#     [get_property $pin full_name]"
  }
  puts $sdc [format "#   clock port to its first buffers         %6.1f / %6.1f" $port_early $port_late]
}
paragraph $sdc "The budgets count from the register nearest the mean. The timer takes\
  its late arrival for -max delays and its early arrival for -min, so each side carries its own\
  latency. [expr {[llength $tiles] ? "Register files and tiles" : "Register files"}] are blocks\
  and stay out of the mean, as in sign-off."
puts $sdc "#"
paragraph $sdc "The latency includes the BUFx2_ASAP7_75t_R that clock_driver.sdc puts on\
  the clock port, which this file leaves out: time the level with that driver, or take the\
  clock port's share above off the port delays."
dict for {section commands} $sections {
  if {![dict exists $body $section]} continue
  puts $sdc ""
  puts $sdc "# $line"
  puts $sdc "# $section"
  puts $sdc "# $line"
  foreach text [dict get $body $section] {
    puts $sdc $text
  }
}
close $sdc
puts "handoff_sdc: $out_file"
