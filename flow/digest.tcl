# Stage digest

# Write a sorted dump of the block to $build/digest/STAGE_PART.txt and put the
# SHA-256 of each part into the log and $build/reports/STAGE_digest.txt, so
# that two builds from the same inputs can be compared stage by stage. The
# dump is sorted, so the order of the database's own lists does not count.
proc wire_text {wire} {
  set items {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    lappend items "[$wire getOpcode $index]:[$wire getData $index]"
  }
  return [join $items " "]
}

proc box_text {box} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    set layer "v [$via getName]"
  } else {
    set layer [[$box getTechLayer] getName]
  }
  return "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

proc write_digest {stage} {
  global build
  set block [ord::get_db_block]
  file mkdir $build/digest $build/reports

  # collect each part as lines
  set parts(instances) {}
  foreach inst [$block getInsts] {
    lappend parts(instances) "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]\
      [$inst getOrient] [$inst getPlacementStatus]"
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend parts(instances) "pin [$bterm getName] [box_text $box]"
      }
    }
  }
  set parts(connections) {}
  set parts(guides) {}
  set parts(wires) {}
  foreach net [$block getNets] {
    set name [$net getName]
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    lappend parts(connections) "$name [lsort $pins]"
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend parts(guides) "$name [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      lappend parts(wires) "$name [wire_text $wire]"
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        lappend parts(wires) "$name s [box_text $box]"
      }
    }
  }

  # write the sorted parts and their hashes
  set report [open $build/reports/${stage}_digest.txt w]
  foreach part {instances connections guides wires} {
    set path $build/digest/${stage}_$part.txt
    set out [open $path w]
    puts $out [join [lsort $parts($part)] \n]
    close $out
    set hash [lindex [exec sha256sum $path] 0]
    puts $report "$part [llength $parts($part)] $hash"
    puts "digest $stage $part [llength $parts($part)] $hash"
  }
  close $report
}
