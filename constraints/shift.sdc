source /opt/signoff/sdc.tcl

# SHIFT CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Shift mode holds the scan enable high, so every chain shifts and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical view, so their delays carry twice the cells' derate
set srams [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# DRIVERS AND LOADS
# As in the functional mode: the mesh stop abuts, drain slices sit across the cluster.
# Chain 15 shifts on pclk, so its scan pins join the APB group.
set clk_inputs [get_ports -filter "direction == input" {mesh_* drain_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_outputs [get_ports -filter "direction == output" {mesh_* drain_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set apb_inputs [get_ports -filter "direction == input" {apb_* scan_in[15]}]
set apb_outputs [get_ports -filter "direction == output" {apb_* scan_out[15]}]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk pclk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports -filter "direction == input" mesh_*]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports -filter "direction == input" drain_*]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $apb_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {rst_n preset_n scan_en scan_in[*]}]
set_load 3 [get_ports -filter "direction == output" mesh_*]
set_load 10 [get_ports -filter "direction == output" drain_*]
set_load 5 $apb_outputs
set_load 5 [get_ports {scan_out[*]}]

# TESTER TIMING
# The tester drives and strobes every pin at 100 MHz with a fifth of the period on each side.
set_input_delay {*}[at_mean_arrival clk] -max 2000 $clk_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $clk_inputs
set_output_delay {*}[at_mean_arrival clk] -max 2000 $clk_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $clk_outputs
set_input_delay {*}[at_mean_arrival pclk] -max 2000 $apb_inputs
set_input_delay {*}[at_mean_arrival pclk] -min 0 $apb_inputs
set_output_delay {*}[at_mean_arrival pclk] -max 2000 $apb_outputs
set_output_delay {*}[at_mean_arrival pclk] -min 0 $apb_outputs

# RESETS
# rst_n and preset_n keep the bound of the functional mode, 1000 ps without clock latency and no
# hold check.
set reset_ports [get_ports {rst_n preset_n}]
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports preset_n]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# CLOCK CROSSING
# The functional crossings between clk and pclk keep their bound of one core period in this mode.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
