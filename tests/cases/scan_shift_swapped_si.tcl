# Scan chain with two scan inputs swapped

# Write the netlist of a placed database with the scan inputs of two flops in
# the middle of the first chain exchanged, which the scan shift simulation
# must fail.

# Read the database
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Take the 100th and 200th flops of chain 0 from the stitching report
set report [open [file dirname $::env(DATABASE)]/reports/scan_chains.txt]
set names {}
set in_chain 0
foreach line [split [read $report] \n] {
  if {$line eq "chain 0"} {
    set in_chain 1
  } elseif {[string match "chain *" $line]} {
    set in_chain 0
  } elseif {$in_chain && [regexp {^\s+(\S+)\s+\d+$} $line -> name]} {
    lappend names $name
  }
}
close $report
set first [$block findInst [lindex $names 99]]
set second [$block findInst [lindex $names 199]]

# Swap their scan inputs
set first_pin [$first findITerm SI]
set second_pin [$second findITerm SI]
set first_net [$first_pin getNet]
set second_net [$second_pin getNet]
puts "swapping the scan inputs of [$first getName] and [$second getName]"
$first_pin disconnect
$second_pin disconnect
$first_pin connect $second_net
$second_pin connect $first_net

# Write the copy
write_verilog -remove_cells TAPCELL_ASAP7_75t_R $::env(OUTPUT)
