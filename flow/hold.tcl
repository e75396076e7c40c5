# Hold repair

# Find the register that launches into a scan input, through buffers and delay cells
proc scan_launch {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      return $inst
    }
    if {![string match BUF* [$master getName]] && ![string match HB* [$master getName]]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# List the scan inputs whose launch and capture registers share one clock net
proc leaf_scan_inputs {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} {
      continue
    }
    if {[string match SDF* [$master getName]]} {
      set capture [$inst findITerm SI]
    } elseif {[string match DLL* [$master getName]] && [string match scan_lockup_* [$inst getName]]} {
      set capture [$inst findITerm D]
    } else {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set launch [scan_launch $capture]
    if {$capture eq "NULL" || $clock_pin eq "NULL" || $launch eq "NULL"} {
      continue
    }
    set launch_clock_pin [$launch findITerm CLK]
    if {$launch_clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL" && [$launch_clock_pin getNet] eq [$clock_pin getNet]} {
      lappend pins [sta::find_pin [$capture getName]]
    }
  }
  return $pins
}

# Repair hold with delay cells, at a margin for each class of endpoint. A scan
# hop between registers of one leaf net moves with its leaf, so it gets the
# smaller margin of that class; every other endpoint gets the level's margin.
# Plain buffers are barred: the resizer otherwise takes the smallest, about
# 14 ps at FF, and an input that is 70 ps short then needs six of them.
proc repair_hold {margin leaf_margin} {
  global hold_delay_cells hold_max_buffer_percent repair_max_utilization
  set plain_buffers [get_lib_cells */BUFx*]
  unset_dont_use $hold_delay_cells
  set_dont_use $plain_buffers

  # repair every endpoint but the scan hops within a leaf
  set leaf_pins [leaf_scan_inputs]
  puts "hold: [llength $leaf_pins] scan inputs launched from their own leaf net, margin $leaf_margin ps;\
    other endpoints $margin ps"
  if {[llength $leaf_pins] > 0} {
    set_false_path -hold -to $leaf_pins
  }
  repair_timing -hold -hold_margin $margin -max_utilization $repair_max_utilization \
    -max_buffer_percent $hold_max_buffer_percent

  # repair the scan hops within a leaf
  if {[llength $leaf_pins] > 0} {
    unset_path_exceptions -hold -to $leaf_pins
    repair_timing -hold -hold_margin $leaf_margin -max_utilization $repair_max_utilization \
      -max_buffer_percent $hold_max_buffer_percent
  }

  set_dont_use $hold_delay_cells
  unset_dont_use $plain_buffers
}
