# Egress region

set block [ord::get_db_block]

# collect the egress registers by name
set egress_insts [dict create]
foreach inst [$block getInsts] {
  foreach pattern $egress_cells {
    if {[string match $pattern [$inst getName]]} {
      dict set egress_insts [$inst getName] $inst
    }
  }
}
if {[dict size $egress_insts] == 0} {
  utl::error FLW 40 "no instance matches the egress patterns $egress_cells"
}

# add each clock gate that clocks only egress registers
set gates [dict create]
dict for {name inst} $egress_insts {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set driver [[$clock getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    dict set gates [[$driver getInst] getName] [$driver getInst]
  }
}
dict for {name gate} $gates {
  set own 1
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $egress_insts [[$iterm getInst] getName]]} {
      set own 0
    }
  }
  if {$own} {
    dict set egress_insts $name $gate
  }
}

# Add the logic from descriptor_ready to the registers and gates, which has
# the input budget alone to settle in.
set ready [$block findBTerm descriptor_ready]
if {$ready eq "NULL"} {
  utl::error FLW 41 "no port descriptor_ready"
}
set nets [list [$ready getNet]]
set cone 0
set ready_cone [dict create]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master findMTerm CLK] ne "NULL" || [$master isBlock]} {
        continue
      }
      if {[dict exists $egress_insts [$inst getName]]} {
        continue
      }
      dict set egress_insts [$inst getName] $inst
      dict set ready_cone [$inst getName] $inst
      incr cone
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set nets $next
}
if {$cone > $egress_cone_limit} {
  utl::error FLW 42 "descriptor_ready fans out to $cone gates, more than the $egress_cone_limit of an egress stage"
}

# Keep repair buffers off the nets from descriptor_ready to the gates'
# enables. The egress registers are clocked later than their gates, and hold
# repair would otherwise delay the shared nets and take the enables' setup.
set nets {}
dict for {name gate} $gates {
  if {[dict exists $egress_insts $name]} {
    lappend nets [[$gate findITerm ENA] getNet]
  }
}
set held 0
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    set in_cone [expr {$driver ne "NULL" && [dict exists $ready_cone [[$driver getInst] getName]]}]
    if {[$net isDoNotTouch] || (!$in_cone && $net ne [$ready getNet])} {
      continue
    }
    $net setDoNotTouch 1
    incr held
    if {!$in_cone} {
      continue
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend next [$iterm getNet]
      }
    }
  }
  set nets $next
}

# add the buffers of the descriptor ports
foreach bterm [$block getBTerms] {
  if {[string match descriptor_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      dict set egress_insts [[$iterm getInst] getName] [$iterm getInst]
    }
  }
}

# cell area of the region's members
set area 0
dict for {name inst} $egress_insts {
  set master [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Start the region at the lowest descriptor pin of the east edge, away from
# the refill pins below, make it at least as tall as the pins span, and reach
# west far enough for the members at the region's utilization.
set pin_bottom inf
set pin_top -inf
foreach bterm [$block getBTerms] {
  if {![string match descriptor_* [$bterm getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set pin_bottom [expr {min($pin_bottom, [ord::dbu_to_microns [$box yMin]])}]
  set pin_top [expr {max($pin_top, [ord::dbu_to_microns [$box yMax]])}]
}
set core [$block getCoreArea]
set region_right [ord::dbu_to_microns [$core xMax]]
set region_height [expr {max($pin_top - $pin_bottom, $egress_region_height)}]
set region_bottom [expr {floor($pin_bottom / 0.27) * 0.27}]
set region_top [expr {ceil(($pin_bottom + $region_height) / 0.27) * 0.27}]
set region_width [expr {$area / $egress_region_utilization / ($region_top - $region_bottom)}]
set region_left [expr {floor(($region_right - $region_width) / 0.054) * 0.054}]

# The region must stay in the east end region, clear of the slices' halos
# and of the keep-out.
set slice_right 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set slice_right [expr {max($slice_right, [ord::dbu_to_microns [[$inst getBBox] xMax]] + $macro_halo)}]
  }
}
if {$region_left < $slice_right} {
  utl::error FLW 43 [format "egress region from x %.2f reaches the slices at x %.2f" $region_left $slice_right]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[ord::dbu_to_microns [$box xMax]] > $region_left && [ord::dbu_to_microns [$box xMin]] < $region_right &&
      [ord::dbu_to_microns [$box yMax]] > $region_bottom && [ord::dbu_to_microns [$box yMin]] < $region_top} {
    utl::error FLW 44 "egress region overlaps a placement blockage"
  }
}

# Spread the members over the region, column by column in name order, and
# fix them while the rest is placed around them. The global placer diverged
# on this design with the region as a placement region (GPL-0305), since it
# counted 1,524 um2 of fixed cells into a region of 323 um2.
set members [lsort -dictionary [dict keys $egress_insts]]
set egress_members [lmap name $members {dict get $egress_insts $name}]
set rows [expr {int(($region_top - $region_bottom) / 0.27)}]
set columns [expr {int(ceil(double([llength $members]) / $rows))}]
set pitch [expr {($region_right - $region_left) / $columns}]
set index 0
foreach inst $egress_members {
  set x [expr {$region_left + ($index / $rows) * $pitch}]
  set y [expr {$region_bottom + ($index % $rows) * 0.27}]
  $inst setLocation [ord::microns_to_dbu [expr {floor($x / 0.054) * 0.054}]] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  incr index
}
puts [format "regions: egress %.2f %.2f %.2f %.2f um, %d cells (%d gates, %d on the ready cone, %d nets held), %.1f um2" \
  $region_left $region_bottom $region_right $region_top [dict size $egress_insts] [dict size $gates] $cone $held $area]
