# Ingress and egress budgets

source /opt/signoff/sdc.tcl

# Ingress on seg_clk
set ingress_inputs [get_ports {in_valid in_data* in_conn* in_seq* in_bytes* in_time* in_gap}]
set outside [at_mean_arrival seg_clk]
set_input_delay {*}$outside -max 290 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max 320 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# Egress on core_clk
set egress_outputs [get_ports {out_valid out_data*}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 340 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set_output_delay {*}$outside -max 305 $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs
