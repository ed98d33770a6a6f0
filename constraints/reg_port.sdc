# Register port on cfg_clk

source /opt/signoff/sdc.tcl

set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set reg_budget 4000

# Budget the port against the mean register arrival
set cfg_outside [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg_outside -max $reg_budget $reg_inputs
set_input_delay {*}$cfg_outside -min 0 $reg_inputs
set_output_delay {*}$cfg_outside -max $reg_budget $reg_outputs
set_output_delay {*}$cfg_outside -min 0 $reg_outputs
