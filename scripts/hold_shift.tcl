# Hold shift from repair to sign-off

set level $::env(LEVEL)
set build $::env(BUILD)
set started [clock seconds]

# Stop with a reason
proc fail {text} {
  puts "hold shift: FAIL, $text"
  flush stdout
  exit 1
}

# Tell the progress of the run
proc progress {text} {
  puts "hold shift: $text"
  flush stdout
}

# Turn a time in seconds into picoseconds, refusing anything else
proc picoseconds {value what} {
  if {![string is double -strict $value] || abs($value) > 1e-6} {
    fail "unparsed $what: $value"
  }
  return [format %.2f [expr {$value * 1e12}]]
}

# Run every session, then join their rows into the level's report
if {![info exists ::env(STAGE)]} {

  # check the environment and inputs
  foreach variable [concat NUM_THREADS PLATFORM_DIR [expr {$level eq "lro_top" ? "SLICES" : ""}]] {
    if {![info exists ::env($variable)]} {
      fail "$variable is not set"
    }
  }
  set signoff_parasitics [expr {[info exists ::env(SIGNOFF_PARASITICS)] ? $::env(SIGNOFF_PARASITICS) :
    "[file dirname $build]/signoff/$level/parasitics/FF.spef"}]
  set inputs [list $build/cts.odb $build/route_global.odb $build/route.odb $build/final.odb $signoff_parasitics \
    $::env(PLATFORM_DIR)/rcx_patterns.rules constraints/${level}_func.sdc constraints/${level}_shift.sdc]
  if {$level eq "lro_top"} {
    lappend inputs [file dirname $build]/lro_slice/views/lro_slice_FF.lib
  }
  foreach input $inputs {
    if {![file exists $input]} {
      fail "no $input"
    }
  }
  set work $build/hold_shift
  file mkdir $work $build/reports
  source flow/$level/settings.tcl
  set ::env(SIGNOFF_PARASITICS) $signoff_parasitics

  # Run one session for each stage and mode, two at a time, sharing the threads
  set threads [expr {max(1, $::env(NUM_THREADS) / 2)}]
  set sessions {}
  foreach stage {signoff routed global tree} {
    foreach mode {func shift} {
      lappend sessions $stage $mode
      file delete -force $work/${stage}_$mode.tsv
    }
  }
  set ::running 0
  set ::failed {}
  set ::session_seconds [dict create]
  proc session_output {channel name start} {
    if {[gets $channel line] >= 0} {
      puts "  $name: $line"
      flush stdout
      return
    }
    if {[eof $channel]} {
      fconfigure $channel -blocking 1
      if {[catch {close $channel}]} {
        lappend ::failed $name
      }
      dict set ::session_seconds $name [expr {[clock seconds] - $start}]
      progress "session $name ended after [expr {[clock seconds] - $start}] s"
      incr ::running -1
    }
  }
  foreach {stage mode} $sessions {
    while {$::running >= 2} {
      vwait ::running
    }
    set ::env(STAGE) $stage
    set ::env(MODE) $mode
    progress "starting session $stage $mode with $threads threads"
    set channel [open "|[list [info nameofexecutable] -no_init -no_splash -exit -threads $threads [info script]] 2>@1"]
    unset ::env(STAGE) ::env(MODE)
    fconfigure $channel -blocking 0 -buffering line
    fileevent $channel readable [list session_output $channel "$stage $mode" [clock seconds]]
    incr ::running
  }
  while {$::running > 0} {
    vwait ::running
  }
  if {[llength $::failed] > 0} {
    fail "sessions stopped: [join $::failed {, }]"
  }

  # read each session's rows: endpoint and parasitics to their fields
  set fields {kind slack start start_port same_leaf launch_clock capture_clock launch capture data margin other}
  set tables [dict create]
  foreach {stage mode} $sessions {
    set path $work/${stage}_$mode.tsv
    if {![file exists $path]} {
      fail "no $path"
    }
    set channel [open $path]
    set ended 0
    set count 0
    while {[gets $channel line] >= 0} {
      set items [split $line \t]
      switch [lindex $items 0] {
        row {
          if {[llength $items] != 15} {
            fail "unparsed row in $path: $line"
          }
          lassign $items - parasitics pin
          dict set tables $parasitics $mode $pin [dict create {*}[concat {*}[lmap name $fields value [lrange $items 3 end] {
            list $name $value
          }]]]
          incr count
        }
        end {
          set ended 1
          if {[lindex $items 1] != $count} {
            fail "$path ends after [lindex $items 1] rows, read $count"
          }
        }
        default {
          fail "unparsed line in $path: $line"
        }
      }
    }
    close $channel
    if {!$ended} {
      fail "$path has no end line"
    }
  }
  foreach parasitics {tree global_placement global_routing routed signoff} {
    foreach mode {func shift} {
      if {![dict exists $tables $parasitics $mode]} {
        fail "no rows for $parasitics in $mode mode"
      }
    }
  }

  # Sort the sign-off endpoints into classes, each timed in its own mode
  set class_order {{scan input, same leaf} {scan input, other leaf} {register data, same leaf}
    {register data, other leaf} {input port path} {SRAM input} {slice input} {clock gate enable} {output port} other}
  set endpoints [dict create]
  foreach mode {func shift} {
    dict for {pin row} [dict get $tables signoff $mode] {
      set kind [dict get $row kind]
      if {($kind eq "scan") != ($mode eq "shift")} {
        continue
      }
      if {[dict get $row start_port]} {
        set class {input port path}
      } else {
        switch -glob -- $kind {
          scan { set class "scan input, [expr {[dict get $row same_leaf] ? {same leaf} : {other leaf}}]" }
          data { set class "register data, [expr {[dict get $row same_leaf] ? {same leaf} : {other leaf}}]" }
          sram { set class {SRAM input} }
          slice { set class {slice input} }
          gate { set class {clock gate enable} }
          output { set class {output port} }
          default { set class other }
        }
      }
      dict set endpoints $pin [list $class $mode]
    }
  }
  if {[dict size $endpoints] == 0} {
    fail "no hold-checked endpoint at sign-off"
  }

  # Compare every endpoint's slack with sign-off; the netlists from global route on share their endpoints
  set shifts [dict create]
  set missing {}
  set records {}
  dict for {pin entry} $endpoints {
    lassign $entry class mode
    set signoff [dict get $tables signoff $mode $pin slack]
    set values [list $pin $class $mode]
    foreach parasitics {tree global_placement global_routing routed} {
      if {[dict exists $tables $parasitics $mode $pin]} {
        lappend values [dict get $tables $parasitics $mode $pin slack]
      } elseif {$parasitics eq "tree"} {
        lappend values -
      } else {
        lappend missing "$pin ($parasitics)"
        lappend values -
      }
    }
    lappend values $signoff
    lappend records $values
    lassign $values - - - tree placement routing routed
    dict lappend shifts $class,routing [expr {$signoff - $routing}]
    dict lappend shifts $class,routed [expr {$signoff - $routed}]
    dict lappend shifts $class,placement [expr {$signoff - $placement}]
    if {$tree ne "-"} {
      dict lappend shifts $class,tree [expr {$signoff - $tree}]
    }
    dict lappend shifts $class,signoff $signoff
  }
  if {[llength $missing] > 0} {
    fail "[llength $missing] sign-off endpoints have no slack at an earlier stage: [lrange $missing 0 4]"
  }

  # write the table of every endpoint
  set table_path $build/reports/hold_shift_endpoints.tsv
  set channel [open $table_path w]
  puts $channel [join {endpoint class mode tree global_placement global_routing routed signoff} \t]
  foreach values [lsort -index 0 $records] {
    puts $channel [join $values \t]
  }
  close $channel

  # worst, 1st percentile and median of a list
  proc spread {values} {
    if {[llength $values] == 0} {
      return {- - -}
    }
    set sorted [lsort -real $values]
    set count [llength $sorted]
    return [lmap index [list 0 [expr {int(floor(0.01 * ($count - 1)))}] [expr {($count - 1) / 2}]] {
      format %.1f [lindex $sorted $index]
    }]
  }

  set lines {}
  lappend lines "Hold shift of $level from the flow's repair stages to sign-off"
  lappend lines ""
  lappend lines "Hold slack at FF of every hold-checked endpoint, read in these sessions:"
  lappend lines "  tree: $build/cts.odb on placement estimates (the tree as built, before global route)"
  lappend lines "  global placement, global routing: $build/route_global.odb on placement estimates, then on the\
global routes restored from the database's guides"
  lappend lines "  routed: $build/route.odb with the flow's own extraction (rcx_patterns.rules, as the ECO reads it)"
  lappend lines "  sign-off: $build/final.odb with $signoff_parasitics"
  lappend lines "Scan inputs are timed with the shift constraints, every other endpoint with the func constraints.\
Shift is sign-off minus the earlier stage, in ps; a negative shift is a loss of hold slack."
  lappend lines ""
  lappend lines [format "%-27s %6s | %-20s | %-20s | %-20s | %8s %8s" class count "global route" "tree" \
    "routed (flow rcx)" worst median]
  lappend lines [format "%-27s %6s | %6s %6s %6s | %6s %6s %6s | %6s %6s %6s | %8s %8s" "" "" worst 1% median \
    worst 1% median worst 1% median sign-off sign-off]
  foreach class $class_order {
    if {![dict exists $shifts $class,signoff]} {
      continue
    }
    set count [llength [dict get $shifts $class,signoff]]
    set row [format "%-27s %6d" $class $count]
    foreach stage {routing tree routed} {
      lassign [spread [expr {[dict exists $shifts $class,$stage] ? [dict get $shifts $class,$stage] : {}}]] worst p1 median
      append row [format " | %6s %6s %6s" $worst $p1 $median]
    }
    lassign [spread [dict get $shifts $class,signoff]] worst - median
    append row [format " | %8s %8s" $worst $median]
    lappend lines $row
  }
  lappend lines ""
  set tree_missing [llength [lsearch -all -index 3 $records -]]
  lappend lines "Endpoints at sign-off: [llength $records], of which $tree_missing did not exist at the tree stage."
  lappend lines "Worst slack at each stage by class (ps):"
  lappend lines [format "%-27s %8s %8s %8s %8s %8s" class tree placement routing routed sign-off]
  foreach class $class_order {
    if {![dict exists $shifts $class,signoff]} {
      continue
    }
    set row [format "%-27s" $class]
    foreach column {3 4 5 6 7} {
      set values [lmap values $records {
        if {[lindex $values 1] ne $class || [lindex $values $column] eq "-"} continue
        lindex $values $column
      }]
      append row [format " %8s" [lindex [spread $values] 0]]
    }
    lappend lines $row
  }
  set others [lmap values $records {expr {[lindex $values 1] eq "other" ? [lindex $values 0] : [continue]}}]
  if {[llength $others] > 0} {
    lappend lines ""
    lappend lines "Endpoints of no listed class: [lrange $others 0 19]"
  }

  # Split a list of losses from global route to sign-off into clock and data
  proc split_losses {ranked} {
    upvar endpoints endpoints tables tables
    set lines [list [format "%-60s %-26s %7s %7s %7s %7s %7s %7s %7s  %s" endpoint class global sign-off shift launch \
      capture data check moved]]
    set paths {}
    foreach item $ranked {
      lassign $item pin shift
      lassign [dict get $endpoints $pin] class mode
      set before [dict get $tables global_routing $mode $pin]
      set after [dict get $tables signoff $mode $pin]
      set delta [dict create]
      foreach field {launch capture data margin other} {
        dict set delta $field [expr {[dict get $after $field] - [dict get $before $field]}]
      }
      set clock_move [expr {[dict get $delta launch] - [dict get $delta capture]}]
      set moved [expr {abs($clock_move) >= abs([dict get $delta data]) ? "clock" : "data"}]
      if {[dict get $before start] ne [dict get $after start]} {
        append moved ", new startpoint"
      }
      lappend lines [format "%-60s %-26s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f  %s" $pin $class \
        [dict get $before slack] [dict get $after slack] $shift [dict get $delta launch] [dict get $delta capture] \
        [dict get $delta data] [expr {-[dict get $delta margin] - [dict get $delta other]}] $moved]
      lappend paths "  $pin from [dict get $after start], launch clock [dict get $after launch_clock],\
capture clock [dict get $after capture_clock]"
    }
    return [concat $lines [list "" "Their sign-off startpoints and clock nets:"] $paths]
  }

  set ranked [lsort -real -index 1 [lmap values $records {
    list [lindex $values 0] [expr {[lindex $values 7] - [lindex $values 5]}]
  }]]
  lappend lines ""
  lappend lines "The 20 endpoints that lost most hold slack from global route to sign-off, each on its worst path\
at either stage. launch, capture: clock arrival at the launching and capturing clock pins; data: from the launch\
clock pin to the endpoint, and for an input port from the clock arrival at its input delay's reference pin;\
check: library hold plus uncertainty less reconvergence pessimism. Every column is sign-off minus global route,\
in ps."
  lappend lines {*}[split_losses [lrange $ranked 0 19]]

  # Repeat for the endpoints that end within the hold margin of the flow's repair
  set close [lmap item $ranked {
    expr {[dict get $tables signoff [lindex [dict get $endpoints [lindex $item 0]] 1] [lindex $item 0] slack] < $hold_margin ?
      $item : [continue]}
  }]
  lappend lines ""
  lappend lines "The 20 largest losses among the [llength $close] endpoints below the repair's hold margin\
($hold_margin ps) at sign-off, in the same columns:"
  lappend lines {*}[split_losses [lrange $close 0 19]]
  lappend lines ""
  lappend lines "Session times (s): [join [lmap {name seconds} $::session_seconds {string cat "$name $seconds"}] {, }]"
  lappend lines "Per-endpoint table: $table_path"

  set report $build/reports/hold_shift.txt
  set channel [open $report w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  progress "written to $report in [expr {[clock seconds] - $started}] s"
  exit 0
}

# One session: read a stage at FF with one mode's constraints
set stage $::env(STAGE)
set mode $::env(MODE)
set ::env(SDC) constraints/${level}_$mode.sdc
set ::env(CORNERS) FF
source flow/corners.tcl
set work $build/hold_shift
set database [dict get {tree cts.odb global route_global.odb routed route.odb signoff final.odb} $stage]
progress "$stage $mode: reading $build/$database"
read_db $build/$database
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]

