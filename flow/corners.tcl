# Session setup, several corners

set level $::env(LEVEL)
set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
source flow/$level/settings.tcl
set_thread_count $::env(NUM_THREADS)
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $repair_corners}]
suppress_message STA 1212

# read each corner's cell libraries, in every threshold voltage, and the macros
define_corners {*}$corners
set kit_lib $platform/lib/NLDM
foreach corner $corners {
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $kit_lib/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $kit_lib/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $kit_lib/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $kit_lib/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $kit_lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach lib $macro_libs {
    read_liberty -corner $corner [string map [list CORNER $corner] $lib]
  }
}
source flow/digest.tcl
