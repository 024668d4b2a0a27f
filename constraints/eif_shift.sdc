# eif scan shift mode at 100 MHz on both clock ports, times in ps and loads in fF

# Core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 75 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Fabric clock
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks fabric_clk]

# Mode pins
# Shift mode holds every flop in scan shift, every clock gate open and the core
# reset synchronizer bypassed from its pin.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
# The shift limits ask at least 5 fF on every port, so in_ready keeps 5 here.
set_load 5 [all_outputs]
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

# Port budgets, a quarter of the shift period on each side
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# Core ports
# In test_mode core_rst_n bypasses the synchronizer and is driven by the
# tester like any other input, so it takes the shift budget and no max delay.
set core_inputs [get_ports {core_rst_n in_valid* in_desc* scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_outputs [get_ports {in_ready* out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core -max 2500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Fabric ports
set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready fabric_rst_n scan_in[11]}]
set fabric_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp irq scan_out[11]}]
set_input_delay {*}$fabric -max 2500 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 2500 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Functional core period of the speed grade
set crossing_bound $::env(CLOCK_PERIOD_PS)

# Clock crossings
# The clock ports stay unrelated in shift, so crossings keep the functional
# bound of one core period of the speed grade and have no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# SRAM pins
# test_mode and scan_en hold every macro's ce_in and we_in at 0, which the
# case analysis above propagates, so the macros neither read nor write in
# this mode and their address and write data pins have no hold requirement.
# An assertion at each bank checks the enables in every testbench run.
set_false_path -hold -to [get_pins {*/addr_in* */wd_in*}]
