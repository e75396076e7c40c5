# Timing setup

# Read the constraints and stop on any object that they fail to find,
# since such a command silently constrains nothing.
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_messages [utl::teeStringEnd]
set missing [regexp -all -inline -line {^.*(STA-\d+).*not found.*$} $sdc_messages]
if {[llength $missing] > 0} {
  utl::error FLW 1 "constraints match nothing: [lindex $missing 0]"
}

# Derate 5% on cells and nets, 10% on typical-only SRAMs. An early check
# derate would cut the SRAMs' 50 ps hold time to 45 ps, below the full hold
# time that sign-off reads, so only their setup check is derated.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram_cells [get_lib_cells -quiet */fakeram*]
if {[llength $sram_cells] > 0} {
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
  set_timing_derate -late -cell_check 1.10 $sram_cells
}

# estimate wires by the kit's layer values, the clock on M5
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# keep weak, unscannable and clock cells out of repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICG* DHL* DLL* DFFASRHQN* TIE*}
