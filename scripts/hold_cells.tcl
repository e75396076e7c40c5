# Hold cells by endpoint

set build_root $::env(BUILD_ROOT)
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "lro_top"}]
set reports $build_root/$level/reports
set classes {{input port} {scan input} {SRAM input} {slice input} {register data} {clock gate enable} {output port}}
set bins {{<0 -inf 0} {0-2 0 2} {2-4 2 4} {4-6 4 6} {6-8 6 8} {8-10 8 10} {10-15 10 15} {15-20 15 20} {>=20 20 inf}}
set own_mode {{input port} func {scan input} shift {SRAM input} func {slice input} func {register data} func
  {clock gate enable} func {output port} func}

# Stop with a reason
proc fail {text} {
  puts "hold cells: FAIL, $text"
  exit 1
}

# Tell the progress of the run
proc progress {text} {
  puts "hold cells: $text"
  flush stdout
}

# pick the level's classes and inputs
switch -- $level {
  lro_top {
    set level_name top
    set hold_bound 2500
    set inputs [list $build_root/lro_slice/views/lro_slice_FF.lib]
  }
  lro_slice {
    set level_name slice
    set hold_bound 900
    set classes [lsearch -all -inline -not -exact $classes {slice input}]
    set inputs {}
  }
  default {
    fail "unknown level $level, expected lro_slice or lro_top"
  }
}

# A lower bound can be given to see the check fail.
if {[info exists ::env(HOLD_BOUND)]} {
  set hold_bound $::env(HOLD_BOUND)
}

