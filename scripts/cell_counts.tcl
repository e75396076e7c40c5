# Cell counts of the routed levels

set build_root $::env(BUILD_ROOT)
set levels {lro_slice lro_top}
set table_file $build_root/cell_counts.txt
set failures {}

# Stop with a reason
proc fail {text} {
  puts "cell counts: FAIL, $text"
  exit 1
}

# Read the lines of a flow log or report; fail when it is missing
proc report_lines {file} {
  if {![file exists $file]} {
    fail "no $file to compare with"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return [split $text \n]
}

# Read the count that a pattern finds in a flow log or report; fail when it is missing
proc logged_count {file pattern} {
  set text [join [report_lines $file] \n]
  set total 0
  set found 0
  foreach {line count} [regexp -all -inline -line $pattern $text] {
    incr total $count
    incr found
  }
  if {$found == 0} {
    fail "no line matching '$pattern' in $file"
  }
  return $total
}

# Sum the hold cells that the tree stage counted by name after its repair.
# The resizer's own count there undercounts: 219 for the 717 cells of one
# slice build.
proc tree_hold_count {file} {
  set text [join [report_lines $file] \n]
  if {![regexp -line {^cts: hold cells(.*)$} $text -> pairs] || [llength $pairs] % 2 != 0} {
    fail "no hold cell count of the tree stage in $file"
  }
  set total 0
  foreach {master count} $pairs {
    if {![string is integer -strict $count]} {
      fail "unparsed hold cell count '$master $count' in $file"
    }
    incr total $count
  }
  return $total
}

# Sum the resizer's hold insertions in a log, which may have found nothing to repair
proc repair_hold_count {file} {
  set text [join [report_lines $file] \n]
  if {![regexp {RSZ-003[23]\]} $text]} {
    fail "no hold repair result in $file"
  }
  set total 0
  foreach {line count} [regexp -all -inline -line {RSZ-0032\] Inserted ([0-9]+) hold buffers} $text] {
    incr total $count
  }
  return $total
}

# Rows of the table: class, subclass and the names or masters that select them
set rows {
  logic synthesis {netlist cells, RTL clock gates included}
  logic tie {TIEHI*, TIELO*}
  hold hold {hold* (repair_timing -hold)}
  {clock tree} tree {clkbuf_* (clock_tree_synthesis)}
  {clock tree} load {clkload* (clock_tree_synthesis dummy loads)}
  {clock tree} delay {delaybuf_* (clock_tree_synthesis insertion delay)}
  {clock tree} balance {clkbal_*, clkreg_*, clksplit_* (clock balance)}
  {clock tree} clock_wire {wire*, max_length* on clock nets (repair_clock_nets)}
  repair port {input*, output* (buffer_ports)}
  repair placement {place* (timing-driven global placement)}
  repair design {wire*, load_slew*, max_length* on signal nets (repair_design)}
  repair setup {rebuffer*, clone*, split* (repair_timing -setup)}
  repair lockup {scan_lockup_* (scan stitching lockup latches)}
  macro sram {fakeram*}
  macro slice {lro_slice}
  excluded fill {FILLER*, FILLERxp5*, DECAP*}
  excluded tap {TAPCELL* (taps and row-end caps)}
}
set kept_classes {logic hold {clock tree} repair}

# Sort every instance of one level into a row
proc count_level {level block} {
  global counts masters other
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set name [lindex [split [string map {\\/ _} [$inst getName]] /] end]
    set row ""

    # physical-only cells by master
    if {[string match FILLER* $master_name] || [string match DECAP* $master_name]} {
      set row fill
    } elseif {[string match TAPCELL* $master_name]} {
      set row tap
    } elseif {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW BLOCK}} {
      set row ""
    } elseif {[$master isBlock]} {
      if {[string match fakeram* $master_name]} {
        set row sram
      } elseif {$master_name eq "lro_slice"} {
        set row slice
      }
    } elseif {[string match TIE* $master_name]} {
      set row tie
    } elseif {[regexp {^hold[0-9]+$} $name]} {
      if {[regexp {^(BUF|HB)} $master_name]} {
        set row hold
      }
    } elseif {[regexp {^clkbuf_} $name]} {
      set row tree
    } elseif {[regexp {^clkload[0-9]+$} $name]} {
      set row load
    } elseif {[regexp {^delaybuf_} $name]} {
      set row delay
    } elseif {[regexp {^(clkbal|clkreg|clksplit)_} $name]} {
      set row balance
    } elseif {[regexp {^(wire|max_length|load_slew)[0-9]+$} $name]} {
      set row design
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set row clock_wire
        }
      }
    } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
      set row port
    } elseif {[regexp {^place[0-9]+$} $name]} {
      set row placement
    } elseif {[regexp {^(rebuffer|clone|split)[0-9]+$} $name]} {
      set row setup
    } elseif {[regexp {^scan_lockup_} $name]} {
      set row lockup
    } elseif {[$inst getSourceType] eq "NONE"} {
      set row synthesis
    }

    if {$row eq ""} {
      dict lappend other $level "[$inst getName] ($master_name, [$inst getSourceType])"
      continue
    }
    dict incr counts $level,$row
    dict incr masters $level,$row,$master_name
  }
}

