# Synthesis

yosys -import

set level $::env(LEVEL)
set build $::env(BUILD)
source flow/$level/settings.tcl

# cell libraries in LVT and RVT, flops from LVT
set cell_libs $::env(SYNTH_LIBS)
set flop_lib [lsearch -inline $cell_libs *SEQ_LVT*]
set sram_libs [glob $::env(PLATFORM_DIR)/lib/NLDM/fakeram*.lib]
set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use DFFHQx4* -dont_use DFFLQ*
  -dont_use SDF* -dont_use ICG* -dont_use DHL* -dont_use DLL* -dont_use *DFFASRHQN*}

# read cells and macros as black boxes
foreach lib [concat $cell_libs $sram_libs] {
  read_liberty -lib -setattr liberty_cell $lib
}

# read the design
set slang_args [list -D SYNTHESIS --top $top --keep-hierarchy --ignore-assertions]
foreach parameter $top_parameters {
  lappend slang_args -G $parameter
}
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Map register arrays to flops word by word before the memory passes can
# merge their write ports into wider words (the top's refill counters became
# two 36-bit words), so that every register keeps its RTL name.
if {[info exists map_register_arrays] && $map_register_arrays} {
  yosys proc
  opt_clean
  memory -nowiden -nosat
}

# Keep every unit above the cost threshold as its own module, so that its
# registers and timing reports keep their names, and flatten the rest.
synth -top $top -run :fine
setattr -mod -set gate_cost_equivalent 1 =A:liberty_cell =A:blackbox
keep_hierarchy -min_cost $keep_hierarchy_cost
synth -top $top -flatten -run coarse:fine
synth -top $top -run fine: -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# name flops after the registers they hold
yosys rename -wire -suffix _reg {t:$_*DFF*}

# gate clocks ahead of flop mapping
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops

# map flops, then swap them for scan flops
dfflibmap -liberty $flop_lib -dont_use DFFHQx4* -dont_use DFFLQ*
techmap -map flow/scan_flops.v
opt

# map logic for delay
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.9"
close $file
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
abc -script flow/abc.script -D $clock_period -constr $constraints {*}$liberty_args {*}$dont_use
opt_clean -purge

# tie constants and buffer feedthroughs
setundef -zero
splitnets
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# report and write
tee -o $build/reports/synth_check.txt check -mapped
foreach lib $sram_libs {
  lappend liberty_args -liberty $lib
}
tee -o $build/reports/synth_stat.txt stat -top $top {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
