# Static IR estimate of the top before routing

# Environment: DATABASE, NET (VDD or VSS), SOURCES (bump feed points), POWER
# (instance powers from a sign-off power report), SLICE_MW, and optionally
# TOP_MW and SCALE; OUT is the stem of the voltage and current files.
set net_name $::env(NET)
set out $::env(OUT)
set scale [expr {[info exists ::env(SCALE)] ? $::env(SCALE) : 1.0}]
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Sheet and cut resistances from the kit's setRC.tcl (ohm/um times the minimum
# width); M8 and M9 take M7's value, as the sign-off states for M9.
foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
                      V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$net getName] -voltage 0.7 }
  if {[$net getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
}

# read the top cells' powers
set powers [dict create]
set file [open $::env(POWER) r]
gets $file
while {[gets $file line] >= 0} {
  set fields [split $line "\t"]
  dict set powers [string map {\\ {}} [lindex $fields 0]] [lindex $fields end]
}
close $file

# match the placed cells by name, and scale them to the top's total
set matched 0
set matched_w 0.0
set unmatched 0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "lro_slice"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $powers $name]} {
    set watts [dict get $powers $name]
    lappend cells $inst $watts
    set matched_w [expr {$matched_w + $watts}]
    incr matched
  } else {
    lappend cells $inst 0.0
    incr unmatched
  }
}
set top_scale [expr {[info exists ::env(TOP_MW)] ? $::env(TOP_MW) * 1e-3 / $matched_w : 1.0}]
puts [format "estimate: %d top cells matched (%.3f mW), %d unmatched, scaled by %.3f" $matched [expr {$matched_w * 1e3}] $unmatched $top_scale]
set total 0.0
foreach {inst watts} $cells {
  set watts [expr {$watts * $top_scale * $scale}]
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  set total [expr {$total + $watts}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lro_slice"} {
    set watts [expr {$::env(SLICE_MW) * 1e-3 * $scale}]
    psm::set_inst_power $inst [sta::cmd_scene] $watts
    set total [expr {$total + $watts}]
  }
}
puts [format "estimate: %.3f mW in all" [expr {$total * 1e3}]]

# read the feed points of this net
set file [open $::env(SOURCES) r]
set points {}
set inside 0
while {[gets $file line] >= 0} {
  if {[string match "sources.$net_name = \\\[*" $line]} {
    set inside 1
    continue
  }
  if {$inside && [regexp {^\s*\["(M\d)", ([-0-9.]+), ([-0-9.]+)\]} $line -> layer x y]} {
    lappend points $layer $x $y
  } elseif {$inside} {
    set inside 0
  }
}
close $file
if {[llength $points] == 0} {
  puts "FAIL no sources for $net_name"
  exit 1
}

# The analysis feeds a net over its pins, so turn the grid's pins into wires
# and make one pin of the feed points, each a 1.6 um square.
set net [$block findNet $net_name]
set wire [odb::dbSWire_create $net ROUTED]
foreach term [$net getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set term [lindex [$net getBTerms] 0]
set pin [odb::dbBPin_create $term]
set half [expr {round(0.8 * $dbu)}]
set count 0
foreach {layer x y} $points {
  set cx [expr {round($x * $dbu)}]
  set cy [expr {round($y * $dbu)}]
  odb::dbBox_create $pin [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
  incr count
}
$pin setPlacementStatus FIRM
puts "estimate: $count feed points on $net_name"

analyze_power_grid -net $net_name -voltage_file $out.voltage.csv -enable_em -em_outfile $out.current.csv