# Read and count each level
set counts [dict create]
set masters [dict create]
set other [dict create]
foreach level $levels {
  set database $build_root/$level/final.odb
  if {![file exists $database]} {
    fail "no routed database $database"
  }
  puts "cell counts: reading $database"
  set db [odb::dbDatabase_create]
  odb::read_db $db $database
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $level} {
    fail "$database holds [$block getName], not $level"
  }
  count_level $level $block
  odb::dbDatabase_destroy $db
}

# Stop on any cell that no row takes
if {[dict size $other] > 0} {
  dict for {level names} $other {
    puts "cell counts: $level has [llength $names] cells of no class:"
    foreach name [lrange $names 0 49] {
      puts "  $name"
    }
  }
  fail "cells of no class"
}

# Sum the kept cells of a level, a class at a time
proc count {level row} {
  global counts
  return [expr {[dict exists $counts $level,$row] ? [dict get $counts $level,$row] : 0}]
}
set standard [dict create]
foreach level $levels {
  set total 0
  foreach {class row text} $rows {
    if {$class in $kept_classes} {
      incr total [count $level $row]
    }
  }
  dict set standard $level $total
}

# Write the table
set lines {}
lappend lines "Cell counts of the routed levels ($build_root), fill and tap cells left out"
lappend lines ""
set slices [expr {[info exists ::env(SLICES)] ? $::env(SLICES) : 8}]
lappend lines [format "%-11s %-64s %10s %10s %12s" class "subclass (names or masters)" lro_slice lro_top "$slices slices+top"]
foreach {class row text} $rows {
  if {$row eq "sram"} {
    set slice_cells [dict get $standard lro_slice]
    set top_cells [dict get $standard lro_top]
    lappend lines [format "%-11s %-64s %10d %10d %12d" "standard" "cells, the classes above" \
      $slice_cells $top_cells [expr {$slices * $slice_cells + $top_cells}]]
  }
  set slice_cells [count lro_slice $row]
  set top_cells [count lro_top $row]
  lappend lines [format "%-11s %-64s %10d %10d %12d" $class $text $slice_cells $top_cells \
    [expr {$slices * $slice_cells + $top_cells}]]
}

# Total the eight slices and the top against the budget
set budget 214000
set slice_cells [dict get $standard lro_slice]
set top_cells [dict get $standard lro_top]
set total [expr {$slices * $slice_cells + $top_cells}]
set without_hold [expr {$slices * ($slice_cells - [count lro_slice hold]) + $top_cells - [count lro_top hold]}]
set srams [expr {$slices * [count lro_slice sram] + [count lro_top sram]}]
lappend lines ""
lappend lines [format "standard cells, %d slices and the top: %d x %d + %d = %d, against about %d (%+.1f%%)" \
  $slices $slices $slice_cells $top_cells $total $budget [expr {100.0 * ($total - $budget) / $budget}]]
lappend lines [format "the same without hold cells: %d (%+.1f%%)" $without_hold \
  [expr {100.0 * ($without_hold - $budget) / $budget}]]
lappend lines [format "SRAMs: %d x %d + %d = %d, against 40" $slices [count lro_slice sram] [count lro_top sram] $srams]
if {[count lro_top slice] != $slices} {
  lappend failures "the top places [count lro_top slice] slices, not $slices"
}

