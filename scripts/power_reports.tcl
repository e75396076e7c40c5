# Power report reading for the power checks

# Registers keep their RTL names through synthesis, so nearly all of them must
# find their trace. Fewer point at a trace of the wrong scope or run.
set least_register_share 0.95

set lines {}

# print the lines so far and write them to the summary
proc write_summary {} {
  global lines summary_file
  puts [join $lines \n]
  set channel [open $summary_file w]
  puts $channel [join $lines \n]
  close $channel
}

# Print a failure with the lines so far and stop
proc fail {text} {
  global lines check_prefix check_verdict
  lappend lines "$check_prefix: FAIL $text" "$check_verdict FAIL"
  catch write_summary
  exit 1
}

# Read one window's report: its edges, annotation and power groups in watts
proc read_report {file_name} {
  if {[catch {open $file_name} channel]} {
    fail "cannot read $file_name"
  }
  set text [read $channel]
  close $channel
  if {![regexp -line {^window (\S+) (\d+) (\d+) ns$} $text -> window start end]} {
    fail "$file_name names no window"
  }
  set report [dict create window $window start $start end $end]

  # check the annotation
  if {![regexp -line {^registers (\d+) annotated (\d+)$} $text -> total annotated] || $total == 0} {
    fail "$file_name has no register annotation"
  }
  global least_register_share
  if {$annotated < $least_register_share * $total} {
    fail "$file_name: $annotated of $total registers annotated, fewer than [expr {round(100 * $least_register_share)}]%"
  }
  dict set report registers "$annotated of $total"
  foreach kind {{sram outputs} {clock gate pins} {inputs}} {
    if {![regexp -line "^$kind (\\d+) annotated (\\d+)\$" $text -> total annotated] || $total == 0} {
      fail "$file_name has no annotation of $kind"
    }
    if {$annotated != $total} {
      fail "$file_name: $annotated of $total $kind annotated"
    }
  }
  if {![regexp -line {^parasitics warnings (\d+)$} $text -> warnings] || $warnings > 0} {
    fail "$file_name: parasitics read with warnings or not at all"
  }

  # read the groups of the power report
  if {![regexp -line {^\s+Power\s+Power\s+Power\s+Power \(Watts\)$} $text]} {
    fail "$file_name has no power report in watts"
  }
  set number {([-+0-9.eE]+)}
  set sum 0.0
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    set found [regexp -all -inline -line "^$group\\s+$number\\s+$number\\s+$number\\s+$number\\s+\[0-9.\]+%\$" $text]
    if {[llength $found] != 5} {
      fail "$file_name has no $group group, or more than one"
    }
    set watts [lindex $found 4]
    if {![string is double -strict $watts]} {
      fail "$file_name: $group power $watts is not a number"
    }
    dict set report $group $watts
    if {$group ne "Total"} {
      set sum [expr {$sum + $watts}]
    }
  }
  set total [dict get $report Total]
  if {$total <= 0.0 || abs($sum - $total) > 1e-3 * $total} {
    fail "$file_name: groups add up to $sum W, not the total of $total W"
  }

  # take standard cells as the total without SRAMs and pads
  dict set report cells [expr {$total - [dict get $report Macro] - [dict get $report Pad]}]
  return $report
}
