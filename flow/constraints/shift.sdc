create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_axi -period 40.0 [get_ports clk_axi]

source flow/constraints/environment.sdc

# Scan shift: every flop takes its scan input, every clock gate is open and
# the internal resets are held off.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set axi [at_mean_arrival clk_axi]

# core side ports and chains 0 to 6
set core_inputs [get_ports {adc_* rst_core_n eq_sym_* rs_ready scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {eq_smp_* eq_err_* rs_data* rs_sof rs_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 20.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 20.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# axi side ports and chain 7
set axi_inputs [get_ports -filter "direction == input" {s_axi_* rst_axi_n scan_in[7]}]
set axi_outputs [get_ports -filter "direction == output" {s_axi_* scan_out[7]}]
set_input_delay {*}$axi -max 20.0 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 20.0 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs
