# Clock balance of gated branches

# The top's tree is built without the tree builder's insertion delay balance,
# whose estimate of the trees below the clock gates was far off and whose
# delay chains made the whole tree late. Each branch gets delay buffers here
# instead, until its registers' mean arrival meets the latest branch. The
# delay goes on the gated side of the RTL's coarse gates, so that it stops
# with its group, except where a gate's enable needs the later gate clock.

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set balance_report [open $build/reports/clock_balance.txt w]

# slice insertion delay, from the slow view's clock-tree path
set view [open [string map {CORNER SS} [lindex $macro_libs 0]]]
set view_text [read $view]
close $view
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $view_text -> slice_insertion]} {
  utl::error FLW 7 "no clock-tree path in the slice's slow view"
}
puts $balance_report [format "slice insertion at SS %.1f ps" $slice_insertion]

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_coarse_gate {inst} {
  global clock_balance_gate_pattern
  return [expr {[is_gate $inst] && [string match $clock_balance_gate_pattern [$inst getName]]}]
}

# Register and slice clock pins below a net, through buffers. The tree
# builder leaves dummy loads with their outputs open.
proc cone_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend sinks {*}[cone_sinks [[$inst findITerm Y] getNet]]
    } elseif {![is_gate $inst]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# whether a clock gate lies below a net, through buffers
proc has_gate {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
      return 1
    }
    if {[is_buffer $inst] && [has_gate [[$inst findITerm Y] getNet]]} {
      return 1
    }
  }
  return 0
}

# Find the branches as {root sinks side owner}. The tree is followed through
# buffers and through coarse gates with gates below them, and the output of
# such a gate becomes the owner of the branches below it. A coarse gate with
# only registers or a slice below takes its delay on its output, and a
# synthesis gate or a buffer that drives only registers takes it ahead of its
# input. Synthesis gates keep their delay above them because their enables
# have little slack to give. Registers on a net that also feeds gates stay fixed.
proc find_branches {net {owner ""}} {
  set branches {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_coarse_gate $inst]} {
      set output [[$inst findITerm GCLK] getNet]
      if {[has_gate $output]} {
        lappend branches {*}[find_branches $output [$inst findITerm GCLK]]
      } else {
        lappend branches [list [$inst findITerm GCLK] [cone_sinks $output] below $owner]
      }
    } elseif {[is_gate $inst]} {
      lappend branches [list $iterm [cone_sinks [[$inst findITerm GCLK] getNet]] above $owner]
    } elseif {[is_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {[has_gate $output]} {
        lappend branches {*}[find_branches $output $owner]
      } else {
        lappend branches [list $iterm [cone_sinks $output] above $owner]
      }
    } else {
      lappend branches [list "" [list $iterm] fixed $owner]
    }
  }
  return $branches
}

# Mean late arrival of a branch's registers, the slices' insertion included.
# A branch that holds a slice counts at the slice alone, since the scan lockup
# latches beside its pin run far ahead of the slice's own registers.
proc branch_arrival {sinks} {
  global slice_insertion
  set slices {}
  foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend slices $iterm
    }
  }
  if {[llength $slices] > 0} {
    set sinks $slices
  }
  set total 0.0
  set count 0
  foreach iterm $sinks {
    set pin [get_pins [$iterm getName]]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      continue
    }
    set arrival [expr {[$path arrival] * 1e12}]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set arrival [expr {$arrival + $slice_insertion}]
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$total / $count}]
}

# nets below a net that feed both clock gates and registers, with those registers
proc mixed_nets {net} {
  set found {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {[has_gate $output]} {
        lappend found {*}[mixed_nets $output]
      }
    } elseif {[is_gate $inst]} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL" && [has_gate $output]} {
        lappend found {*}[mixed_nets $output]
      }
    } elseif {[[$inst getMaster] isSequential]} {
      lappend registers $iterm
    }
  }
  if {[llength $registers] > 0 && [has_gate $net]} {
    lappend found [list $net $registers]
  }
  return $found
}

# Give the registers on a net that also feeds clock gates a buffer of their
# own at their centre. The tree builder mixes them when it ignores insertion
# delay, and the balance could not move them otherwise.
set root_net [[[ord::get_db_block] findBTerm $clock_balance_port] getNet]
set separated 0
if {[info exists clock_balance_register_cell]} {
  foreach mixed [mixed_nets $root_net] {
    lassign $mixed net registers
    set sum_x 0
    set sum_y 0
    foreach iterm $registers {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $registers]
    insert_buffer -buffer_cell $clock_balance_register_cell -load_pins [lmap iterm $registers {get_pins [$iterm getName]}] \
      -location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]] \
      -buffer_name clkreg_$separated -net_name clkregnet_$separated
    incr separated
  }
  estimate_parasitics -placement
}
puts $balance_report "registers split off $separated nets that also feed clock gates"

# Upsize leaf drivers whose registers see a slow clock edge, and split a
# leaf that is still slow at the largest size into two halves along its
# longer side, each with a buffer at its centre.
set sizes [lmap size {4 8 12f 16f} {format BUFx%s_ASAP7_75t_L $size}]
set split 0
for {set round 0} {$round < 4} {incr round} {
  set slow_nets [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $clock_slew_target} {
      dict set slow_nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  set changed 0
  foreach net_name [dict keys $slow_nets] {
    set net [get_nets $net_name]
    set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction==output"]]
    if {$driver eq ""} {
      continue
    }
    set index [lsearch $sizes [get_property $driver ref_name]]
    if {$index < 0} {
      continue
    }
    if {$index < [llength $sizes] - 1} {
      replace_cell $driver [lindex $sizes [expr {$index + 1}]]
      incr changed
      continue
    }
    if {$round < 3} {
      continue
    }
    set sinks {}
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list [get_full_name $pin] $x $y]
    }
    if {[llength $sinks] < 4} {
      continue
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    set parts [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
    set centres {}
    foreach part $parts {
      set cx [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]] / [llength $part]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 2}]] / [llength $part]}]
      lappend centres [list $cx $cy]
    }

    # clone the driver onto the same parent net for the second half
    set original [sta::sta_to_db_inst $driver]
    set clone [odb::dbInst_create [ord::get_db_block] [$original getMaster] clksplit_$split]
    set clone_net [odb::dbNet_create [ord::get_db_block] clksplitnet_$split]
    $clone_net setSigType CLOCK
    [$clone findITerm A] connect [[$original findITerm A] getNet]
    [$clone findITerm Y] connect $clone_net
    foreach sink [lindex $parts 1] {
      set iterm [sta::sta_to_db_pin [get_pins [lindex $sink 0]]]
      $iterm disconnect
      $iterm connect $clone_net
    }
    $original setLocation {*}[lindex $centres 0]
    $clone setLocation {*}[lindex $centres 1]
    $clone setPlacementStatus PLACED
    incr split
    incr changed
  }
  estimate_parasitics -placement
  puts $balance_report "leaf round $round: $changed slow leaves upsized or split"
}

# Predict a coarse gate's enable slack once the registers that launch its
# worst enable path meet the target, with no more delay ahead of the gate.
proc enable_outlook {gate target} {
  set path_end [lindex [find_timing_paths -to [get_pins [$gate getName]/ENA] -path_delay max] 0]
  if {$path_end eq ""} {
    return ""
  }
  set slack [expr {[$path_end slack] * 1e12}]
  set start [lindex [[$path_end path] pins] end]
  if {[catch {sta::sta_to_db_pin $start} iterm] || $iterm eq "NULL" || $iterm eq ""} {
    return $slack
  }
  set launch [branch_arrival [list $iterm]]
  if {$launch eq ""} {
    return $slack
  }
  return [expr {$slack + $launch - $target}]
}

