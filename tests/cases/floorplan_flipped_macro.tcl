# Floorplan with a flipped macro

# Copy a placed database with its first flow-state bank (slice) or first slice (top) turned to the other
# orientation, which the floorplan check must fail.

# Read the database
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Flip the first macro of interest
set target [dict get {lro_slice fakeram_256x128 lro_top lro_slice} [$block getName]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $target} continue
  set orientation [expr {[$inst getOrient] eq "R0" ? "MY" : "R0"}]
  puts "flipping [$inst getName] from [$inst getOrient] to $orientation"
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setOrient $orientation
  $inst setPlacementStatus $status
  break
}

# Write the copy
write_db $::env(OUTPUT)
