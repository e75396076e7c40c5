# Flat timing of the top with its slices

set build_root $::env(BUILD_ROOT)
set mode $::env(MODE)
set corner $::env(CORNER)
set title "flat $mode $corner"
set reports [expr {[info exists ::env(FLAT_REPORTS)] ? $::env(FLAT_REPORTS) : "$build_root/lro_top/reports"}]
file mkdir $reports
set report_file $reports/flat_${mode}_$corner.txt
file delete -force $report_file

# Print the summary, put it at the head of the report and stop
proc finish {verdict text} {
  global title report_file
  set summary "$title: $verdict $text"
  set body ""
  if {[file exists $report_file]} {
    set channel [open $report_file]
    set body [read $channel]
    close $channel
  }
  set channel [open $report_file w]
  puts $channel $summary\n$body
  close $channel
  puts $summary
  exit [expr {$verdict in {PASS ESTIMATED} ? 0 : 1}]
}

# Tell the progress of the run
proc progress {text} {
  global title
  puts "$title: $text"
  flush stdout
}

# Escape the brackets of a generate block name for a pattern
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Add a line to the report
proc note {text} {
  global report_file
  set channel [open $report_file a]
  puts $channel $text
  close $channel
}

if {$mode ni {func shift} || $corner ni {SS FF}} {
  finish FAIL "MODE must be func or shift and CORNER SS or FF"
}

# Parasitics estimated from placement (estimate_parasitics -spef_file, written as
# estimated.spef beside each level's netlist) serve only to bring this script
# up before the levels are routed, so such a run never reports a pass.
set parasitics [expr {[info exists ::env(FLAT_PARASITICS)] ? $::env(FLAT_PARASITICS) : "extracted"}]
if {$parasitics ni {extracted estimated}} {
  finish FAIL "FLAT_PARASITICS must be extracted or estimated"
}
set spef_name [dict get {extracted final.spef estimated estimated.spef} $parasitics]
if {$parasitics eq "estimated"} {
  note "ESTIMATED PARASITICS FROM PLACEMENT: development figures, not a sign-off result"
}

# list one corner of the kit and the SRAMs, both netlists and parasitics, and the top constraints
source flow/lro_slice/settings.tcl
set kit_lib $::env(PLATFORM_DIR)/lib/NLDM
set liberty_files {}
foreach vt {LVT RVT SLVT} {
  lappend liberty_files $kit_lib/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  lappend liberty_files $kit_lib/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  lappend liberty_files $kit_lib/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  lappend liberty_files $kit_lib/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  lappend liberty_files $kit_lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach lib $macro_libs {
  lappend liberty_files [string map [list CORNER $corner] $lib]
}
set slice_netlist $build_root/lro_slice/final.v
set top_netlist $build_root/lro_top/final.v
set slice_spef $build_root/lro_slice/$spef_name
set top_spef $build_root/lro_top/$spef_name
# The top's routed ECO times the top before its hold repair: its netlist and
# extraction of that stage stand in for the final ones.
if {[info exists ::env(FLAT_TOP_NETLIST)]} {
  set top_netlist $::env(FLAT_TOP_NETLIST)
  set top_spef $::env(FLAT_TOP_SPEF)
}
set sdc constraints/lro_top_$mode.sdc
set slice_sdc constraints/lro_slice_$mode.sdc

# check that every input is there
set missing {}
foreach file [list {*}$liberty_files $slice_netlist $top_netlist $slice_spef $top_spef $sdc $slice_sdc] {
  if {![file isfile $file] || [file size $file] == 0} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  finish FAIL "missing input: [join $missing {, }]"
}

# Only the top constraints are read, so the slice constraints of the mode must
# hold no exception that flat timing would then leave out.
set channel [open $slice_sdc]
set slice_exceptions [regexp -all -inline -line \
  {^\s*(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing|set_clock_groups|create_generated_clock)\M.*$} \
  [read $channel]]
close $channel
if {[llength $slice_exceptions] > 0} {
  finish FAIL "the slice constraints hold an exception that flat timing does not read: [lindex $slice_exceptions 0]"
}

# check that each parasitics file belongs to its level
foreach {spef level} [list $slice_spef lro_slice $top_spef lro_top] {
  set channel [open $spef]
  set header [read $channel 2000]
  close $channel
  if {![regexp {\*DESIGN\s+"([^"]*)"} $header -> design] || $design ne $level} {
    finish FAIL "$spef is not the parasitics of $level"
  }
}
note "mode $mode, corner $corner, $parasitics parasitics"
foreach file [list $slice_netlist $slice_spef $top_netlist $top_spef $sdc] {
  note "  read [file normalize $file] ([clock format [file mtime $file] -format {%Y-%m-%d %H:%M}])"
}

# read the cells; the kit's output-pin timing groups carry no arcs that matter here
progress "reading the $corner cells"
suppress_msg 1212
foreach file $liberty_files {
  read_liberty $file
}

# Link the top with the slice module from the slice's own netlist. Physical
# cells (taps, fill) have no Liberty and stay black boxes without pins.
progress "linking lro_top"
read_verilog $slice_netlist
read_verilog $top_netlist
link_design lro_top
set unlinked {}
set leaf_count 0
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} continue
  incr leaf_count
  if {[get_property $inst liberty_cell] eq "NULL" && [llength [get_pins -quiet -of_objects $inst]] > 0} {
    lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
  }
}
if {[llength $unlinked] > 0} {
  finish FAIL "[llength $unlinked] connected cells without timing data, first [lindex $unlinked 0]"
}