# Add delay to early branches until each meets the branch that was latest
# after the tree. A branch takes another buffer only while it lies more than
# half a buffer's delay early, so that no branch overshoots. Delay that every
# branch below a coarse gate needs goes once on the gate's output.
set added 0
set target ""
set step 15.0
set before [dict create]
set slice_delay [dict create]
for {set round 0} {$round < $clock_balance_rounds} {incr round} {
  report_worst_slack -max -digits 1
  set branches [find_branches $root_net]
  set arrivals {}
  set steps {}
  foreach branch $branches {
    set arrival [branch_arrival [lindex $branch 1]]
    lappend arrivals $arrival
    if {$arrival eq ""} {
      continue
    }
    set key [[lindex [lindex $branch 1] 0] getName]
    if {[dict exists $before $key]} {
      lassign [dict get $before $key] earlier count
      lappend steps [expr {($arrival - $earlier) / $count}]
    }
  }
  if {[llength $steps] > 0} {
    set step [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
  }
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}[lsearch -all -inline -not $arrivals ""]]
  }
  set before [dict create]
  set inserted 0
  set enable_moves 0

  # find the coarse gates whose branches are all early
  set earliest [dict create]
  foreach branch $branches arrival $arrivals {
    set owner [lindex $branch 3]
    if {$owner eq "" || $arrival eq ""} {
      continue
    }
    set late [expr {$target - $arrival}]
    if {![dict exists $earliest $owner] || $late < [dict get $earliest $owner]} {
      dict set earliest $owner $late
    }
  }
  set shared {}
  set shared_counts [dict create]
  dict for {owner late} $earliest {
    if {$late > $step / 2} {
      lappend shared $owner
      dict set shared_counts $owner [expr {$round == 0 || $step < 5.0 ? 1 : max(1, int($late / $step))}]
      lappend branches [list $owner {} below ""]
      lappend arrivals [expr {$target - $late}]
    }
  }

  foreach branch $branches arrival $arrivals {
    lassign $branch root sinks side owner
    if {$owner in $shared && $arrival ne ""} {
      set count [dict get $shared_counts $owner]
      dict set before [[lindex $sinks 0] getName] [list $arrival $count]
    }
    if {$root eq "" || $arrival eq "" || $target - $arrival <= $step / 2 || $owner in $shared} {
      continue
    }
    set inst [$root getInst]
    lassign [$inst getLocation] x y

    # Take as many buffers as fit in the gap at the last round's step, one in
    # the first round while the step is still a guess.
    set count [expr {$round == 0 || $step < 5.0 ? 1 : max(1, int(($target - $arrival) / $step))}]
    if {[llength $sinks] > 0} {
      dict set before [[lindex $sinks 0] getName] [list $arrival $count]
    }
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      # Delay below a coarse gate clocks the gate early against the registers
      # that launch its enable, so where the enable would then miss setup the
      # delay goes ahead of the gate.
      if {$side eq "below" && [info exists clock_balance_enable_margin] && [is_coarse_gate $inst]} {
        set outlook [enable_outlook $inst $target]
        if {$outlook ne "" && $outlook < $clock_balance_enable_margin} {
          set side above
          set root [$inst findITerm CLK]
          incr enable_moves
        }
      }

      # The delay below a slice gate counts against the slice's status budget,
      # so any more than that budget allows goes ahead of the gate.
      if {$side eq "below" && [string match $slice_gate_pattern [$inst getName]]} {
        set below [expr {[dict exists $slice_delay $inst] ? [dict get $slice_delay $inst] : 0.0}]
        if {$below + abs($step) > $clock_balance_slice_delay} {
          set side above
          set root [$inst findITerm CLK]
        } else {
          dict set slice_delay $inst [expr {$below + abs($step)}]
        }
      }

      if {$side eq "below"} {
        set loads {}
        foreach iterm [[$root getNet] getITerms] {
          if {![$iterm isOutputSignal]} {
            lappend loads [get_pins [$iterm getName]]
          }
        }
      } else {
        set loads [get_pins [$root getName]]
      }
      insert_buffer -buffer_cell $clock_balance_cell -load_pins $loads \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkbal_$added -net_name clkbalnet_$added
      incr added
      incr inserted
    }
  }
  estimate_parasitics -placement
  puts $balance_report [format "balance round %d: %d branches, target %.1f ps, step %.1f ps, %d delay buffers added, %d of them shared below a coarse gate, %d moved ahead of a gate for its enable" \
    $round [expr {[llength $branches] - [llength $shared]}] $target $step $inserted [llength $shared] $enable_moves]
  if {$inserted == 0} {
    break
  }
}

# report each branch's arrival
report_worst_slack -max -digits 1
foreach branch [find_branches $root_net] {
  lassign $branch root sinks side
  set name [expr {$root eq "" ? "(on a shared net)" : [$root getName]}]
  set arrival [branch_arrival $sinks]
  if {$arrival ne ""} {
    puts $balance_report [format "%-48s %-6s %5d sinks, mean %.1f ps" $name $side [llength $sinks] $arrival]
  }
}

# count the clock buffers on the free-running tree and below the gates
set buffer_counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_buffer $inst]} {
    continue
  }
  set place ""
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL"} {
    if {[lsearch [lmap bterm [$net getBTerms] {$bterm getName}] $clock_balance_port] >= 0} {
      set place "ungated"
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set above [$driver getInst]
    if {[is_coarse_gate $above]} {
      set place "below a coarse gate"
      break
    } elseif {[is_gate $above]} {
      set place "below a synthesis gate"
      break
    } elseif {![is_buffer $above]} {
      break
    }
    set net [[$above findITerm A] getNet]
  }
  if {$place eq ""} {
    continue
  }
  set kind [expr {[string match clkbal_* [$inst getName]] ? "delay buffers" : "tree buffers"}]
  dict incr buffer_counts "$kind $place"
}
dict for {key count} $buffer_counts {
  puts $balance_report [format "%-40s %5d" $key $count]
}
close $balance_report
puts "cts: $added delay buffers balance the gated branches"
