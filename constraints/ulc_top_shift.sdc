# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan enable is not held by case analysis here. It changes between two edges of the 10 ns clock where a load ends and an
# unload begins, so its paths to the SE pin of every scan flop and clock gate are timed on the shift budget below, beside the chains.

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The index SRAM has a typical view only, so its own arcs carry 10% at every corner: its delays (clock to rd_out) and
# its timing checks (setup and hold at addr_in, ce_in, we_in and wd_in), which -cell_delay does not reach.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram7_2048x39]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# antenna stream
set antenna_inputs [get_ports {ant_valid ant_data[*] ant_sym ant_prb}]
set_input_delay {*}$outside -max 3000 $antenna_inputs
set_input_delay {*}$outside -min 0 $antenna_inputs
set_output_delay {*}$outside -max 3000 [get_ports ant_ready]
set_output_delay {*}$outside -min 0 [get_ports ant_ready]

# beam stream
set beam_outputs [get_ports {beam_valid beam_data[*] beam_sym beam_prb}]
set_input_delay {*}$outside -max 3000 [get_ports beam_ready]
set_input_delay {*}$outside -min 0 [get_ports beam_ready]
set_output_delay {*}$outside -max 3000 $beam_outputs
set_output_delay {*}$outside -min 0 $beam_outputs

# configuration stream
set configuration_inputs [get_ports {cfg_valid cfg_data[*] cfg_last}]
set_input_delay {*}$outside -max 3000 $configuration_inputs
set_input_delay {*}$outside -min 0 $configuration_inputs
set_output_delay {*}$outside -max 3000 [get_ports cfg_ready]
set_output_delay {*}$outside -min 0 [get_ports cfg_ready]

# answer stream
set answer_outputs [get_ports {rsp_valid rsp_data[*] rsp_last}]
set_input_delay {*}$outside -max 3000 [get_ports rsp_ready]
set_input_delay {*}$outside -min 0 [get_ports rsp_ready]
set_output_delay {*}$outside -max 3000 $answer_outputs
set_output_delay {*}$outside -min 0 $answer_outputs

# reset
set_input_delay {*}$outside -max 3000 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 3000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
