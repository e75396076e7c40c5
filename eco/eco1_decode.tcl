# EtherType decode of ECO 1, mapped to the kit's cells

yosys -import

set build $::env(BUILD)
set cell_libs $::env(SYNTH_LIBS)

# read the cells as black boxes
foreach lib $cell_libs {
  read_liberty -lib $lib
}

# map the decode as synthesis maps the design, with the same cells left out
read_verilog eco/eco1_decode.v
synth -top eco1_decode -flatten
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
abc -D 1000 {*}$liberty_args -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
opt_clean -purge
tee -o $build/decode_stat.txt stat
write_verilog -noattr -noexpr -nohex -nodec $build/decode.v
