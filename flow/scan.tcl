# Scan chain stitching

set block [ord::get_db_block]

# clock port that reaches a pin through buffers and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach item [$net getITerms] {
      if {[$item isOutputSignal]} {
        set driver $item
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# centre of a pin
proc pin_xy {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order elements by nearest neighbour from a start point. A step to another
# clock branch counts a penalty on top of its distance, so that a chain
# changes branches, whose skew shift hold must cover, less often.
proc nearest_order {x y elements {branch ""}} {
  global branch_penalty
  set order {}
  while {[llength $elements] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach element $elements {
      set distance [expr {abs([lindex $element 1] - $x) + abs([lindex $element 2] - $y)}]
      if {[lindex $element 8] ne $branch} {
        set distance [expr {$distance + $branch_penalty}]
      }
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set element [lindex $elements $best]
    set elements [lreplace $elements $best $best]
    lappend order $element
    lassign [lrange $element 6 8] x y branch
  }
  return $order
}

# penalty of a step to another clock branch
set branch_penalty [ord::microns_to_dbu 5.0]

# check the lockup latch of a level that asks for one
if {[info exists scan_lockup_cell] && [[ord::get_db] findMaster $scan_lockup_cell] eq "NULL"} {
  utl::error FLW 33 "no lockup latch cell $scan_lockup_cell"
}

# collect the scan flops by clock port
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock ni {clk_core clk_ref}} {
    utl::error FLW 30 "scan flop [$inst getName] has no clock from a clock port"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set branch [[[$inst findITerm CLK] getNet] getName]
  dict lappend flops $clock [list [$inst getName] $x $y $inst flop 1 $x $y $branch]
}

# Every element is {name x y object kind length exit_x exit_y branch}; a slice chain
# enters at its scan_in pin and leaves at its scan_out pin.
set slice_chains {}
set slice_report [file dirname $build]/lro_slice/reports/scan_chains.txt
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lro_slice"} {
    continue
  }
  if {![info exists slice_lengths]} {
    set slice_lengths {}
    set file [open $slice_report]
    foreach line [split [read $file] \n] {
      if {[regexp {^(\d+)\s+\S+\s+\S+\s+\S+\s+\d+\s+(\d+)\s} $line -> chain length]} {
        dict set slice_lengths $chain $length
      }
    }
    close $file
  }
  foreach chain [dict keys $slice_lengths] {
    lassign [pin_xy [$inst findITerm scan_in\[$chain\]]] x y
    lassign [pin_xy [$inst findITerm scan_out\[$chain\]]] exit_x exit_y
    lappend slice_chains [list "[$inst getName] chain $chain" $x $y $inst slice_$chain \
      [dict get $slice_lengths $chain] $exit_x $exit_y [$inst getName]]
  }
}

# Split the core flops into chains by location. The slice level has two
# chains, west and east. The top deals its slice chains out in order along
# the spine, in three groups as even as they come, and tops each chain up
# with the core flops of its stretch of the die to the same length.
set core_flops [lsort -integer -index 1 [dict get $flops clk_core]]
set chains {}
if {[llength $slice_chains] == 0} {
  set half [expr {([llength $core_flops] + 1) / 2}]
  lappend chains [list 0 clk_core [lrange $core_flops 0 $half-1] {}]
  lappend chains [list 1 clk_core [lrange $core_flops $half end] {}]
} else {
  set slice_chains [lsort -integer -index 2 $slice_chains]
  set slice_chains [lsort -integer -index 1 $slice_chains]
  set total [llength $core_flops]
  foreach element $slice_chains {
    incr total [lindex $element 5]
  }
  set target [expr {($total + 2) / 3}]
  set first 0
  set first_slice 0
  foreach chain {0 1 2} {
    set slice_count [expr {([llength $slice_chains] + 2 - $chain) / 3}]
    set slices [lrange $slice_chains $first_slice [expr {$first_slice + $slice_count - 1}]]
    incr first_slice $slice_count
    set count $target
    foreach element $slices {
      incr count -[lindex $element 5]
    }
    if {$count < 0} {
      utl::error FLW 32 "scan chain $chain is longer than its share in slice chains alone"
    }
    set last [expr {$chain == 2 ? [llength $core_flops] - 1 : $first + $count - 1}]
    lappend chains [list $chain clk_core [lrange $core_flops $first $last] $slices]
    set first [expr {$last + 1}]
  }
  lappend chains [list 3 clk_ref [dict get $flops clk_ref] {}]
}

# output net of an element, made when a slice output has none
proc element_output {element} {
  set object [lindex $element 3]
  set kind [lindex $element 4]
  if {$kind eq "flop"} {
    return [[$object findITerm QN] getNet]
  }
  set iterm [$object findITerm scan_out\[[string index $kind end]\]]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$object getName]_scan_out[string index $kind end]"]
    $iterm connect $net
  }
  return $net
}

# clock net of an element
proc element_clock {element} {
  set object [lindex $element 3]
  if {[lindex $element 4] eq "flop"} {
    return [[$object findITerm CLK] getNet]
  }
  return [[$object findITerm clk_core] getNet]
}

# Insert a lockup latch behind an element, on the element's own clock. The
# latch holds the launched bit until that clock falls, so a step into a later
# clock branch keeps half a period of hold.
proc lockup_latch {element net name} {
  global scan_lockup_cell
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $scan_lockup_cell] $name]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect [element_clock $element]
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output
  $latch setLocation [lindex $element 6] [lindex $element 7]
  $latch setPlacementStatus PLACED
  return $output
}

