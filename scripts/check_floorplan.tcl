# Floorplan check

set failures 0
set checks 0
set skipped 0

# Print one check with its figure
proc report {name passed figure} {
  global failures checks
  incr checks
  if {$passed} {
    puts "PASS $name: $figure"
  } else {
    puts "FAIL $name: $figure"
    incr failures
  }
}

# Print a check that a placed database has nothing to measure for
proc skip {name reason} {
  global skipped
  incr skipped
  puts "SKIP $name: $reason"
}
# Convert database units to microns
proc um {dbu} {
  global dbu_per_um
  return [format %.3f [expr {double($dbu) / $dbu_per_um}]]
}

# Turn a box into {x0 y0 x1 y1}, in database units
proc rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Test two rectangles for a shared area
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Test whether one rectangle holds another
proc contains {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  return [expr {$ox0 <= $ix0 && $oy0 <= $iy0 && $ox1 >= $ix1 && $oy1 >= $iy1}]
}

# List the pin shapes of a port as {layer x0 y0 x1 y1}, none when the port is not placed
proc pin_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] eq "NONE"} continue
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] {*}[rect $box]]
    }
  }
  return $shapes
}

# Name the die edges that a shape touches
proc edges_of {shape} {
  global die
  lassign $shape layer x0 y0 x1 y1
  lassign $die dx0 dy0 dx1 dy1
  set edges {}
  if {$x0 <= $dx0} { lappend edges west }
  if {$x1 >= $dx1} { lappend edges east }
  if {$y0 <= $dy0} { lappend edges south }
  if {$y1 >= $dy1} { lappend edges north }
  return $edges
}

# List the ports that carry signals
proc signal_ports {} {
  global block
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend ports $bterm
  }
  return $ports
}

# Check that every port matching the patterns has all its shapes on the edge, on one of the layers, and below y_max
# when one is given
proc check_pin_side {label patterns edge layers {y_max ""}} {
  set count 0
  set wrong {}
  foreach bterm [signal_ports] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set matched 1 }
    }
    if {!$matched} continue
    incr count
    set shapes [pin_shapes $bterm]
    if {![llength $shapes]} {
      lappend wrong "$name unplaced"
      continue
    }
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      if {$edge ni [edges_of $shape]} {
        lappend wrong "$name off the $edge edge"
      } elseif {[llength $layers] && $layer ni $layers} {
        lappend wrong "$name on $layer"
      } elseif {$y_max ne "" && $y1 > $y_max} {
        lappend wrong "$name at y [um $y1] um, above [um $y_max] um"
      }
    }
  }
  set figure "$count ports for the $edge edge, [llength $wrong] misplaced"
  if {[llength $wrong]} { append figure " ([join [lrange $wrong 0 4] {, }])" }
  report "pins $label" [expr {$count > 0 && ![llength $wrong]}] $figure
  return $count
}

# List the wire and via shapes of a net, regular and special, as {level x0 y0 x1 y1}, where level is the
# routing level of the wire or of the via's top layer
proc wiring_of {net} {
  global paths path path_shape
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          set layer [$via getTopLayer]
        } else {
          set layer [$shape getTechLayer]
        }
        lappend shapes [list [$layer getRoutingLevel] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      lappend shapes [list [$layer getRoutingLevel] {*}[rect $box]]
    }
  }
  return $shapes
}

# Name the routing layers of a dictionary of shape counts by level, bottom up
proc layer_names {levels} {
  global tech
  return [lmap number [lsort -integer [dict keys $levels]] {[$tech findRoutingLayer $number] getName}]
}

# Count the shapes above a layer in a dictionary of shape counts by level
proc count_above {levels layer} {
  global tech
  set limit [[$tech findLayer $layer] getRoutingLevel]
  set count 0
  dict for {number shapes} $levels {
    if {$number > $limit} { incr count $shapes }
  }
  return $count
}

