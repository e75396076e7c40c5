# Power of the workload spans against full load

if {[llength $argv] < 4} {
  puts "usage: tclsh power_windows_table.tcl SUMMARY PEAK_WINDOW REPORT..."
  exit 2
}
set argv [lassign $argv summary_file peak_window]
set check_prefix "power windows"
set check_verdict "POWER WINDOWS"
source [file join [file dirname [info script]] power_reports.tcl]

# tabulate the windows
set reports {}
foreach file_name $argv {
  set report [read_report $file_name]
  dict set reports [dict get $report window] [dict create span [dict get $report start]-[dict get $report end] \
    cells [expr {1000.0 * [dict get $report cells]}] clock [expr {1000.0 * [dict get $report Clock]}] \
    srams [expr {1000.0 * [dict get $report Macro]}] total [expr {1000.0 * [dict get $report Total]}] \
    registers [dict get $report registers]]
}
if {![dict exists $reports $peak_window]} {
  fail "no report of the $peak_window window"
}
lappend lines [format "%-16s %-13s %-20s %-10s %-11s %-10s %s" window "window (ns)" "standard cells (mW)" \
  "clock (mW)" "SRAMs (mW)" "total (mW)" registers]
dict for {window report} $reports {
  lappend lines [format "%-16s %-13s %-20.3f %-10.3f %-11.3f %-10.3f %s" $window [dict get $report span] \
    [dict get $report cells] [dict get $report clock] [dict get $report srams] [dict get $report total] \
    [dict get $report registers]]
}

# The IR analysis takes its power from the peak window, so every other
# window must lie below it in standard cells, SRAMs and the total.
set higher {}
foreach {key label} {cells {standard cells} srams SRAMs total total} {
  set peak [dict get $reports $peak_window $key]
  dict for {window report} $reports {
    if {$window ne $peak_window && [dict get $report $key] > $peak} {
      lappend higher [format "%s %.3f mW in %s over %.3f mW in %s" $label [dict get $report $key] $window $peak \
        $peak_window]
    }
  }
}
if {[llength $higher] > 0} {
  fail "$peak_window is not the peak: [join $higher {, }]"
}
lappend lines "power windows: pass $peak_window is the highest in standard cells, SRAMs and total" "POWER WINDOWS PASS"
write_summary