# input pin of an element
proc element_input {element} {
  set object [lindex $element 3]
  set kind [lindex $element 4]
  if {$kind eq "flop"} {
    return [$object findITerm SI]
  }
  return [$object findITerm scan_in\[[string index $kind end]\]]
}

# The one flop that a synchronizer's first stage feeds through logic, or ""
# when it feeds none or more than one. Scan inputs are not followed.
proc sync_second_stage {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  set flops {}
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[string match SDFH* [$master getName]]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            lappend flops $load
          }
        } elseif {![$master isBlock] && ![$master isSequential] && ![string match ICG* [$master getName]]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  set flops [lsort -unique $flops]
  return [expr {[llength $flops] == 1 ? [lindex $flops 0] : ""}]
}

# Put each synchronizer's second stage right behind its first in the chain,
# on the first stage's branch, so that the first stage feeds that one flop and
# nothing else: no other flop's scan input and no lockup latch. The shift path
# between them is the functional path, which hold repair covers.
proc keep_synchronizers {order} {
  for {set index 0} {$index < [llength $order]} {incr index} {
    set element [lindex $order $index]
    if {[lindex $element 4] ne "flop" || ![string match *sync*stage1* [lindex $element 0]]} {
      continue
    }
    set second [sync_second_stage [lindex $element 3]]
    if {$second eq ""} {
      utl::error FLW 34 "synchronizer stage [lindex $element 0] feeds no flop or more than one"
    }
    set position [lsearch -exact -index 0 $order [$second getName]]
    if {$position < 0} {
      utl::error FLW 35 "the second stage [$second getName] of [lindex $element 0] is not in its chain"
    }
    set moved [lreplace [lindex $order $position] 8 8 [lindex $element 8]]
    set order [lreplace $order $position $position]
    if {$position < $index} {
      incr index -1
    }
    set order [linsert $order [expr {$index + 1}] $moved]
  }
  return $order
}

# stitch each chain from its scan_in port to its scan_out port
# the lockups column only where the level inserts lockup latches
set header [format "%-5s %-12s %-12s %-8s %6s %7s %-9s %8s %8s" chain input output clock flops length \
  inverting branches wire_um]
if {[info exists scan_lockup_cell]} {
  append header [format " %7s" lockups]
}
set table [list $header]
set orders {}
foreach chain $chains {
  lassign $chain index clock chain_flops slices
  set input [$block findBTerm scan_in\[$index\]]
  set output [$block findBTerm scan_out\[$index\]]
  lassign [pin_xy $input] x y
  set order [nearest_order $x $y $chain_flops]
  if {[llength $order] > 0} {
    lassign [lrange [lindex $order end] 6 7] x y
  }
  lappend order {*}[nearest_order $x $y $slices]
  set order [keep_synchronizers $order]

  # join the port, the elements and the output buffer, with a lockup latch
  # where the chain steps to another clock branch
  set net [$input getNet]
  set order_listing {}
  set length 0
  set wire 0
  lassign [pin_xy $input] x y
  set branches 0
  set branch [lindex $order 0 8]
  set previous ""
  set lockups {}
  foreach element $order {
    set pin [element_input $element]
    $pin disconnect
    if {[lindex $element 8] ne $branch} {
      incr branches
      set branch [lindex $element 8]
      if {[info exists scan_lockup_cell]} {
        set name scan_lockup_${index}_[llength $lockups]
        set net [lockup_latch $previous $net $name]
        lappend lockups $name
        lappend order_listing "  $name lockup"
      }
    }
    $pin connect $net
    set net [element_output $element]
    incr length [lindex $element 5]
    set wire [expr {$wire + abs([lindex $element 1] - $x) + abs([lindex $element 2] - $y)}]
    lassign [lrange $element 6 7] x y
    lappend order_listing "  [lindex $element 0] [lindex $element 5]"
    set previous $element
  }
  set out_net [$output getNet]
  set driver ""
  foreach item [$out_net getITerms] {
    if {[$item isOutputSignal]} {
      set driver $item
    }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set pin [[$driver getInst] findITerm A]
    $pin disconnect
    $pin connect $net
  } else {
    $output disconnect
    $output connect $net
  }

  # A synchronizer's first stage may go metastable in capture, so it must
  # never feed a scan output directly.
  set last [lindex $order end]
  if {[lindex $last 4] eq "flop" && [string match *sync*stage1* [lindex $last 0]]} {
    utl::error FLW 31 "scan chain $index ends on synchronizer stage [lindex $last 0]"
  }

  set inverting [expr {$length % 2 ? "yes" : "no"}]
  set row [format "%-5s %-12s %-12s %-8s %6d %7d %-9s %8d %8.0f" $index [$input getName] [$output getName] \
    $clock [llength $chain_flops] $length $inverting $branches [ord::dbu_to_microns $wire]]
  if {[info exists scan_lockup_cell]} {
    append row [format " %7d" [llength $lockups]]
  }
  lappend table $row
  lappend orders $index $order_listing
}

# report the chains, then every chain in shift order
puts [join $table \n]
set report [open $build/reports/scan_chains.txt w]
puts $report [join $table \n]
foreach {index listing} $orders {
  puts $report "\nchain $index"
  puts $report [join $listing \n]
}
close $report

# remove tie cells left without loads
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TIE* $master]} {
    continue
  }
  set net [[$inst findITerm [expr {[string match TIEHI* $master] ? "H" : "L"}]] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy $inst
  }
}