# List the masters that were left out
lappend lines ""
lappend lines "Masters left out (physical only, no logic function):"
foreach level $levels {
  foreach row {fill tap} {
    set names {}
    dict for {key value} $masters {
      lassign [split $key ,] key_level key_row master
      if {$key_level eq $level && $key_row eq $row} {
        lappend names "$master $value"
      }
    }
    lappend lines "  $level $row: [join [lsort $names] {, }]"
  }
}

# Compare the hold cells with the repair's own counts in the flow logs
lappend lines ""
lappend lines "Cross-checks with the flow's logs and reports:"
foreach level $levels {
  set logs $build_root/$level/logs
  set tree [tree_hold_count $logs/cts.log]
  set route [repair_hold_count $logs/route_global.log]
  set eco [logged_count $logs/eco_hold.log {eco: ([0-9]+) hold cells added}]
  set counted [count $level hold]
  set logged [expr {$tree + $route + $eco}]
  set agree [expr {$logged == $counted}]
  lappend lines "  $level hold cells: logs $tree at the tree stage + $route at global route + $eco in the ECO = $logged,\
database $counted: [expr {$agree ? "agree" : "DIFFER"}]"
  if {!$agree} {
    lappend failures "$level hold cells differ from the logs"
  }
}

# Compare synthesis gates and macros with the synthesis report; only its buffers may go
foreach level $levels {
  set report $build_root/$level/reports/synth_stat.txt
  set lines_of_report [report_lines $report]
  set last [lsearch -all -regexp $lines_of_report {^\s+[0-9]+\s+\S+\s+cells$}]
  if {[llength $last] == 0} {
    fail "no cell total in $report"
  }
  set synthesized [dict create]
  foreach line [lrange $lines_of_report [expr {[lindex $last end] + 1}] end] {
    if {![regexp {^\s+([0-9]+)\s+\S+\s+(\S+)$} $line -> number cell] || $cell eq "submodules"} {
      break
    }
    dict set synthesized $cell $number
  }
  set synthesis_gates 0
  set synthesis_buffers 0
  set synthesis_macros 0
  dict for {cell number} $synthesized {
    if {[string match fakeram* $cell] || $cell eq "lro_slice"} {
      incr synthesis_macros $number
    } elseif {[string match BUF* $cell]} {
      incr synthesis_buffers $number
    } elseif {![string match TIE* $cell]} {
      incr synthesis_gates $number
    }
  }
  set kept_buffers 0
  dict for {key value} $masters {
    lassign [split $key ,] key_level key_row master
    if {$key_level eq $level && $key_row eq "synthesis" && [string match BUF* $master]} {
      incr kept_buffers $value
    }
  }
  set gates [expr {[count $level synthesis] - $kept_buffers}]
  set macros [expr {[count $level sram] + [count $level slice]}]
  set agree [expr {$gates == $synthesis_gates && $macros == $synthesis_macros}]
  lappend lines "  $level synthesis: gates other than buffers and ties $synthesis_gates in the report, $gates in the database;\
macros $synthesis_macros and $macros: [expr {$agree ? "agree" : "DIFFER"}];\
[expr {$synthesis_buffers - $kept_buffers}] of $synthesis_buffers buffers removed by placement repair"
  if {!$agree} {
    lappend failures "$level synthesis gates or macros differ from $report"
  }
}

# Compare the lockup latches with the scan chain report
foreach level $levels {
  set report $build_root/$level/reports/scan_chains.txt
  set rows [report_lines $report]
  set header [lindex $rows 0]
  set listed 0
  if {[lsearch -exact $header lockups] >= 0} {
    foreach line [lrange $rows 1 end] {
      if {![regexp {^[0-9]+\s} $line]} {
        break
      }
      incr listed [lindex $line [lsearch -exact $header lockups]]
    }
  }
  set agree [expr {$listed == [count $level lockup]}]
  lappend lines "  $level lockup latches: $listed in the chain report, [count $level lockup] in the database:\
[expr {$agree ? "agree" : "DIFFER"}]"
  if {!$agree} {
    lappend failures "$level lockup latches differ from $report"
  }
}

# Print and write the table with its verdict
if {[llength $failures] == 0} {
  lappend lines "" "cell counts: PASS, every cell classified and every cross-check agrees"
} else {
  lappend lines "" "cell counts: FAIL, [join $failures {; }]"
}
set channel [open $table_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "cell counts: table written to $table_file"
exit [expr {[llength $failures] > 0}]
