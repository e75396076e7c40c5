# Routed top views

source flow/setup.tcl
read_db $build/final.odb
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The model would otherwise carry the clock's source latency into every arc.
set_clock_latency -source 0 [all_clocks]

# write the timing model of this corner, with the tree's insertion delay
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$build/views"}]
file mkdir $views
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib

# Return the parts of a rectangle {x0 y0 x1 y1} that lie outside another
proc subtract {outer inner} {
  lassign $outer x0 y0 x1 y1
  lassign $inner left bottom right upper
  set parts {}
  foreach part [list [list $x0 $y0 $x1 $bottom] [list $x0 $upper $x1 $y1] \
                  [list $x0 $bottom $left $upper] [list $right $bottom $x1 $upper]] {
    lassign $part a b c d
    if {$c > $a && $d > $b} {
      lappend parts $part
    }
  }
  return $parts
}

# write the abstract once, with the keep-out open
if {$corner eq "SS"} {
  # Find the keep-out, a hard placement blockage with routing obstructions on
  # the same box, in microns
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set keepouts {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set openings {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set rectangle [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$rectangle in $keepouts} {
      dict set openings [[$box getTechLayer] getName] [lmap value $rectangle {expr {double($value) / $dbu}}]
    }
  }
  if {[llength $keepouts] != 1 || [dict size $openings] == 0} {
    utl::error FLW 5 "expected one keep-out with routing obstructions, found [llength $keepouts] blockages and\
      [dict size $openings] obstructed layers"
  }

  # The abstract blocks the whole die on every layer that the block uses. Open
  # the keep-out again on the layers that the block leaves free there, the
  # obstructed metals and the threshold-voltage implants, so that the chip can
  # use the corner. M8 and M9 keep their straps over it.
  set lef $views/$top.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set opening [lindex [dict values $openings] 0]
  set implants {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "IMPLANT"} {
      lappend implants [$layer getName]
    }
  }
  set file [open $lef r]
  set text [read $file]
  close $file
  set opened {}
  foreach layer [concat [dict keys $openings] $implants] {
    set pattern "(\n    LAYER $layer ;\n)     RECT  (\[-0-9.\]+) (\[-0-9.\]+) (\[-0-9.\]+) (\[-0-9.\]+) ;\n"
    if {![regexp $pattern $text match head x0 y0 x1 y1]} {
      if {[dict exists $openings $layer]} {
        utl::error FLW 6 "no whole-die obstruction on $layer in $lef to open the keep-out in"
      }
      continue
    }
    set rectangles ""
    foreach part [subtract [list $x0 $y0 $x1 $y1] $opening] {
      append rectangles "     RECT  [join [lmap value $part {format %.3f $value}]] ;\n"
    }
    set text [string map [list $match $head$rectangles] $text]
    lappend opened $layer
  }
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
  puts "views: keep-out $opening um opened on [join $opened {, }] in $lef"
}
