# Slice, scan shift mode

# Define the core clock
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Hold scan enable and test mode on, as the tester does while it shifts.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Derate cells and nets by 5%
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10%, because they have only a typical view.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Set drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# Count port budgets from the mean clock arrival at the slice's registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Constrain the scan chain ends
set_input_delay {*}$core -max 3000 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Keep the functional budgets on the other ports
set spine_inputs [get_ports {rst_core_n config_slice_id[*] time_now[*] time_tick
  insert_valid insert_data[*] refill_valid refill_data[*] descriptor_ready}]
set_input_delay {*}$core -max 400 $spine_inputs
set_input_delay {*}$core -min 0 $spine_inputs

set spine_outputs [get_ports {insert_ready refill_ready descriptor_valid descriptor_data[*]}]
set_output_delay {*}$core -max 400 $spine_outputs
set_output_delay {*}$core -min 0 $spine_outputs

set gate_outputs [get_ports {status_busy status_init_done}]
set_output_delay {*}$core -max 700 $gate_outputs
set_output_delay {*}$core -min 0 $gate_outputs
