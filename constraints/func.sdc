source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB CLOCK
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# The scan enable is held low in this mode, so every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical view, so their delays carry twice the cells' derate
set srams [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# CLOCK PORTS
# Both clocks arrive from the cluster's clock distribution, whose last stage is a BUFx8
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk pclk}]

# MESH PORTS
# The mesh stop abuts the north edge: a BUFx4 drives each input, and each output sees about
# 10 um of wire and one register input.
set mesh_inputs [get_ports -filter "direction == input" mesh_*]
set mesh_outputs [get_ports -filter "direction == output" mesh_*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $mesh_inputs
set_load 3 $mesh_outputs

# DRAIN PORTS
# Drain slices sit across the cluster, so each input comes from a BUFx8 repeater and each output
# drives about 50 um of wire to the first repeater.
set drain_inputs [get_ports -filter "direction == input" drain_*]
set drain_outputs [get_ports -filter "direction == output" drain_*]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y $drain_inputs
set_load 10 $drain_outputs

# APB PORTS
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $apb_inputs
set_load 5 $apb_outputs

# RESET AND SCAN PORTS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {rst_n preset_n scan_en scan_in[*]}]
set_load 5 [get_ports {scan_out[*]}]

# CORE PORT BUDGETS
# Budgets count from the mean clock arrival at the registers, so that the tree's latency
# does not eat into the neighbour's share.
set_input_delay {*}[at_mean_arrival clk] -max 445 $mesh_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $mesh_inputs
set_output_delay {*}[at_mean_arrival clk] -max 445 $mesh_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $mesh_outputs
set_input_delay {*}[at_mean_arrival clk] -max 500 $drain_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $drain_inputs
set_output_delay {*}[at_mean_arrival clk] -max 500 $drain_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $drain_outputs

# APB PORT BUDGETS
set_input_delay {*}[at_mean_arrival pclk] -max 5000 $apb_inputs
set_input_delay {*}[at_mean_arrival pclk] -min 0 $apb_inputs
set_output_delay {*}[at_mean_arrival pclk] -max 5000 $apb_outputs
set_output_delay {*}[at_mean_arrival pclk] -min 0 $apb_outputs

# RESETS
# rst_n and preset_n are asserted at any time. Each enters its own two-flop synchronizer and the
# other domain's, and also closes its domain's port handshakes at once. Every path from them is
# bounded to 1000 ps without clock latency, so that an assertion takes effect within one core
# cycle, and has no hold check. The input delays only give each port its own domain's clock.
set reset_ports [get_ports {rst_n preset_n}]
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports preset_n]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# CLOCK CROSSING
# clk and pclk are asynchronous. Every path between them is a handshake request or acknowledge
# into a two-flop synchronizer, data held stable while it crosses, or a reset synchronized into
# the other domain. Each is bounded to one core period without clock latency, which is well
# inside the two synchronizer stages, and has no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# SCAN PORTS
# The scan pins get half a core period each way, so that the paths through them stay bounded
# once the chains are stitched. Chain 15 is the APB domain's, so its pins count on pclk.
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}[at_mean_arrival clk] -max 555 $scan_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $scan_inputs
set_output_delay {*}[at_mean_arrival clk] -max 555 $scan_outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $scan_outputs
set_input_delay {*}[at_mean_arrival pclk] -max 555 [get_ports {scan_in[15]}]
set_input_delay {*}[at_mean_arrival pclk] -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}[at_mean_arrival pclk] -max 555 [get_ports {scan_out[15]}]
set_output_delay {*}[at_mean_arrival pclk] -min 0 [get_ports {scan_out[15]}]
