# Reset bypass proof

# In shift mode the constraints waive the removal check from the reset pins
# to the reset synchronizers' own flops. This run shows, on the top's netlist
# under shift mode's case analysis, that no timing path leaves those flops for
# any endpoint but the synchronizers themselves, so nothing observes them.
# TEST_MODE=0 repeats it in functional mode, where it must fail.

set build_root $::env(BUILD_ROOT)
set test_mode [expr {[info exists ::env(TEST_MODE)] ? $::env(TEST_MODE) : 1}]
set netlist $build_root/lro_top/final.v
if {![file exists $netlist]} {
  puts "reset bypass: FAIL no netlist $netlist"
  exit 1
}

# read one corner of the kit, the slice view and the top
set kit_lib $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO_${vt}_TT_nldm_211120 INVBUF_${vt}_TT_nldm_220122 OA_${vt}_TT_nldm_211120 SIMPLE_${vt}_TT_nldm_211120} {
    read_liberty $kit_lib/asap7sc7p5t_[subst $group].lib.gz
  }
  read_liberty $kit_lib/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $build_root/lro_slice/views/lro_slice_TT.lib
read_verilog $netlist
link_design lro_top
puts "reset bypass: netlist read, test_mode $test_mode"

# clocks and the test controls as in shift mode
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ref -period 10000 [get_ports clk_ref]
set_case_analysis $test_mode [get_ports {scan_en test_mode}]

# list every endpoint that a path from a synchronizer flop reaches
set flops [get_cells {u_core_reset.stage*_reg u_ref_reset.stage*_reg}]
if {[llength $flops] != 4} {
  puts "reset bypass: FAIL found [llength $flops] synchronizer flops, expected 4"
  exit 1
}
set own [lmap flop $flops {get_full_name $flop}]
set outside 0
foreach path [find_timing_paths -from $flops -unconstrained -group_path_count 10000 -endpoint_path_count 1] {
  set endpoint [get_full_name [$path pin]]
  set instance [file dirname $endpoint]
  if {$instance ni $own} {
    incr outside
    if {$outside <= 5} {
      puts "reset bypass: path to $endpoint"
    }
  }
}

if {$outside > 0} {
  puts "reset bypass: FAIL $outside endpoints outside the synchronizers are reached from their flops"
  exit 1
}
puts "reset bypass: PASS the synchronizers' flops reach only each other"