# Hold the clock gates' test enables at 0 in shift mode, as flat timing does.
# With a test enable at 1 OpenSTA drops the gate's rising clock arc, and every
# gated register would go untimed.
if {$mode eq "shift"} {
  suppress_message STA 1521
  set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] \
    -filter "lib_pin_name == SE"]
}

# Name the kind of endpoint at a pin
proc endpoint_kind {pin} {
  if {[$pin is_top_level_port]} {
    return output
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set name [get_property $pin lib_pin_name]
  if {[string match fakeram* $master]} {
    return sram
  }
  if {$master eq "lro_slice"} {
    return slice
  }
  if {[string match DLL* $master] && $name eq "D"} {
    set instance [lindex [split [get_full_name $cell] /] end]
    return [expr {[string match scan_lockup_* $instance] ? "scan" : "data"}]
  }
  switch -glob -- $master/$name {
    SDF*/SI { return scan }
    SDF*/D - DFF*/D - DHL*/D { return data }
    ICG*/ENA { return gate }
  }
  return other:$master/$name
}

# Write a row for every endpoint with a hold check: slack, startpoint and the clock and data parts
set rows 0
proc write_rows {channel parasitics} {
  progress "$::stage $::mode: timing on $parasitics parasitics"
  set path_ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1]
  if {[llength $path_ends] == 0} {
    fail "no hold-checked endpoint on $parasitics parasitics"
  }
  foreach path_end $path_ends {
    set endpoint [get_property $path_end endpoint]
    set start [get_property $path_end startpoint]
    set start_port [$start is_top_level_port]
    set pins [[$path_end path] pins]
    set names [lmap pin $pins {get_full_name $pin}]

    # launch clock pin and its arrival, for a startpoint inside the block
    set launch_clock -
    set launch 0
    if {!$start_port} {
      set clock_pin [lindex $pins [expr {[lsearch -exact $names [get_full_name $start]] + 1}]]
      if {$clock_pin eq ""} {
        fail "no launch clock pin before [get_full_name $start]"
      }
      set launch_clock [get_full_name [get_nets -of_objects $clock_pin]]
      set vertex [lindex [$clock_pin vertices] 0]
      set launch [picoseconds [[sta::vertex_worst_arrival_path $vertex min] arrival] "launch clock arrival"]
    }
    set capture_clock -
    set capture_pin [get_property $path_end endpoint_clock_pin]
    if {$capture_pin ne "" && $capture_pin ne "NULL"} {
      set capture_clock [get_full_name [get_nets -of_objects $capture_pin]]
    }
    set same_leaf [expr {$launch_clock ne "-" && $launch_clock eq $capture_clock}]
    set slack [picoseconds [$path_end slack] slack]
    set arrival [picoseconds [$path_end data_arrival_time] "data arrival"]
    set required [picoseconds [$path_end data_required_time] "data required"]
    set capture [picoseconds [$path_end target_clk_delay] "capture clock arrival"]
    set margin [picoseconds [$path_end margin] "hold time"]
    set other [format %.2f [expr {$required - $capture - $margin}]]
    set data [format %.2f [expr {$arrival - $launch}]]
    puts $channel [join [list row $parasitics [get_full_name $endpoint] [endpoint_kind $endpoint] $slack \
      [get_full_name $start] $start_port $same_leaf $launch_clock $capture_clock $launch $capture $data $margin $other] \t]
    incr ::rows
  }
  progress "$::stage $::mode: [llength $path_ends] endpoints on $parasitics parasitics,\
worst [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
}

set channel [open $work/${stage}_$mode.tsv w]
switch $stage {
  tree {
    estimate_parasitics -placement
    write_rows $channel tree
  }
  global {
    estimate_parasitics -placement
    write_rows $channel global_placement

    # The global routes come back from the guides that the database keeps.
    if {![grt::have_routes]} {
      fail "$build/$database holds no global routes"
    }
    estimate_parasitics -global_routing
    write_rows $channel global_routing
  }
  routed {
    progress "$stage $mode: extracting the routed wires"
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $work/routed_$mode.spef
    read_spef -corner FF $work/routed_$mode.spef
    write_rows $channel routed
  }
  signoff {
    progress "$stage $mode: reading $::env(SIGNOFF_PARASITICS)"
    read_spef -corner FF $::env(SIGNOFF_PARASITICS)
    utl::teeStringBegin
    report_parasitic_annotation
    set annotation [utl::teeStringEnd]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
      fail "unparsed parasitic annotation report: $annotation"
    }
    progress "$stage $mode: $unannotated drivers without sign-off parasitics"
    write_rows $channel signoff
  }
}
puts $channel "end\t$rows"
close $channel
progress "$stage $mode: done, $rows rows"
