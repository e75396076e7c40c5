# Session setup

set level $::env(LEVEL)
set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
source flow/$level/settings.tcl
set_thread_count $::env(NUM_THREADS)

# The kit's Liberty has timing groups on output pins, which the reader flags
# once for each; they carry no arcs that matter here.
suppress_message STA 1212

# read one corner of the cell libraries, in every threshold voltage
set kit_lib $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $kit_lib/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $kit_lib/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $kit_lib/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $kit_lib/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $kit_lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# read the macros; the SRAMs have a typical view only
foreach lib $macro_libs {
  read_liberty [string map [list CORNER $corner] $lib]
}
source flow/digest.tcl
