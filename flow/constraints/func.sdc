create_clock -name clk_core -period 7.353 [get_ports clk_core]
create_clock -name clk_axi -period 14.706 -waveform {0.000 7.353} [get_ports clk_axi]

source flow/constraints/environment.sdc

# Scan is off in functional mode, so the scan data inputs and the clock
# gates' test enables carry no functional path.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set axi [at_mean_arrival clk_axi]

# adc, west
set adc_inputs [get_ports {adc_i[*] adc_q[*] rst_core_n}]
set_input_delay {*}$core -max 2.9 $adc_inputs
set_input_delay {*}$core -min 0.0 $adc_inputs

# equalizer, north
set equalizer_inputs [get_ports -filter "direction == input" eq_*]
set equalizer_outputs [get_ports -filter "direction == output" eq_*]
set_input_delay {*}$core -max 3.3 $equalizer_inputs
set_input_delay {*}$core -min 0.0 $equalizer_inputs
set_output_delay {*}$core -max 3.3 $equalizer_outputs
set_output_delay {*}$core -min 0.0 $equalizer_outputs

# rs decoder, east
set rs_inputs [get_ports -filter "direction == input" rs_*]
set rs_outputs [get_ports -filter "direction == output" rs_*]
set_input_delay {*}$core -max 3.7 $rs_inputs
set_input_delay {*}$core -min 0.0 $rs_inputs
set_output_delay {*}$core -max 3.7 $rs_outputs
set_output_delay {*}$core -min 0.0 $rs_outputs

# axi4-lite, south
set axi_inputs [get_ports -filter "direction == input" {s_axi_* rst_axi_n}]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi -max 7.4 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 7.4 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# scan ports, south, each against the clock of its chain
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 2.9 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 2.9 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$axi -max 7.4 [get_ports {scan_in[7]}]
set_input_delay {*}$axi -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi -max 7.4 [get_ports {scan_out[7]}]
set_output_delay {*}$axi -min 0.0 [get_ports {scan_out[7]}]