# find the slices, each a module from the slice netlist
set slices [get_cells -quiet -filter "ref_name == lro_slice" *]
set slice_names [lsort -dictionary [lmap slice $slices { get_full_name $slice }]]
set expected [expr {[info exists ::env(SLICES)] ? $::env(SLICES) : [llength $slices]}]
if {[llength $slices] == 0 || [llength $slices] != $expected} {
  finish FAIL "found [llength $slices] slice instances, expected $expected"
}
foreach slice $slices {
  if {![get_property $slice is_hierarchical]} {
    finish FAIL "[get_full_name $slice] is a leaf cell, not the slice netlist"
  }
}
note "netlist: $leaf_count leaf cells, [llength $slices] slices"

# Read the constraints with the tree built, so that the port budgets count from
# the propagated clocks, and stop on any object that they fail to find.
progress "reading $sdc"
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} error]
set sdc_messages [sta::redirect_string_end]
if {$failed} {
  finish FAIL "constraints: $error"
}
set not_found [regexp -all -inline -line {^.*not found.*$} $sdc_messages]
if {[llength $not_found] > 0} {
  finish FAIL "constraints match nothing: [lindex $not_found 0]"
}
foreach line [regexp -all -inline -line {^Warning.*$} $sdc_messages] {
  note "  constraints: $line"
}
set_propagated_clock [all_clocks]

# OpenSTA drops the rising clock arc of an ICG whose test enable is held at 1,
# because a conditional arc of the kit's Liberty then applies, so every gated
# register would go untimed in shift mode. Hold the gates' test enables at 0
# instead, so that the clock passes every gate. Their enables are then timed
# too, which only adds checks.
if {$mode eq "shift"} {
  suppress_msg 1521
  set test_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == SE"]
  set_case_analysis 0 $test_enables
  note "shift mode: test enables of [llength $test_enables] clock gates held at 0 for OpenSTA, so that they pass the clock"
}

# read the parasitics of the top, then of every slice into its instance
progress "reading the $parasitics parasitics"
sta::redirect_string_begin
set failed [catch {
  read_spef $top_spef
  foreach name $slice_names {
    read_spef -path $name $slice_spef
  }
} error]
set spef_messages [sta::redirect_string_end]
if {$failed} {
  finish FAIL "parasitics: $error"
}
set spef_warnings [regexp -all -inline -line {^Warning.*$} $spef_messages]
note "parasitics: [llength $spef_warnings] warnings while reading"
foreach line [lrange $spef_warnings 0 9] {
  note "  $line"
}

# Count the drivers without parasitics. A driver with no load (a tree's dummy
# load, an unused SRAM output) has no wire and needs none.
progress "checking the annotation"
set annotation_file $reports/flat_annotation_${mode}_$corner.txt
report_parasitic_annotation -report_unannotated > $annotation_file
set channel [open $annotation_file]
set section ""
set sections {}
set counts {}
foreach line [split [read $channel] \n] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line -> section]} {
    lappend sections $section
    continue
  }
  if {$line eq "" || ($section eq "partially unannotated" && [regexp {^  \S} $line])} continue
  if {![regexp {^ (\S.*)$} $line -> name] || $section eq ""} {
    finish FAIL "unexpected line in $annotation_file: $line"
  }
  set scope top
  foreach slice_name $slice_names {
    if {[string first [escaped $slice_name]/ $name] == 0} {
      set scope $slice_name
    }
  }
  if {$section eq "unannotated"} {
    set driver [sta::find_pin [string map {\\ ""} $name]]
    if {$driver eq "NULL"} {
      finish FAIL "unannotated driver $name not found in the netlist"
    }
    set loads 0
    foreach vertex [$driver vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
          incr loads
        }
      }
      $edges finish
    }
    if {$loads == 0} {
      dict incr counts "$scope no load"
      continue
    }
  }
  dict incr counts "$scope $section"
}
close $channel
if {$sections ne {unannotated {partially unannotated}}} {
  finish FAIL "$annotation_file lacks a count of unannotated drivers"
}
set bad_drivers 0
foreach scope [list top {*}$slice_names] {
  set line "  $scope:"
  foreach kind {unannotated {partially unannotated} {no load}} {
    set count [expr {[dict exists $counts "$scope $kind"] ? [dict get $counts "$scope $kind"] : 0}]
    append line " $count $kind,"
    if {$kind ne "no load"} {
      incr bad_drivers $count
    }
  }
  note [string trimright $line ,]
}
if {$bad_drivers > 0 || [llength $spef_warnings] > 0} {
  finish FAIL "parasitics incomplete: $bad_drivers loaded drivers unannotated or partly annotated,\
    [llength $spef_warnings] read warnings, see $annotation_file"
}

