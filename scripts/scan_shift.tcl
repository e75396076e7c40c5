#!/usr/bin/env tclsh
# Scan shift simulation

set usage "usage: scan_shift.tcl lro_slice|lro_top \[build_root\] \[-netlist file\]"
set netlist ""
set arguments {}
for {set index 0} {$index < [llength $argv]} {incr index} {
  set argument [lindex $argv $index]
  if {$argument eq "-netlist" && $index + 1 < [llength $argv]} {
    incr index
    set netlist [file normalize [lindex $argv $index]]
  } else {
    lappend arguments $argument
  }
}
lassign $arguments level build_root
if {$level ni {lro_slice lro_top} || [llength $arguments] > 2} {
  puts stderr $usage
  exit 2
}
if {$build_root eq ""} {
  set build_root build
}

set root [file dirname [file dirname [file normalize [info script]]]]
cd $root
set platform [expr {[info exists env(PLATFORM_DIR)] ? $env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set threads [expr {[info exists env(NUM_THREADS)] ? min($env(NUM_THREADS), 4) : 4}]
# Take the netlists of the placed databases, or of another stage (SCAN_STAGE=final)
set stage [expr {[info exists env(SCAN_STAGE)] ? $env(SCAN_STAGE) : "place"}]
set work [file normalize $build_root/$level/scan_shift[expr {$stage eq "place" ? "" : "_$stage"}]]
if {$netlist ne ""} {
  set work [file normalize $build_root/$level/scan_shift_[file rootname [file tail $netlist]]]
}
file mkdir $work

# stop with a FAIL line on any error
proc fail {message} {
  puts "scan shift: $message"
  puts "SCAN SHIFT FAIL"
  exit 1
}

# run a tool with its log, and stop when it fails
proc run {name args} {
  global work
  puts "scan shift: $name"
  if {[catch {exec {*}$args > $work/$name.log 2>@1}]} {
    puts [exec tail -n 20 $work/$name.log]
    fail "$name failed, log $work/$name.log"
  }
}

# read the chains that the stitching reported
proc read_chains {report} {
  if {![file exists $report]} {
    fail "no chain report $report"
  }
  set file [open $report]
  set chains {}
  foreach line [split [read $file] \n] {
    if {[regexp {^(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(yes|no)\s+\d+\s+\d+(?:\s+(\d+))?} $line -> chain input \
           output clock flops length inverting lockups]} {
      if {$lockups eq ""} {
        set lockups 0
      }
      lappend chains [list $chain $length [expr {$inverting eq "yes"}] $clock $lockups]
    }
  }
  close $file
  if {[llength $chains] == 0} {
    fail "no chains in $report"
  }
  return $chains
}

# write the netlists from the stage's databases; the top reads the slice's
set netlists {}
set levels [expr {$level eq "lro_top" ? {lro_slice lro_top} : {lro_slice}}]
foreach name $levels {
  set database $build_root/$name/$stage.odb
  if {$name eq $level && $netlist ne ""} {
    if {![file exists $netlist]} {
      fail "no netlist $netlist"
    }
    lappend netlists $netlist
    continue
  }
  if {![file exists $database]} {
    fail "no $stage database $database"
  }
  set script $work/write_$name.tcl
  set file [open $script w]
  puts $file "read_db $database"
  puts $file "write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER*} $work/$name.v"
  close $file
  run write_$name openroad -no_init -no_splash -exit $script
  lappend netlists $work/$name.v
}

# Model the cells from their Liberty functions, the SRAMs as empty boxes,
# since no chain passes through them.
set script $work/cells.ys
set file [open $script w]
foreach vt {LVT RVT SLVT} {
  foreach group {AO_VT_SS_nldm_211120 INVBUF_VT_SS_nldm_220122 OA_VT_SS_nldm_211120 SIMPLE_VT_SS_nldm_211120
                 SEQ_VT_SS_nldm_220123} {
    set name asap7sc7p5t_[string map [list VT $vt] $group].lib
    set source [lindex [glob -nocomplain $platform/lib/NLDM/$name $platform/lib/NLDM/$name.gz] 0]
    if {$source eq ""} {
      fail "no Liberty $name in the kit"
    }
    exec sh -c "zcat -f $source > $work/$name"
    puts $file "read_liberty -ignore_miss_func $work/$name"
  }
}
foreach name {fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x28} {
  puts $file "read_liberty -lib $platform/lib/NLDM/$name.lib"
}
puts $file "write_verilog -noattr $work/cells.v"
puts $file "write_verilog -noattr -blackboxes $work/srams.v"
close $file
run cells yosys -q -s $script

# Copy the clock gate model to every clock gate of the kit, since the tree
# and the ECO resize and swap the synthesis gates.
set file [open scripts/scan_shift_cells.v]
set template [read $file]
close $file
set gate_names {}
foreach name [glob $work/asap7sc7p5t_SEQ_*.lib] {
  set file [open $name]
  foreach {match cell} [regexp -all -inline {cell \((ICG\w+)\)} [read $file]] {
    lappend gate_names $cell
  }
  close $file
}
set gate_names [lsort -unique $gate_names]
if {"ICGx1_ASAP7_75t_R" ni $gate_names} {
  fail "no ICGx1_ASAP7_75t_R in the kit's Liberty"
}
set file [open $work/gates.v w]
foreach cell $gate_names {
  puts $file [string map [list ICGx1_ASAP7_75t_R $cell] $template]
}
close $file
puts "scan shift: [llength $gate_names] clock gate models"

# build the simulation
set chains [read_chains $build_root/$level/reports/scan_chains.txt]

# Count the lockup latches of the level's netlist against the chain report.
# They add no shift stage, so the bit counts stay as the flops give them.
set file [open [lindex $netlists end]]
set latches [llength [regexp -all -inline {\mDLL\w+\s+scan_lockup_\w+} [read $file]]]
close $file
set reported 0
foreach chain $chains {
  incr reported [lindex $chain 4]
}
puts "scan shift: $latches lockup latches in the netlist, $reported in the chain report"
if {$latches != $reported} {
  fail "the netlist and the chain report differ in lockup latches"
}
set defines [list +define+SCAN_CHAINS=[llength $chains]]
if {$level eq "lro_top"} {
  lappend defines +define+SCAN_TOP
}
# Compile the model without C++ optimization, which halves the build, while
# a run of a few thousand cycles takes seconds either way.
run verilate verilator --binary --timing -O1 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD --top-module scan_shift_tb --Mdir $work/obj \
  --build-jobs $threads {*}$defines $work/cells.v $work/srams.v $work/gates.v {*}$netlists \
  scripts/scan_shift_tb.sv

# shift every chain at once
set plusargs {}
foreach chain $chains {
  lassign $chain index length inverting clock lockups
  puts "scan shift: chain $index on $clock, $length flops, $lockups lockup latches,\
    [expr {$inverting ? "inverting" : "non-inverting"}]"
  lappend plusargs +length$index=$length +invert$index=$inverting
}
puts "scan shift: simulate"
set status [catch {exec $work/obj/Vscan_shift_tb {*}$plusargs > $work/simulate.log 2>@1}]
set log [exec cat $work/simulate.log]
puts $log
if {$status != 0 || ![regexp -line {^scan shift: every chain passed$} $log]} {
  puts "SCAN SHIFT FAIL"
  exit 1
}
puts "SCAN SHIFT PASS"
