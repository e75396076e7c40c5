# Slice parasitics with nets left out

# Write a copy of the flat timing inputs whose slice parasitics lack every
# tenth net, which flat timing must find unannotated.

set source $::env(SOURCE)
set output $::env(OUTPUT)
set spef_name [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "final.spef"}]
file mkdir $output/lro_slice $output/lro_top

# copy the slice parasitics without every tenth net
set input [open $source/lro_slice/$spef_name]
set copy [open $output/lro_slice/$spef_name w]
set nets 0
set dropped 0
set keep 1
while {[gets $input line] >= 0} {
  if {[string match {[*]D_NET *} $line]} {
    incr nets
    set keep [expr {$nets % 10 != 0}]
    if {!$keep} {
      incr dropped
    }
  }
  if {$keep} {
    puts $copy $line
  }
  if {[string match {[*]END*} $line]} {
    set keep 1
  }
}
close $input
close $copy
puts "left out $dropped of $nets nets of the slice parasitics"

# take the other inputs as they are
foreach file [list lro_slice/final.v lro_top/final.v lro_top/$spef_name] {
  file delete $output/$file
  file link -symbolic $output/$file [file normalize $source/$file]
}