# check that every endpoint is constrained and clocked
check_setup -verbose > $reports/flat_check_${mode}_$corner.txt
set channel [open $reports/flat_check_${mode}_$corner.txt]
set setup_issues [string trim [read $channel]]
close $channel
if {$setup_issues ne ""} {
  finish FAIL "constraints incomplete: [lindex [split $setup_issues \n] 0]"
}

# worst and total negative slack
progress "timing"
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e12}]
if {abs($setup_wns) > 1e6 || abs($hold_wns) > 1e6} {
  finish FAIL "no constrained path found"
}
note [format "setup WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
note [format "hold WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]

# Late clock arrival at every register and SRAM, by clock and level, in the
# manner of the per-level clock report
progress "measuring the clock arrivals"
set arrivals {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      continue
    }
    set arrival [expr {[$path arrival] * 1e12}]
    set group top
    set name [get_full_name $pin]
    foreach slice_name $slice_names {
      if {[string first $slice_name/ $name] == 0} {
        set group $slice_name
      }
    }
    dict lappend arrivals "$clock_name $group" $arrival
    dict lappend arrivals "$clock_name all" $arrival
  }
}

# Summarize a list of arrivals as count, min, mean, max and spread
proc spread {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# Report insertion delay and skew at the registers, and at each slice's clock
# pin, taken at the first cells inside it.
note "\nclock insertion delay at the registers, late rising arrival (ps)"
note [format "  %-8s %-20s %7s %8s %8s %8s %8s %8s %8s" clock group sinks min mean max skew "pin" "inside"]
set keys {}
foreach clock [all_clocks] {
  foreach group [list top {*}$slice_names all] {
    if {[dict exists $arrivals "[get_name $clock] $group"]} {
      lappend keys [list [get_name $clock] $group]
    }
  }
}
foreach key $keys {
  lassign $key clock_name group
  lassign [spread [dict get $arrivals "$clock_name $group"]] count low mean high skew
  set line [format "  %-8s %-20s %7d %8.1f %8.1f %8.1f %8.1f" $clock_name $group $count $low $mean $high $skew]
  if {$group in $slice_names} {
    set pin_arrivals {}
    foreach pin [get_pins -of_objects [get_nets [escaped $group]/clk_core]] {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
      if {$path ne "NULL"} {
        lappend pin_arrivals [expr {[$path arrival] * 1e12}]
      }
    }
    if {[llength $pin_arrivals] == 0} {
      finish FAIL "no clock arrival inside the clock pin of $group"
    }
    set pin_arrival [tcl::mathfunc::min {*}$pin_arrivals]
    dict set slice_pin $group $pin_arrival
    append line [format " %8.1f %8.1f" $pin_arrival [expr {$mean - $pin_arrival}]]
  }
  note $line
}
foreach group [list top {*}$slice_names] {
  if {![dict exists $arrivals "clk_core $group"]} {
    finish FAIL "no register of $group is clocked by clk_core"
  }
}
set register_count [llength [dict get $arrivals "clk_core all"]]
set register_skew [lindex [spread [dict get $arrivals "clk_core all"]] end]
set pin_skew [lindex [spread [dict values $slice_pin]] end]
note [format "  clk_core skew between the slices' clock pins %.1f ps" $pin_skew]
note "  pin: arrival at the first cells inside a slice's clock pin; inside: register mean less pin"

# The port budgets count from the register nearest the mean of every
# register, slices included, which a top timed with slice models does not see.
foreach {key pin} [array get ::clock_arrival::chosen] {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  note [format "  port budgets of %s count from %s, %.1f ps late arrival" [lindex [split $key ,] 0] \
    [lindex [split $key ,] 1] [expr {[$path arrival] * 1e12}]]
}

# list the slices' pins, without their clock, to find the paths across the boundary
set slice_inputs {}
set slice_outputs {}
foreach slice $slices {
  foreach pin [get_pins -of_objects $slice] {
    if {[string match */clk_core [get_full_name $pin]]} continue
    if {[get_property $pin direction] eq "input"} {
      lappend slice_inputs $pin
    } else {
      lappend slice_outputs $pin
    }
  }
}

# Follow a clock net back through buffers to the enable of the gate that drives it
proc gate_enable {net} {
  for {set step 0} {$step < 20} {incr step} {
    set inst ""
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        set inst [escaped [get_full_name [$pin instance]]]
      }
    }
    if {$inst eq ""} {
      return ""
    }
    set enable [get_pins -quiet $inst/ENA]
    if {$enable ne ""} {
      return $enable
    }
    set input [get_pins -quiet $inst/A]
    if {$input eq ""} {
      return ""
    }
    set net [get_nets -of_objects $input]
  }
  return ""
}