# Run one session for each mode, since a session holds one set of
# constraints, and join their results into one table.
if {![info exists ::env(MODE)]} {
  foreach variable {NUM_THREADS PLATFORM_DIR SLICES} {
    if {![info exists ::env($variable)]} {
      fail "$variable is not set"
    }
  }
  foreach input [list $build_root/$level/final.odb {*}$inputs constraints/${level}_func.sdc \
    constraints/${level}_shift.sdc] {
    if {![file exists $input]} {
      fail "no $input"
    }
  }
  file mkdir $reports
  set started [clock seconds]
  foreach mode {func shift} {
    set ::env(MODE) $mode
    file delete -force $reports/hold_cells_$mode.txt
    if {[catch {exec [info nameofexecutable] -no_init -no_splash -exit -threads $::env(NUM_THREADS) [info script] \
      >@ stdout 2>@ stderr}]} {
      fail "the $mode session stopped"
    }
  }

  # read the rows that each mode's session wrote
  set results [dict create]
  foreach mode {func shift} {
    set channel [open $reports/hold_cells_$mode.txt]
    foreach line [split [read $channel] \n] {
      if {[string match "row\t*" $line]} {
        set fields [lrange [split $line \t] 1 end]
        dict set results $mode [lindex $fields 0] $fields
      }
    }
    close $channel
    if {![dict exists $results $mode]} {
      fail "no rows in $reports/hold_cells_$mode.txt"
    }
  }

  # The classes come from the netlist alone, so both sessions must agree on them.
  foreach class $classes {
    if {[lrange [dict get $results func $class] 1 3] ne [lrange [dict get $results shift $class] 1 3]} {
      fail "the two sessions sort the hold cells of class $class differently"
    }
  }

  # write the table, then each class's worst path
  set lines {}
  set channel [open $reports/hold_cells_func.txt]
  set header [split [gets $channel] \t]
  close $channel
  lappend lines "Hold cells of the $level_name ($build_root/$level/final.odb) by the endpoint that they serve"
  lappend lines ""
  lappend lines "Hold slack at [lindex $header 1] on placement estimates of every net, with and without the hold cells;\
the extracted parasitics no longer fit once the cells are removed. [lindex $header 2] hold cells in all,\
a hold margin of [lindex $header 3] ps in the flow's repair. Each class is timed in its own mode, and shift\
mode holds the clock gates' test enables at 0 so that OpenSTA passes the clock through them, as flat timing\
does. The cells are removed only in the analysis session; the database file is not written."
  lappend lines ""
  lappend lines [format "%-17s %6s %9s %6s %-5s %-44s %8s %8s %7s %7s %8s" class cells endpoints mixed mode \
    "worst endpoint without the hold cells" without with missed margin median]
  set total 0
  foreach class $classes {
    set mode [dict get $own_mode $class]
    lassign [dict get $results $mode $class] name cells endpoints mixed worst without with missed margin median
    incr total $cells
    lappend lines [format "%-17s %6d %9d %6d %-5s %-44s %8s %8s %7s %7s %8s" $class $cells $endpoints $mixed $mode \
      $worst $without $with $missed $margin $median]
  }
  lappend lines [format "%-17s %6d" total $total]
  lappend lines "bound: at most $hold_bound hold cells in the $level_name"
  lappend lines ""
  lappend lines "Slack in ps. without, with: the worst endpoint's hold slack without and with the hold cells.\
missed: endpoints below 0 without the hold cells; margin: endpoints from 0 up to the margin without them;\
median: the class's median endpoint slack without them. mixed: hold cells that also reach endpoints of\
another class."
  lappend lines ""
  lappend lines "Both modes, worst endpoint of each class without and with the hold cells (ps):"
  lappend lines [format "%-17s %9s %9s %9s %9s" class "func w/o" "func with" "shift w/o" "shift with"]
  foreach class $classes {
    lassign [dict get $results func $class] name cells endpoints mixed worst func_without func_with
    lassign [dict get $results shift $class] name cells endpoints mixed worst shift_without shift_with
    lappend lines [format "%-17s %9s %9s %9s %9s" $class $func_without $func_with $shift_without $shift_with]
  }
  lappend lines ""
  lappend lines "Endpoints of each class by hold slack without the hold cells, in the class's own mode (ps):"
  lappend lines [format "%-17s %-5s[string repeat { %6s} [llength $bins]] %7s" class mode {*}[lmap bin $bins {lindex $bin 0}] \
    untimed]
  foreach class $classes {
    set mode [dict get $own_mode $class]
    set fields [dict get $results $mode $class]
    lappend lines [format "%-17s %-5s[string repeat { %6d} [llength $bins]] %7d" $class $mode {*}[lrange $fields 10 end-1]]
  }
  lappend lines "A bin holds the endpoints from its lower bound up to, but not including, its upper bound. untimed:\
endpoints with no hold check in the mode."
  lappend lines ""
  lappend lines "Hold cells of each class by cell:"
  foreach class $classes {
    set masters [lindex [dict get $results func $class] end]
    lappend lines [format "%-17s %s" $class [expr {$masters eq "" ? "-" : [join $masters ", "]}]]
  }
  lappend lines ""
  if {$level eq "lro_top"} {
    set level_text "A slice input is its own class: the register behind it sits inside the slice and is timed through\
the slice's model. The top holds no SRAM."
  } else {
    set level_text "The slice has no slice input class, and its SRAM inputs are checked at the SRAM's clock pin with\
the fakeram Liberty's hold times."
  }
  lappend lines "The hold cells are sorted in this order: a chain that starts at a functional input port (through\
buffers only) is an input port path; otherwise the class is that of the first kind of endpoint it reaches in the\
order scan input (SI of a scan flop, D of a lockup latch), SRAM input,[expr {$level eq "lro_top" ? " slice input," : ""}]\
register data (D), clock gate enable and output port. $level_text Each cell is traced forward through buffers, hold\
cells and gates to the endpoints that it delays."

  lappend lines ""
  foreach class $classes {
    set mode [dict get $own_mode $class]
    set channel [open $reports/hold_cells_$mode.txt]
    set text [read $channel]
    close $channel
    set marker "path of class $class\n"
    set start [string first $marker $text]
    if {$start >= 0} {
      set end [string first "path of class" $text [expr {$start + [string length $marker]}]]
      set end [expr {$end < 0 ? "end" : $end - 1}]
      lappend lines "Worst path of class $class without the hold cells, $mode mode:"
      lappend lines [string trimright [string range $text [expr {$start + [string length $marker]}] $end]]
      lappend lines ""
    }
  }

  set channel [open $reports/hold_cells.txt w]
  puts $channel [join $lines \n]
  close $channel
  puts [join [lrange $lines 0 [expr {[lsearch $lines "The hold cells are sorted*"] - 1}]] \n]
  progress "written to $reports/hold_cells.txt in [expr {[clock seconds] - $started}] s"

  # hold the count to the level's bound
  if {$total > $hold_bound} {
    fail "$total hold cells in the $level_name, above the bound of $hold_bound"
  }
  progress "$total hold cells in the $level_name, within the bound of $hold_bound"
  exit 0
}

# One mode: read the routed level at FF with the mode's constraints
set mode $::env(MODE)
set ::env(LEVEL) $level
set ::env(BUILD) $build_root/$level
set ::env(SDC) constraints/${level}_$mode.sdc
set ::env(CORNERS) FF
source flow/corners.tcl
progress "$mode: reading $build/final.odb"
read_db $build/final.odb
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set report_file $reports/hold_cells_$mode.txt

