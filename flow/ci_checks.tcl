# Placement checks

source flow/setup.tcl
read_db $build/place_global.odb
source flow/timing.tcl
set block [ord::get_db_block]
set failures 0

# record one failed check
proc fail {message} {
  puts "ci: FAIL $message"
  incr ::failures
}

# constraints: every endpoint constrained
set unconstrained_file $build/reports/ci_unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $unconstrained_file
set unconstrained [string trim [exec cat $unconstrained_file]]
if {$unconstrained ne ""} {
  fail "unconstrained endpoints, see $unconstrained_file"
  puts [join [lrange [split $unconstrained "\n"] 0 10] "\n"]
}

# macros: placed, inside the core, on the manufacturing grid, apart
set core_box [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    fail "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin]
      || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "ci: [llength $macros] macros checked"

# supplies: every supply pin on its net, and each net a connected grid
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  fail "$unconnected supply pins not on their net"
}

# Cells are not yet legal after global placement, so judge the grid itself.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "power grid $net: $message"
  }
}

if {$failures > 0} {
  puts "ci: $failures checks failed"
  exit 1
}
puts "ci: all placement checks passed"
