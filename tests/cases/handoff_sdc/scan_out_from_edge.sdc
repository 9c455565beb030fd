# expect output_setup/func/slow_1p08V_125C
# The scan outputs' budget counted from clk_core's edge at the port, without the block's clock latency
# that the reference pin stands for, which takes that latency out of their slack.
set_output_delay -clock clk_core -max 4.0 -add_delay [get_ports {scan_out[*]}]