# Find the enables of the gates in front of the slices' clock pins. Each is
# decided from slice status across the boundary within one cycle.
set gate_enables {}
foreach slice $slices {
  set hierarchical_pin [get_pins [escaped [get_full_name $slice]]/clk_core]
  set enable [gate_enable [get_nets -of_objects $hierarchical_pin]]
  if {$enable eq ""} {
    finish FAIL "no clock gate found in front of [get_full_name $hierarchical_pin]"
  }
  lappend gate_enables $enable
}

# report the worst paths: everywhere, into the slices, out of them and to their clock gates
progress "reporting the paths"
foreach {delay kind} {max setup min hold} {
  note "\nworst $kind paths"
  report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $report_file
  note "worst $kind paths to the enables of the slices' clock gates"
  report_checks -path_delay $delay -to $gate_enables -group_path_count 8 -endpoint_path_count 1 \
    -format end -digits 1 >> $report_file
  note "worst $kind paths through the slices' inputs, top to slice"
  report_checks -path_delay $delay -through $slice_inputs -group_path_count 10 -endpoint_path_count 1 \
    -format end -digits 1 >> $report_file
  note "worst $kind paths through the slices' outputs, slice to top"
  report_checks -path_delay $delay -through $slice_outputs -group_path_count 10 -endpoint_path_count 1 \
    -format end -digits 1 >> $report_file
}
foreach {delay kind} {max setup min hold} {
  note "\nworst $kind path in full"
  report_checks -path_delay $delay -fields {slew cap fanout} -digits 1 >> $report_file
  note "worst $kind path through a slice input in full"
  report_checks -path_delay $delay -through $slice_inputs -fields {slew cap fanout} -digits 1 >> $report_file
  note "worst $kind path through a slice output in full"
  report_checks -path_delay $delay -through $slice_outputs -fields {slew cap fanout} -digits 1 >> $report_file
  note "worst $kind path to a slice's clock gate in full"
  report_checks -path_delay $delay -to $gate_enables -fields {slew cap fanout} -digits 1 >> $report_file
}

# For the top's routed ECO: every endpoint of the top's own cells whose flat
# hold slack is below FLAT_HOLD_LIMIT (ps), with that slack. The ECO delays
# these endpoints, since the flat port budgets can count from another register
# than the top's own timing does. Endpoints inside a slice are listed apart,
# since the top's ECO can't mend them.
if {[info exists ::env(FLAT_HOLD_LIST)]} {
  set limit $::env(FLAT_HOLD_LIMIT)
  set channel [open $::env(FLAT_HOLD_LIST) w]
  set listed 0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $limit -sort_by_slack] {
    set pin [get_full_name [[$path_end path] pin]]
    set where [expr {[string match {g_slice\[*} $pin] ? "slice" : "top"}]
    puts $channel [format "%s %s %.2f" $where $pin [sta::time_sta_ui [$path_end slack]]]
    incr listed
  }
  close $channel
  note "\n$listed hold endpoints below [format %.1f $::env(FLAT_HOLD_LIMIT)] ps listed in $::env(FLAT_HOLD_LIST)"
}

# judge the slack
set figures [format "setup WNS %.1f TNS %.1f ps, hold WNS %.1f TNS %.1f ps, clk_core skew %.1f ps at %d registers, %.1f ps at the slice pins" \
  $setup_wns $setup_tns $hold_wns $hold_tns $register_skew $register_count $pin_skew]
set negative {}
foreach {delay kind wns} [list max setup $setup_wns min hold $hold_wns] {
  if {$wns < 0} {
    set path_end [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
    lappend negative "$kind at [get_full_name [[$path_end path] pin]]"
  }
}
if {[llength $negative] > 0} {
  finish FAIL "negative [join $negative { and }], $figures"
}
if {$parasitics eq "estimated"} {
  finish ESTIMATED "$figures, on parasitics estimated from placement, not a sign-off figure"
}
finish PASS "$figures"