# Hold the clock gates' test enables at 0 in shift mode, as flat timing does.
# With a test enable at 1 OpenSTA drops the gate's rising clock arc, and every
# gated register would go untimed.
if {$mode eq "shift"} {
  suppress_message STA 1521
  set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
}

# Tell buffers from other cells by their Liberty function
set buffer_masters [dict create]
proc is_buffer {inst} {
  global buffer_masters
  set name [[$inst getMaster] getName]
  if {![dict exists $buffer_masters $name]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    dict set buffer_masters $name [expr {$cell ne "" && [$cell is_buffer]}]
  }
  return [dict get $buffer_masters $name]
}

# Find the signal net on one side of a cell
proc signal_net {inst output} {
  foreach iterm [$inst getITerms] {
    if {($output && [$iterm isOutputSignal]) || (!$output && [$iterm isInputSignal])} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Name the kind of endpoint at a cell input, or logic for a gate that the trace passes through
proc endpoint_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set master_name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    if {[string match fakeram* $master_name]} {
      return "SRAM input"
    }
    if {$master_name eq "lro_slice"} {
      return "slice input"
    }
    return unknown
  }
  if {![$master isSequential]} {
    return logic
  }
  if {[string match DLL* $master_name] && $pin eq "D"} {
    return [expr {[string match scan_lockup_* [$inst getName]] ? "scan input" : "register data"}]
  }
  switch -glob -- $master_name/$pin {
    SDF*/SI { return "scan input" }
    SDF*/D - DFF*/D { return "register data" }
    ICG*/ENA { return "clock gate enable" }
  }
  return unknown
}

# List the endpoints {kind pin} that a hold cell delays, through buffers and gates
proc served_endpoints {inst} {
  set found {}
  set visited [dict create]
  set pending [list [signal_net $inst 1]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list "output port" [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set kind [endpoint_kind $iterm]
      if {$kind eq "logic"} {
        lappend pending [signal_net [$iterm getInst] 1]
      } else {
        lappend found [list $kind [$iterm getName]]
      }
    }
  }
  return $found
}

# Name the functional input port at the start of a hold chain, through buffers only
proc chain_port {inst} {
  set net [signal_net $inst 0]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
        return [expr {[regexp {^(scan_|test_mode|clk_|rst_)} $port] ? "" : $port}]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return ""
    }
    set net [signal_net [$driver getInst] 0]
  }
  return ""
}

# Sort the hold cells by the endpoints that they serve
set hold_cells {}
foreach inst [$block getInsts] {
  set name [lindex [split [string map {\\/ _} [$inst getName]] /] end]
  if {[regexp {^hold[0-9]+$} $name] && [$inst getSourceType] eq "TIMING"} {
    lappend hold_cells $inst
  }
}
if {[llength $hold_cells] == 0} {
  fail "no hold cells (hold*) in $build/final.odb"
}
progress "$mode: tracing [llength $hold_cells] hold cells to their endpoints"
set class_cells [dict create]
set class_masters [dict create]
set class_mixed [dict create]
set class_endpoints [dict create]
set unknown {}
foreach inst $hold_cells {
  set endpoints [served_endpoints $inst]
  set kinds [lsort -unique [lmap endpoint $endpoints {lindex $endpoint 0}]]
  if {"unknown" in $kinds || [llength $endpoints] == 0} {
    lappend unknown "[$inst getName] reaches [expr {[llength $endpoints] ? $endpoints : "no endpoint"}]"
    continue
  }
  set port [chain_port $inst]
  if {$port ne "" && $kinds ne {{scan input}}} {
    set class {input port}
  } else {
    foreach class [lrange $classes 1 end] {
      if {$class in $kinds} {
        break
      }
    }
  }
  dict incr class_cells $class
  dict incr class_masters $class,[[$inst getMaster] getName]
  if {[llength $kinds] > 1} {
    dict incr class_mixed $class
  }
  foreach endpoint $endpoints {
    lassign $endpoint kind pin
    if {$class eq "input port" || $kind eq $class} {
      dict set class_endpoints $class $pin 1
    }
  }
}
if {[llength $unknown] > 0} {
  foreach line [lrange $unknown 0 19] {
    puts "  $line"
  }
  fail "[llength $unknown] hold cells reach an endpoint of no class"
}

