# eif functional mode, times in ps and loads in fF

# Core clock
# The period is the speed grade's, from the flow's settings: 1000 ps for
# the two- and three-lane releases at 1.0 GHz, 800 ps for the 1.25 GHz grade.
set core_period $::env(CLOCK_PERIOD_PS)
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Fabric clock
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks fabric_clk]

# Mode pins
# Functional mode holds scan shift and the core reset bypass off.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 4 [get_ports in_ready*]
set_load 10 [get_ports {out_* ahb_hrdata* ahb_hreadyout ahb_hresp irq}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM Liberty has a typical view only, so its arcs get 10% either way
# and its setup and hold times grow by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram*]

# Port budgets count from the mean clock arrival at the registers. The core
# clock ports keep their share of the period in every grade: 40% west, 50%
# east and 25% on the south edge.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# West edge, descriptor links
set west_inputs [get_ports {in_valid* in_desc*}]
set west_budget [expr {$core_period * 40 / 100}]
set_input_delay {*}$core -max $west_budget $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max $west_budget [get_ports in_ready*]
set_output_delay {*}$core -min 0 [get_ports in_ready*]

# East edge, merged descriptors
set east_outputs [get_ports {out_valid* out_desc* out_mtu_exceeded* out_parity_error*}]
set_output_delay {*}$core -max [expr {$core_period * 50 / 100}] $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# North edge, AHB-Lite slave and interrupt
set north_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready fabric_rst_n}]
set north_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 1250 $north_inputs
set_input_delay {*}$fabric -min 0 $north_inputs
set_output_delay {*}$fabric -max 1250 $north_outputs
set_output_delay {*}$fabric -min 0 $north_outputs
set_output_delay {*}$fabric -max 1000 [get_ports irq]
set_output_delay {*}$fabric -min 0 [get_ports irq]

# South edge, scan and test
# Chain 11 holds the fabric flops, the other chains the core flops.
set south_core_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set south_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set south_budget [expr {$core_period * 25 / 100}]
set_input_delay {*}$core -max $south_budget $south_core_inputs
set_input_delay {*}$core -min 0 $south_core_inputs
set_output_delay {*}$core -max $south_budget $south_core_outputs
set_output_delay {*}$core -min 0 $south_core_outputs
set_input_delay {*}$fabric -max $south_budget [get_ports {scan_in[11]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$fabric -max $south_budget [get_ports {scan_out[11]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[11]}]

# Clock crossings
# The clocks are asynchronous and only synchronized levels and held words
# cross. Each crossing is bounded by one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Core reset
# core_rst_n is asynchronous. Its paths into the reset synchronizer and the
# in_ready gate are bounded by one core period and have no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Table write data
# The write data register is loaded at least two edges before the write edge
# and held one edge after it, which an assertion in the testbench checks, so
# wd_in gets two cycles for setup and its hold check one cycle before launch.
# Synthesis names those flops after the SRAM wrapper wires that they drive, so
# they are found as the fan-in of the wd_in pins.
set write_data_pins [get_pins */wd_in*]
set write_data [get_fanin -to $write_data_pins -flat -startpoints_only -only_cells]
set_multicycle_path -setup 2 -from $write_data -to $write_data_pins
set_multicycle_path -hold 2 -from $write_data -to $write_data_pins