# Run the checks, and fail on any figure that can't be read
if {[catch {

  # Read the database
  if {![info exists ::env(DATABASE)]} {
    set usage "DATABASE=ODB \[LEVEL=lro_slice|lro_top\] \[STAGE=placed|routed\] \[MAX_ROUTING_LAYER=LAYER\]"
    append usage " openroad -exit scripts/check_floorplan.tcl"
    error "DATABASE is not set ($usage)"
  }
  puts "floorplan check: reading $::env(DATABASE)"
  read_db $::env(DATABASE)
  set block [ord::get_db_block]
  if {$block eq "NULL"} { error "the database holds no block" }
  set tech [[ord::get_db] getTech]
  set dbu_per_um [$block getDbUnitsPerMicron]
  set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : [$block getName]}]
  if {$level ni {lro_slice lro_top}} { error "unknown level $level" }
  set die [rect [$block getDieArea]]
  set core [rect [$block getCoreArea]]
  lassign $die dx0 dy0 dx1 dy1
  puts "floorplan check: $level, die [um [expr {$dx1 - $dx0}]] x [um [expr {$dy1 - $dy0}]] um"

  # Compare the routing layers
  set expected_layer [dict get {lro_slice M6 lro_top M7} $level]
  set database_layer ""
  set level_number [$block getMaxRoutingLayer]
  if {$level_number > 0} {
    set database_layer [[$tech findRoutingLayer $level_number] getName]
  }
  set flow_layer [expr {[info exists ::env(MAX_ROUTING_LAYER)] ? $::env(MAX_ROUTING_LAYER) : ""}]
  set layers_seen [lsort -unique [concat $database_layer $flow_layer]]
  set database_figure [expr {$database_layer eq "" ? "unset" : $database_layer}]
  set flow_figure [expr {$flow_layer eq "" ? "unset" : $flow_layer}]
  report "max routing layer" [expr {$layers_seen eq [list $expected_layer]}] \
    "database $database_figure, flow $flow_figure, target $expected_layer"

  # Sum macro and standard-cell area, count the cells by threshold flavour and find the cells in the keep-out corner
  set keep_out_size [expr {40 * $dbu_per_um}]
  set keep_out [list [expr {$dx1 - $keep_out_size}] [expr {$dy1 - $keep_out_size}] $dx1 $dy1]
  set keep_out_cells {}
  set macro_area 0.0
  set cell_area 0.0
  set fill_count 0
  set tap_count 0
  set flavours {SL 0 L 0 R 0}
  set unknown_flavours {}
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [rect [$inst getBBox]]
    if {$level eq "lro_top" && [overlaps $box $keep_out]} { lappend keep_out_cells [$inst getName] }
    lassign $box x0 y0 x1 y1
    set area [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu_per_um / $dbu_per_um}]
    if {[$master isBlock]} {
      lappend macros $inst
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER" || [string match -nocase DECAP* [$master getName]]
              || [string match -nocase FILL* [$master getName]]} {
      incr fill_count
    } else {
      set cell_area [expr {$cell_area + $area}]
      if {[$master getType] eq "CORE_WELLTAP"} {
        incr tap_count
      } elseif {[regexp {_(SL|L|R)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
      } else {
        lappend unknown_flavours [$master getName]
      }
    }
  }
  lassign $core cx0 cy0 cx1 cy1
  set core_area [expr {double($cx1 - $cx0) * ($cy1 - $cy0) / $dbu_per_um / $dbu_per_um}]

  # Count wire, via and pin shapes by layer, apart for signals and supplies, and find the signal nets in the
  # keep-out corner
  set signal_levels {}
  set supply_levels {}
  set wired_nets 0
  set unwired_nets {}
  set keep_out_nets {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set shapes [wiring_of $net]
    if {[$net getSigType] in {POWER GROUND}} {
      foreach shape $shapes { dict incr supply_levels [lindex $shape 0] }
      continue
    }
    if {[llength $shapes]} {
      incr wired_nets
    } elseif {[$net getITermCount] + [$net getBTermCount] > 1} {
      lappend unwired_nets [$net getName]
    }
    foreach shape $shapes {
      dict incr signal_levels [lindex $shape 0]
      if {$level eq "lro_top" && [overlaps [lrange $shape 1 4] $keep_out]} { lappend keep_out_nets [$net getName] }
    }
  }
  foreach bterm [$block getBTerms] {
    set kind [expr {[$bterm getSigType] in {POWER GROUND} ? "supply_levels" : "signal_levels"}]
    foreach shape [pin_shapes $bterm] {
      dict incr $kind [[$tech findLayer [lindex $shape 0]] getRoutingLevel]
    }
  }

  # Tell a routed database from a placed one, unless STAGE says which it is
  if {[info exists ::env(STAGE)]} {
    set stage $::env(STAGE)
    set stage_source "set by STAGE"
  } else {
    set stage [expr {$fill_count > 0 || $wired_nets > 0 ? "routed" : "placed"}]
    set stage_source "$fill_count fill and decap cells, $wired_nets wired signal nets"
  }
  if {$stage ni {placed routed}} { error "unknown stage $stage" }
  puts "floorplan check: $stage database ($stage_source)"

  # Check the signal layers, which on a placed database hold only the pins
  set above [count_above $signal_levels $expected_layer]
  set figure "[join [layer_names $signal_levels] { }] used, $above shapes above $expected_layer"
  if {$stage eq "routed"} {
    append figure ", $wired_nets nets wired, [llength $unwired_nets] connected nets without wiring"
    if {[llength $unwired_nets]} { append figure " ([join [lrange $unwired_nets 0 4] {, }])" }
    report "signal layers" [expr {$above == 0 && $wired_nets > 0 && ![llength $unwired_nets]}] $figure
  } else {
    report "signal layers" [expr {$above == 0}] "$figure (pins only, a placed database has no signal wiring)"
  }

  # Check the supply layers, which reach the level's top supply layer and no higher
  set supply_layer [dict get {lro_slice M6 lro_top M9} $level]
  set supply_needed [dict get {lro_slice M6 lro_top {M8 M9}} $level]
  set supply_used [layer_names $supply_levels]
  set missing [lmap layer $supply_needed {expr {$layer in $supply_used ? [continue] : $layer}}]
  set above [count_above $supply_levels $supply_layer]
  set figure "[join $supply_used { }] used, $above shapes above $supply_layer"
  if {[llength $missing]} { append figure ", none on [join $missing {, }]" }
  report "supply layers" [expr {[llength $supply_used] && $above == 0 && ![llength $missing]}] \
    "$figure, target up to $supply_layer with [join $supply_needed { and }]"

  # Check the SLVT share of the standard cells
  set counted [expr {[dict get $flavours SL] + [dict get $flavours L] + [dict get $flavours R]}]
  set share [expr {$counted ? 100.0 * [dict get $flavours SL] / $counted : 0.0}]
  set figure [format "%.1f%% (SLVT %d, LVT %d, RVT %d of %d cells, %d taps and %d fill and decap left out)" \
    $share [dict get $flavours SL] [dict get $flavours L] [dict get $flavours R] $counted $tap_count $fill_count]
  if {[llength $unknown_flavours]} {
    set names [lsort -unique $unknown_flavours]
    append figure ", [llength $unknown_flavours] cells of no known flavour ([join [lrange $names 0 4] {, }])"
  }
  report "SLVT share" [expr {$counted > 0 && ![llength $unknown_flavours] && $share <= 25.0}] "$figure, limit 25%"

  if {$level eq "lro_slice"} {

    # Check utilization against the 53% target. The routed slice must be
    # within a point below and three above it. Placement lacks the clock
    # tree and hold buffers, which add five to six points.
    set free_area [expr {$core_area - $macro_area}]
    if {$free_area <= 0 || $cell_area <= 0} { error "no standard-cell area or no free core area" }
    set utilization [expr {100.0 * $cell_area / $free_area}]
    set band [expr {$stage eq "routed" ? {52.0 56.0} : {44.0 56.0}}]
    report "utilization" [expr {$utilization >= [lindex $band 0] && $utilization <= [lindex $band 1]}] \
      "[format "%.1f%% (cells and taps %.0f um2 over core %.0f less macros %.0f um2, %d fill and decap left out)" \
        $utilization $cell_area $core_area $macro_area $fill_count], band [join $band -]% $stage, target 53%"

    # Check pins on the north edge, on M5
    set total [llength [signal_ports]]
    set north [check_pin_side "north on M5" {*} north M5]
    report "pins counted" [expr {$north == $total && $total > 0}] "$north of $total signal ports"

    # Check the SRAMs, whose pin edges face the insert datapath (banks) and the timer channel (wheels and ring)
    set srams {}
    foreach inst $macros {
      set master [[$inst getMaster] getName]
      if {$master eq "fakeram_256x128"} {
        # Bank 0 holds the even flows and bank 1 the odd ones.
        if {![regexp {bank_?(0|1|even|odd)\M} [$inst getName] -> index]} { error "can't tell the bank of [$inst getName]" }
        dict lappend srams "bank [string map {even 0 odd 1} $index]" $inst
      } elseif {[dict exists {fakeram7_256x32 1 fakeram_256x64 1 fakeram7_64x28 1} $master]} {
        dict lappend srams [dict get {fakeram7_256x32 "level-0 wheel" fakeram_256x64 ring fakeram7_64x28 "level-1 wheel"} \
          $master] $inst
      }
    }
    set core_centre [expr {($cx0 + $cx1) / 2}]
    foreach {name orientation side} {"bank 0" MY west "bank 1" R0 east "level-0 wheel" MY west ring R0 east
        "level-1 wheel" R0 east} {
      if {![dict exists $srams $name] || [llength [dict get $srams $name]] != 1} {
        report $name 0 "not exactly one SRAM found for the $name"
        continue
      }
      set inst [dict get $srams $name]
      lassign [rect [$inst getBBox]] x0 y0 x1 y1
      set centre [expr {($x0 + $x1) / 2}]
      set placed_side [expr {$centre < $core_centre ? "west" : "east"}]
      report $name [expr {[$inst getOrient] eq $orientation && $placed_side eq $side}] \
        "[$inst getName] [$inst getOrient] on the $placed_side, target $orientation on the $side"
    }

  } else {

    # Check the keep-out corner
    set inside $keep_out_cells
    report "keep-out instances" [expr {![llength $inside]}] \
      "[llength $inside] cells, taps or fill in the 40 x 40 um corner[expr {[llength $inside] ? " ([join [lrange $inside 0 4] {, }])" : {}}]"

    set inside {}
    foreach bterm [signal_ports] {
      foreach shape [pin_shapes $bterm] {
        if {[overlaps [lrange $shape 1 4] $keep_out]} { lappend inside [$bterm getName] }
      }
    }
    report "keep-out pins" [expr {![llength $inside]}] "[llength $inside] pin shapes in the corner"

    set inside [lsort -unique $keep_out_nets]
    if {$stage eq "routed"} {
      set figure "[llength $inside] nets with shapes in the corner, $wired_nets wired nets read"
      if {[llength $inside]} { append figure " ([join [lrange $inside 0 4] {, }])" }
      report "keep-out signal wiring" [expr {$wired_nets > 0 && ![llength $inside]}] $figure
    } else {
      skip "keep-out signal wiring" "a placed database has no signal wiring"
    }

    set covered 0
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft] && [contains [rect [$blockage getBBox]] $keep_out]} { set covered 1 }
    }
    report "keep-out placement blockage" $covered \
      [expr {$covered ? "hard blockage covers the corner" : "no hard blockage covers the corner"}]

    set open_layers {}
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      set covered 0
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $layer && [contains [rect $box] $keep_out]} { set covered 1 }
      }
      if {!$covered} { lappend open_layers $layer }
    }
    report "keep-out routing blockages" [expr {![llength $open_layers]}] \
      "M1-M7 [expr {[llength $open_layers] ? "open on [join $open_layers {, }]" : "all blocked"}]"

    # Check pin sides
    set below [expr {$dy1 - $keep_out_size}]
    set counted [check_pin_side "ingress west" {ingress_*} west {}]
    incr counted [check_pin_side "descriptor east" {descriptor_*} east {} $below]
    incr counted [check_pin_side "refill east" {refill_*} east {} $below]
    incr counted [check_pin_side "test and clock south" {clk_* rst_* scan_* test_mode} south {}]
    set total [llength [signal_ports]]
    report "pins counted" [expr {$counted == $total && $total > 0}] "$counted of $total signal ports have an assigned side"

    set refill_top ""
    set descriptor_bottom ""
    foreach bterm [signal_ports] {
      foreach shape [pin_shapes $bterm] {
        lassign $shape layer x0 y0 x1 y1
        if {[string match refill_* [$bterm getName]]} {
          if {$refill_top eq "" || $y1 > $refill_top} { set refill_top $y1 }
        } elseif {[string match descriptor_* [$bterm getName]]} {
          if {$descriptor_bottom eq "" || $y0 < $descriptor_bottom} { set descriptor_bottom $y0 }
        }
      }
    }
    if {$refill_top eq "" || $descriptor_bottom eq ""} { error "no placed refill or descriptor pins" }
    report "refill pins below descriptor pins" [expr {$refill_top <= $descriptor_bottom}] \
      "refill up to [um $refill_top] um, descriptor from [um $descriptor_bottom] um"

    # Check the slice rows
    set slices {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] ne "lro_slice"} continue
      if {![regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> index]} { error "can't tell the index of [$inst getName]" }
      dict set slices $index $inst
    }
    set count [dict size $slices]
    report "slice count" [expr {$count == 8}] "$count slices, target 8"
    set die_middle [expr {($dy0 + $dy1) / 2}]
    set wrong {}
    set north_row {}
    set south_row {}
    dict for {index inst} $slices {
      lassign [rect [$inst getBBox]] x0 y0 x1 y1
      if {$index < $count / 2} {
        set orientation MX
        set row north
        lappend north_row [list $x0 $y0 $x1 $y1]
      } else {
        set orientation R0
        set row south
        lappend south_row [list $x0 $y0 $x1 $y1]
      }
      set placed_row [expr {($y0 + $y1) / 2 > $die_middle ? "north" : "south"}]
      if {[$inst getOrient] ne $orientation || $placed_row ne $row} {
        lappend wrong "slice $index [$inst getOrient] in the $placed_row row"
      }
    }
    set figure "slices 0-[expr {$count / 2 - 1}] MX north, [expr {$count / 2}]-[expr {$count - 1}] R0 south"
    append figure ", [llength $wrong] wrong"
    if {[llength $wrong]} { append figure " ([join $wrong {, }])" }
    report "slice orientation" [expr {$count > 0 && ![llength $wrong]}] $figure

    # Measure plain channels between slices in a row and from the rows to the north and south die edges
    set widest 0
    set widest_name ""
    set row_west $dx1
    set row_east $dx0
    foreach row [list $north_row $south_row] edge {north south} {
      if {![llength $row]} continue
      set row [lsort -integer -index 0 $row]
      set row_west [expr {min($row_west, [lindex $row 0 0])}]
      set row_east [expr {max($row_east, [lindex $row end 2])}]
      set gaps {}
      for {set i 1} {$i < [llength $row]} {incr i} {
        lappend gaps "gap $i" [expr {[lindex $row $i 0] - [lindex $row [expr {$i - 1}] 2]}]
      }
      foreach box $row {
        lassign $box x0 y0 x1 y1
        lappend gaps "$edge edge" [expr {$edge eq "north" ? $dy1 - $y1 : $y0 - $dy0}]
      }
      foreach {name gap} $gaps {
        if {$gap > $widest} {
          set widest $gap
          set widest_name "$name, $edge row"
        }
      }
    }
    report "plain channels" [expr {$count > 0 && $widest <= 12 * $dbu_per_um}] \
      "widest [um $widest] um ($widest_name), limit 12 um"

    # Count the logic in the west and east end regions, which are the spine's ends and no plain channel
    set west_cells 0
    set east_cells 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE"} continue
      lassign [$inst getLocation] x y
      if {$x < $row_west} { incr west_cells }
      if {$x >= $row_east} { incr east_cells }
    }
    report "west end logic" [expr {$row_west - $dx0 <= 12 * $dbu_per_um || $west_cells > 0}] \
      "[um [expr {$row_west - $dx0}]] um wide, $west_cells cells"
    report "east end logic" [expr {$dx1 - $row_east <= 12 * $dbu_per_um || $east_cells > 0}] \
      "[um [expr {$dx1 - $row_east}]] um wide, $east_cells cells"
  }

} message]} {
  puts "FAIL floorplan check could not read a figure: $message"
  exit 1
}

puts "floorplan check: $checks checks, $failures failed, $skipped skipped"
if {$failures > 0 || $checks == 0} { exit 1 }
exit 0
