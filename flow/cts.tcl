# Clock tree and repair

source flow/corners.tcl
read_db $build/place.odb

# Mirror cells for shorter wires on the database as read. Run after the
# multi-threaded repair of the same session, optimize_mirroring flipped a few
# different cells in each build from the same inputs.
optimize_mirroring

source flow/timing.tcl
source flow/hold.tcl
set block [ord::get_db_block]

# Take the SRAMs' clock pins off the clock net. The tree builder would give
# them a macro tree of their own, clocked well ahead of the registers, and hold
# repair would pay for the difference at every SRAM input.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {$sram_clock_pin eq "" || ![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm $sram_clock_pin]
  lappend sram_clocks $pin [$pin getNet]
  $pin disconnect
}

# Drive each slice's clock pin from a stronger gate than the RTL's, since
# the pin and its wire load the gate as much as a whole leaf.
if {[info exists slice_gate_cell]} {
  set gate_master [[ord::get_db] findMaster $slice_gate_cell]
  foreach inst [$block getInsts] {
    if {[string match $slice_gate_pattern [$inst getName]]} {
      $inst swapMaster $gate_master
    }
  }
}

# build the tree from the clock port, wires estimated on M5
estimate_parasitics -placement
repair_clock_inverters
set cts_args [list -root_buf $clock_root_buffer -buf_list $clock_buffers -repair_clock_nets]
if {$clock_cluster_size ne ""} {
  lappend cts_args -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter
}
if {[info exists clock_tree_options]} {
  lappend cts_args {*}$clock_tree_options
}
clock_tree_synthesis {*}$cts_args

# Buffer long clock wires where a level sets a length, so that no branch is
# mostly wire. Wire delay hardly changes from SS to FF while cell delay halves.
if {[info exists clock_max_wire_length]} {
  repair_clock_nets -max_wire_length $clock_max_wire_length
}
detailed_placement

# leaf nets of one clock net: those below it through buffers that clock registers
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set clocks_registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
        set clocks_registers 1
      }
    }
    if {$clocks_registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Give each SRAM a copy of the leaf buffer nearest to its clock pin, fed from
# the same net, so that it is clocked with the registers around it. Its clock
# pin loads as much as a whole leaf.
foreach {pin net} $sram_clocks {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf [leaf_nets $net] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 5 "no register leaf found under [$net getName] for [[$pin getInst] getName]"
  }
  set feed [[[$best getInst] findITerm A] getNet]
  $pin connect $feed
  set name [string map {/ _ . _} [[$pin getInst] getName]]
  insert_buffer -buffer_cell [[[$best getInst] getMaster] getName] -load_pins [get_pins [$pin getName]] \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name clkbuf_sram_$name -net_name clknet_sram_$name
  puts [format "cts: %s clocked beside %s from %s" [[$pin getInst] getName] [[$best getInst] getName] [$feed getName]]
}

# balance the gated branches at the top
if {[info exists clock_balance_cell]} {
  source flow/clock_balance.tcl
}

# Read the constraints again now that the tree is built, so that the port
# budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
source flow/timing.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

# Repair slew and capacitance again where a level gives margins for it, with
# the test controls free. The tree builder moves clock gates towards their
# registers, which stretched the top's scan and test enable nets to the gates
# (over 400 ps of slew at SE) and some enable nets.
if {[info exists cts_repair_margins]} {
  set test_controls [get_ports -quiet {scan_en test_mode}]
  unset_case_analysis $test_controls
  repair_design {*}$cts_repair_margins
  set_case_analysis 0 $test_controls
  estimate_parasitics -placement
}

# repair setup at both corners
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $repair_max_utilization

# Repair hold at the level's margins, with delay cells. The SRAM inputs need
# about 50 ps more than a register's at every corner.
repair_hold $hold_margin $hold_margin_leaf

# count the hold cells, those inside modules too
set hold_cells [dict create]
foreach inst [$block getInsts] {
  if {[string match hold* [lindex [split [$inst getName] /] end]]} {
    dict incr hold_cells [[$inst getMaster] getName]
  }
}
puts "cts: hold cells $hold_cells"

# Legalize and connect new cells to the grid. Hold buffers crowd the port
# band beside the refill and insert registers, so let the few cells that find
# no site nearby move further.
detailed_placement -max_displacement $legalize_displacement
global_connect
check_placement -verbose
estimate_parasitics -placement

# report slack at each corner and the tree
set timing_report $build/reports/cts_timing.txt
utl::teeFileBegin $timing_report
foreach corner $corners {
  puts "corner $corner, after the clock tree and repair"
  report_checks -path_delay max -corner $corner -format end -group_path_count 5 -digits 1
  report_checks -path_delay min -corner $corner -format end -group_path_count 5 -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -fields {fanout} -digits 1
report_checks -path_delay min -fields {fanout} -digits 1
utl::teeFileEnd

write_db $build/cts.odb
write_digest cts
