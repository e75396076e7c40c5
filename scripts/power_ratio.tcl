# Power of the top by window

set build_root $::env(BUILD_ROOT)
set power_dir $::env(POWER_DIR)
set windows $::env(POWER_WINDOWS)
set clocks $::env(POWER_CLOCKS)
set scope lro_power_trace/bench/dut

# Print a failure and stop
proc fail {text} {
  puts "power: FAIL $text"
  exit 1
}

# Tell the progress of the run
set began [clock seconds]
proc progress {text} {
  global began
  puts "power: [expr {[clock seconds] - $began}] s, $text"
  flush stdout
}

# Turn a netlist or trace name into one form: no escapes, every level divided by a slash
proc plain_name {name} {
  return [string map {\\ "" . /} $name]
}

# Read the high time and toggle count of every net below the scope of a SAIF
# file, with its duration and time unit.
proc read_trace {file_name scope} {
  if {[catch {open $file_name} channel]} {
    fail "cannot read $file_name"
  }
  set lines [split [read $channel] \n]
  close $channel
  set totals [dict create]
  set stack {}
  set path /
  set inside 0
  set in_net 0
  set duration ""
  set unit ""
  set prefix_length [string length $scope/]
  foreach line $lines {
    set word [lindex [split [string trimleft $line] " "] 0]
    switch -- $word {
      (INSTANCE {
        lappend stack [lindex [split [string trim $line] " "] 1]
        set path [plain_name [join $stack /]]/
        set inside [string match $scope/* $path]
      }
      (NET {
        set in_net 1
      }
      ) {
        if {$in_net} {
          set in_net 0
        } else {
          set stack [lrange $stack 0 end-1]
          set path [plain_name [join $stack /]]/
          set inside [string match $scope/* $path]
        }
      }
      (DURATION {
        scan $line " (DURATION %d)" duration
      }
      (TIMESCALE {
        scan $line " (TIMESCALE %s" unit
      }
      default {
        if {$in_net && $inside && [scan $line " (%s (T0 %d) (T1 %d) (TZ %d) (TX %d) (TB %d) (TC %d))" \
              name low high floating unknown bus toggles] == 7} {
          dict set totals [string range $path[string map {\\ ""} $name] $prefix_length end] [list $high $toggles]
        }
      }
    }
  }
  set units {1fs 1e-15 1ps 1e-12 1ns 1e-9}
  set unit [string trimright $unit )]
  if {![dict exists $units $unit]} {
    fail "$file_name has time unit '$unit'"
  }
  set seconds [dict get $units $unit]
  if {$duration eq "" || [dict size $totals] == 0} {
    fail "$file_name holds nothing below $scope"
  }
  return [list $duration $seconds $totals]
}

# read the TT cells of the kit and the SRAMs
source flow/lro_slice/settings.tcl
set kit_lib $::env(PLATFORM_DIR)/lib/NLDM
set liberty_files {}
foreach vt {LVT RVT SLVT} {
  lappend liberty_files $kit_lib/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
  lappend liberty_files $kit_lib/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  lappend liberty_files $kit_lib/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
  lappend liberty_files $kit_lib/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
  lappend liberty_files $kit_lib/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
lappend liberty_files {*}$macro_libs
set slice_netlist $build_root/lro_slice/final.v
set slice_spef $build_root/lro_slice/final.spef
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
foreach file [list {*}$liberty_files $slice_netlist $top_netlist $slice_spef $top_spef] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing input $file"
  }
}
progress "reading the TT cells"
suppress_msg 1212
foreach file $liberty_files {
  read_liberty $file
}

# Link the top with the slice module from the slice's own netlist. Physical
# cells (taps, fill) have no Liberty and become black boxes without pins; any
# other module without Liberty stops the run.
progress "linking lro_top"
read_verilog $slice_netlist
read_verilog $top_netlist
sta::redirect_string_begin
link_design lro_top
set link_messages [sta::redirect_string_end]
foreach {line module} [regexp -all -inline -line {^Warning.*module (\S+) not found.*$} $link_messages] {
  if {![regexp {^(FILLER|TAPCELL)} $module]} {
    fail "no Liberty for $module"
  }
}
set slices [get_cells -quiet -filter "ref_name == lro_slice" *]
if {[llength $slices] != $::env(SLICES)} {
  fail "found [llength $slices] slice instances, expected $::env(SLICES)"
}

# take the clock periods of the simulation, and hold scan off as the bench does
foreach {clock period} $clocks {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

# read the parasitics of the top, then of every slice into its instance
progress "reading the parasitics"
sta::redirect_string_begin
set failed [catch {
  read_spef $top_spef
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $slice_spef
  }
} error]
set spef_messages [sta::redirect_string_end]
if {$failed} {
  fail "parasitics: $error"
}
set spef_warnings [llength [regexp -all -inline -line {^Warning.*$} $spef_messages]]

# Pair every register with its RTL name, which the netlist keeps with a _reg
# suffix. A register that has lost its name gets the activity that the tool
# propagates to it.
set register_pins {}
set register_count 0
set unnamed {}
set macros {}
foreach inst [all_registers -cells] {
  if {[string match fakeram* [get_property $inst ref_name]]} {
    lappend macros $inst
    continue
  }
  incr register_count
  set name [plain_name [get_full_name $inst]]
  if {![regsub {_reg$} $name "" name]} {
    lappend unnamed $name
    continue
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    dict lappend register_pins $name [list $pin [string equal [get_property $pin lib_pin_name] QN]]
  }
}

# Find the SRAM outputs, the inputs and the clock gates that the RTL
# instantiates (cell u_icg of lro_clock_gate). The gates that synthesis adds
# have no RTL name and take the activity of their enables.
set macro_pins {}
foreach inst $macros {
  set name [plain_name [get_full_name $inst]]
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    lappend macro_pins $name/[get_property $pin lib_pin_name] $pin
  }
}
set gate_pins {}
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_icg]
foreach inst $gates {
  set name [plain_name [get_full_name $inst]]
  foreach pin [get_pins -of_objects $inst -filter "lib_pin_name == ENA || lib_pin_name == GCLK"] {
    lappend gate_pins $name/[get_property $pin lib_pin_name] $pin
  }
}
set input_ports {}
foreach port [all_inputs -no_clocks] {
  lappend input_ports [get_full_name $port] $port
}
progress "[dict size $register_pins] named registers of $register_count, [llength $macros] SRAMs, [llength $gates] clock gates of lro_clock_gate"

# Annotate one window from the traces that end at its edges
proc annotate {window start end} {
  global power_dir scope register_pins register_count macro_pins gate_pins input_ports
  set first [read_trace $power_dir/trace/at_$start.saif $scope]
  set last [read_trace $power_dir/trace/at_$end.saif $scope]
  lassign $first start_time unit start_totals
  lassign $last end_time end_unit end_totals
  set duration [expr {$end_time - $start_time}]
  if {$unit != $end_unit || $duration <= 0} {
    fail "traces of the $window window disagree in time unit or order"
  }
  if {abs($duration * $unit - ($end - $start) * 1e-9) > 1e-12} {
    fail "traces of the $window window cover [expr {$duration * $unit * 1e9}] ns, not [expr {$end - $start}] ns"
  }

  # Return density in transitions a second and duty, or nothing for a net that either trace lacks
  set activity {{name} {
    upvar start_totals start_totals end_totals end_totals duration duration unit unit window window
    if {![dict exists $start_totals $name] || ![dict exists $end_totals $name]} {
      return {}
    }
    lassign [dict get $start_totals $name] start_high start_toggles
    lassign [dict get $end_totals $name] end_high end_toggles
    set toggles [expr {$end_toggles - $start_toggles}]
    set duty [expr {double($end_high - $start_high) / $duration}]
    if {$toggles < 0 || $duty < 0.0 || $duty > 1.0} {
      fail "$name has negative activity in the $window window"
    }
    return [list [expr {$toggles / ($duration * $unit)}] $duty]
  }}

  # Leave a whole register array to the propagated activity when any of its
  # bits has no trace, because synthesis has then reshaped the array and the
  # names of its other bits no longer pair them with their RTL bits.
  set register_figures {}
  set reshaped {}
  dict for {name pins} $register_pins {
    set figures [apply $activity $name]
    dict set register_figures $name $figures
    if {$figures eq ""} {
      dict set reshaped [regsub {\[\d+\]$} $name ""] 1
    }
  }
  set registers 0
  set missing {}
  dict for {name pins} $register_pins {
    set figures [dict get $register_figures $name]
    if {$figures eq "" || [dict exists $reshaped [regsub {\[\d+\]$} $name ""]]} {
      lappend missing $name
      continue
    }
    lassign $figures density duty
    incr registers
    foreach entry $pins {
      lassign $entry pin inverted
      sta::set_power_pin_activity $pin $density [expr {$inverted ? 1.0 - $duty : $duty}]
    }
  }
  set counts {}
  foreach {kind pins} [list sram $macro_pins gate $gate_pins] {
    dict set counts $kind 0
    foreach {name pin} $pins {
      set figures [apply $activity $name]
      if {$figures eq ""} continue
      sta::set_power_pin_activity $pin {*}$figures
      dict incr counts $kind
    }
  }
  dict set counts input 0
  foreach {name port} $input_ports {
    set figures [apply $activity $name]
    if {$figures eq ""} continue
    sta::set_power_input_port_activity $port {*}$figures
    dict incr counts input
  }
  return [list $registers [dict get $counts sram] [dict get $counts gate] [dict get $counts input] $missing]
}

# report each window
foreach {window start end} $windows {
  progress "annotating the $window window, $start to $end ns"
  lassign [annotate $window $start $end] registers sram_pins gate_pins_set inputs missing
  progress "$registers registers of $register_count annotated, $sram_pins SRAM outputs of [expr {[llength $macro_pins] / 2}],\
    $gate_pins_set clock gate pins of [expr {[llength $gate_pins] / 2}], $inputs inputs of [expr {[llength $input_ports] / 2}]"
  progress "reporting the $window window"
  set report_file $power_dir/power_$window.txt
  set channel [open $report_file w]
  puts $channel "window $window $start $end ns"
  puts $channel "registers $register_count annotated $registers"
  puts $channel "sram outputs [expr {[llength $macro_pins] / 2}] annotated $sram_pins"
  puts $channel "clock gate pins [expr {[llength $gate_pins] / 2}] annotated $gate_pins_set"
  puts $channel "inputs [expr {[llength $input_ports] / 2}] annotated $inputs"
  puts $channel "parasitics warnings $spef_warnings"
  puts $channel "top netlist $top_netlist"
  puts $channel "top parasitics $top_spef"
  foreach name [lsort -dictionary [concat $missing $unnamed]] {
    puts $channel "  register without trace: $name"
  }
  close $channel
  report_activity_annotation >> $report_file
  report_power -digits 5 >> $report_file
  report_power -instances $slices -digits 5 >> $report_file
}
progress "done"
