# Idle and partial-load power ratios

# limits of the Lovebird-LRO specification, Sign-off targets
set limits {idle 0.15 partial 0.40}

if {[llength $argv] != 4} {
  puts "usage: tclsh power_ratio_check.tcl FULL PARTIAL IDLE SUMMARY"
  exit 2
}
lassign $argv full_file partial_file idle_file summary_file
set check_prefix "power check"
set check_verdict "POWER RATIO"
source [file join [file dirname [info script]] power_reports.tcl]

# read the three windows
set reports [dict create]
foreach {role file_name} [list full $full_file partial $partial_file idle $idle_file] {
  dict set reports $role [read_report $file_name]
}
lappend lines [format "%-8s %-9s %-17s %-22s %-10s %s" role window "window (ns)" "standard cells (mW)" "SRAMs (mW)" registers]
dict for {role report} $reports {
  lappend lines [format "%-8s %-9s %-17s %-22.3f %-10.3f %s" $role [dict get $report window] \
    "[dict get $report start]-[dict get $report end]" [expr {1e3 * [dict get $report cells]}] \
    [expr {1e3 * [dict get $report Macro]}] [dict get $report registers]]
}

# judge each ratio of standard-cell power against its limit
set full_cells [dict get $reports full cells]
if {$full_cells <= 0.0} {
  fail "full load has no standard-cell power"
}
set failures {}
foreach {role limit} $limits {
  set ratio [expr {[dict get $reports $role cells] / $full_cells}]
  set text [format "%s is %.1f%% of full load (limit %.0f%%)" $role [expr {100 * $ratio}] [expr {100 * $limit}]]
  if {$ratio > $limit} {
    lappend lines "power check: FAIL $role exceeds the limit: $text"
    lappend failures $role
  } else {
    lappend lines "power check: pass $text"
  }
}
lappend lines [expr {[llength $failures] ? "POWER RATIO FAIL" : "POWER RATIO PASS"}]
write_summary
exit [expr {[llength $failures] > 0}]
