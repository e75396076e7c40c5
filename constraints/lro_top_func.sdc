# Top level, functional mode

# Define the clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_ref -period 6400 [get_ports clk_ref]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan and test control off, as the chip does in operation.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Derate cells and nets by 5%
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the slices' SRAMs by 10% when the slices are read flat, because the SRAMs have only a typical view.
set sram_cells [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32 */fakeram7_64x28}]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# Set drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 5 [get_ports ingress_tready]
set_load 10 [get_ports {descriptor_data[*] descriptor_valid refill_ready scan_out[*]}]

# Limit every pin's transition to the cells' 320 ps. The slices' timing views
# carry no limit on their inputs, which the spine nets reached at over 500 ps.
set_max_transition 320 [current_design]

# Count port budgets from the mean clock arrival at the top's registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Constrain the ingress, west edge
set ingress_inputs [get_ports {ingress_tdata[*] ingress_tkeep[*] ingress_tuser[*] ingress_tvalid}]
set_input_delay {*}$core -max 400 $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max 400 [get_ports ingress_tready]
set_output_delay {*}$core -min 0 [get_ports ingress_tready]

# Constrain the descriptors, east edge
set_output_delay {*}$core -max 520 [get_ports {descriptor_data[*] descriptor_valid}]
set_output_delay {*}$core -min 0 [get_ports {descriptor_data[*] descriptor_valid}]
set_input_delay {*}$core -max 480 [get_ports descriptor_ready]
set_input_delay {*}$core -min 0 [get_ports descriptor_ready]

# Constrain the buffer refill, east edge
set_input_delay {*}$core -max 480 [get_ports {refill_data[*] refill_valid}]
set_input_delay {*}$core -min 0 [get_ports {refill_data[*] refill_valid}]
set_output_delay {*}$core -max 520 [get_ports refill_ready]
set_output_delay {*}$core -min 0 [get_ports refill_ready]

# Constrain the scan chain ends, south edge; chain 3 holds the clk_ref flops
set ref [at_mean_arrival clk_ref]
set_input_delay {*}$core -max 400 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$core -max 400 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$ref -max 400 [get_ports {scan_in[3]}]
set_input_delay {*}$ref -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$ref -max 400 [get_ports {scan_out[3]}]
set_output_delay {*}$ref -min 0 [get_ports {scan_out[3]}]

# Reference the resets to their own clocks, south edge
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_ref [get_ports rst_ref_n]

# The resets assert asynchronously at their synchronizers, so each pin gets a bound instead of a recovery check.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_core_n rst_ref_n}]
# Release is synchronized in each domain, so the reset pins need no removal check.
set_false_path -hold -from [get_ports {rst_core_n rst_ref_n}]

# Find the first stage of the tick synchronizer
set tick_sync [get_cells {u_time.u_sync.stage1*}]
# The tick toggle crosses from clk_ref into a two-flop synchronizer, so only its delay is bounded, to one core period.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_ref] -to $tick_sync
# The clocks are asynchronous, so the crossing has no hold relation.
set_false_path -hold -from [get_clocks clk_ref] -to $tick_sync
