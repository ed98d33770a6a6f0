# Front-end sample bus on fe_clk

source /opt/signoff/sdc.tcl

set rx_inputs [get_ports {rx_valid rx_chan[*] rx_sample[*] rx_seg_sync rx_field_sync}]
set rx_outputs [get_ports rx_ready]
set rx_budget [expr {$sdc_mode in {shift capture} ? 4000 : 2600}]

# Budget the bus against the mean register arrival
set fe_outside [at_mean_arrival fe_clk]
set_input_delay {*}$fe_outside -max $rx_budget $rx_inputs
set_input_delay {*}$fe_outside -min 0 $rx_inputs
set_output_delay {*}$fe_outside -max $rx_budget $rx_outputs
set_output_delay {*}$fe_outside -min 0 $rx_outputs
