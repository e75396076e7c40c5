# Top level, scan shift mode

# Define the clocks
# Both clocks shift at 100 MHz and no chain mixes them, so they are left related and a scan port can be timed against
# either.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ref -period 10000 [get_ports clk_ref]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold scan enable and test mode on, as the tester does while it shifts.
set_case_analysis 1 [get_ports {scan_en test_mode}]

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
set ref [at_mean_arrival clk_ref]

# Constrain the scan chain ends and resets, south edge
# In test mode the reset pins drive the resets directly, so the tester times them like the scan inputs.
# Chain 3 holds the clk_ref flops, so its ends are timed against clk_ref.
set_input_delay {*}$core -max 3000 [get_ports {scan_in[0] scan_in[1] scan_in[2] rst_core_n}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] rst_core_n}]
set_input_delay {*}$ref -max 3000 [get_ports {scan_in[3] rst_ref_n}]
set_input_delay {*}$ref -min 0 [get_ports {scan_in[3] rst_ref_n}]
set_output_delay {*}$core -max 3000 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$ref -max 3000 [get_ports {scan_out[3]}]
set_output_delay {*}$ref -min 0 [get_ports {scan_out[3]}]

# Keep the functional budgets on the other ports
set ingress_inputs [get_ports {ingress_tdata[*] ingress_tkeep[*] ingress_tuser[*] ingress_tvalid}]
set_input_delay {*}$core -max 400 $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max 400 [get_ports ingress_tready]
set_output_delay {*}$core -min 0 [get_ports ingress_tready]

set_output_delay {*}$core -max 520 [get_ports {descriptor_data[*] descriptor_valid}]
set_output_delay {*}$core -min 0 [get_ports {descriptor_data[*] descriptor_valid}]
set_input_delay {*}$core -max 480 [get_ports descriptor_ready]
set_input_delay {*}$core -min 0 [get_ports descriptor_ready]

set_input_delay {*}$core -max 480 [get_ports {refill_data[*] refill_valid}]
set_input_delay {*}$core -min 0 [get_ports {refill_data[*] refill_valid}]
set_output_delay {*}$core -max 520 [get_ports refill_ready]
set_output_delay {*}$core -min 0 [get_ports refill_ready]

# Find the first stage of the tick synchronizer
set tick_sync [get_cells {u_time.u_sync.stage1*}]
# The tick toggle enters a two-flop synchronizer, whose functional input is unused while shifting, so only its delay
# is bounded.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_ref] -to $tick_sync
# The two clocks' trees are not balanced to each other, so the crossing gets no hold check.
set_false_path -hold -from [get_clocks clk_ref] -to $tick_sync

# Find the reset synchronizers' own flops
set reset_sync_flops [get_cells {u_core_reset.stage*_reg u_ref_reset.stage*_reg}]
# In test mode the synchronizers' outputs are deselected and their flops are on no chain, so nothing observes their
# state and the reset pins need no removal check at them. Every other reset load stays timed from the pins.
set_false_path -hold -from [get_ports {rst_core_n rst_ref_n}] -to $reset_sync_flops