# Read the hold slack of every endpoint of a class
proc endpoint_slacks {} {
  global class_endpoints
  set slacks [dict create]
  dict for {class pins} $class_endpoints {
    foreach pin [dict keys $pins] {
      set sta_pin [sta::find_pin $pin]
      if {$sta_pin eq "NULL" || $sta_pin eq ""} {
        fail "endpoint $pin not found in the timing graph"
      }
      set slack [get_property $sta_pin slack_min]
      dict set slacks $pin [expr {abs($slack) > 1e6 ? "unconstrained" : $slack}]
    }
  }
  return $slacks
}

# time with the hold cells
progress "$mode: timing with the hold cells at FF on placement estimates"
estimate_parasitics -placement
set with_worst [sta::worst_slack_cmd min]
set with [endpoint_slacks]

# Take the hold cells out of this session only, joining each one's loads to its input net
progress "$mode: removing the hold cells in this session; the database file is not written"
foreach inst $hold_cells {
  set input_net [signal_net $inst 0]
  set output_net [signal_net $inst 1]
  if {$input_net eq "NULL" || $output_net eq "NULL"} {
    fail "[$inst getName] is not connected on both sides"
  }
  if {[llength [$output_net getBTerms]] > 0} {
    fail "[$inst getName] drives a port, which this script cannot join to its input"
  }
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# time without them
progress "$mode: timing without the hold cells"
estimate_parasitics -placement
set without_worst [sta::worst_slack_cmd min]
set without [endpoint_slacks]

# Write one row a class with its worst endpoint, and that endpoint's path
set channel [open $report_file w]
puts $channel "hold cells\tFF\t[llength $hold_cells]\t$hold_margin"
puts $channel "worst hold slack of the mode: with the hold cells [format %.1f [sta::time_sta_ui $with_worst]] ps,\
without them [format %.1f [sta::time_sta_ui $without_worst]] ps"
close $channel
set paths {}
foreach class $classes {
  set cells [expr {[dict exists $class_cells $class] ? [dict get $class_cells $class] : 0}]
  set mixed [expr {[dict exists $class_mixed $class] ? [dict get $class_mixed $class] : 0}]
  set pins [expr {[dict exists $class_endpoints $class] ? [dict keys [dict get $class_endpoints $class]] : {}}]
  set worst -
  set worst_slack ""
  set missed 0
  set within 0
  set untimed 0
  set constrained {}
  set histogram [lrepeat [llength $bins] 0]
  foreach pin $pins {
    set slack [dict get $without $pin]
    if {$slack eq "unconstrained"} {
      incr untimed
      continue
    }
    lappend constrained $slack
    for {set index 0} {$index < [llength $bins]} {incr index} {
      lassign [lindex $bins $index] label low high
      if {$slack >= $low && $slack < $high} {
        lset histogram $index [expr {[lindex $histogram $index] + 1}]
        break
      }
    }
    if {$slack < 0} {
      incr missed
    } elseif {$slack < $hold_margin} {
      incr within
    }
    if {$worst_slack eq "" || $slack < $worst_slack} {
      set worst $pin
      set worst_slack $slack
    }
  }
  set without_text [expr {$worst_slack eq "" ? "-" : [format %.1f $worst_slack]}]
  set median -
  if {[llength $constrained] > 0} {
    set median [format %.1f [lindex [lsort -real $constrained] [expr {[llength $constrained] / 2}]]]
  }
  set with_text [expr {$worst eq "-" ? "-" : [dict get $with $worst]}]
  if {[string is double -strict $with_text]} {
    set with_text [format %.1f $with_text]
  }
  set channel [open $report_file a]
  set worst_name [string map {\\ {}} $worst]
  set masters {}
  foreach key [lsort [dict keys $class_masters $class,*]] {
    lappend masters "[lindex [split $key ,] 1] [dict get $class_masters $key]"
  }
  puts $channel [join [list row $class $cells [llength $pins] $mixed $worst_name $without_text $with_text $missed $within \
    $median {*}$histogram $untimed $masters] \t]
  close $channel
  if {$worst ne "-"} {
    lappend paths $class $worst
  }
}

# List each endpoint's slack without and with the hold cells
set channel [open $report_file a]
foreach class $classes {
  if {[dict exists $class_endpoints $class]} {
    foreach pin [lsort [dict keys [dict get $class_endpoints $class]]] {
      puts $channel [join [list endpoint $class [string map {\\ {}} $pin] [dict get $without $pin] [dict get $with $pin]] \t]
    }
  }
}
close $channel

# write each class's worst path
foreach {class pin} $paths {
  set channel [open $report_file a]
  puts $channel "path of class $class"
  close $channel
  report_checks -path_delay min -to [sta::find_pin $pin] -format full_clock_expanded -digits 1 >> $report_file
}
progress "$mode: done, rows in $report_file"
