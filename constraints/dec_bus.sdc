# Outer deinterleaver bus on core_clk

source /opt/signoff/sdc.tcl

set dec_inputs [get_ports dec_ready]
set dec_outputs [get_ports {dec_valid dec_chan[*] dec_symbol[*] dec_seg_sync dec_field_sync dec_format}]
set dec_budget [expr {$sdc_mode in {shift capture} ? 4000 : 445}]

# Budget the bus against the mean register arrival
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max $dec_budget $dec_inputs
set_input_delay {*}$core_outside -min 0 $dec_inputs
set_output_delay {*}$core_outside -max $dec_budget $dec_outputs
set_output_delay {*}$core_outside -min 0 $dec_outputs
