# Floorplan with too many SLVT cells

# Copy a placed database with enough standard cells swapped to their SLVT masters that a third of the cells
# are SLVT, which the floorplan check must fail.

# Read the database
read_db $::env(DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]

# Find the cells that count for the share and those that have an SLVT twin
set counted 0
set slvt 0
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {![regexp {^(.*)_(SL|L|R)$} [$master getName] -> base flavour]} continue
  incr counted
  if {$flavour eq "SL"} {
    incr slvt
  } elseif {[$db findMaster ${base}_SL] ne "NULL"} {
    lappend candidates $inst ${base}_SL
  }
}

# Swap cells until a third are SLVT
set target [expr {($counted + 2) / 3}]
puts "swapping [expr {max(0, $target - $slvt)}] cells to SLVT, to $target of $counted"
foreach {inst name} $candidates {
  if {$slvt >= $target} break
  if {![$inst swapMaster [$db findMaster $name]]} { error "can't swap [$inst getName] to $name" }
  incr slvt
}
if {$slvt < $target} { error "only $slvt of $counted cells could be made SLVT" }

# Write the copy
write_db $::env(OUTPUT)
