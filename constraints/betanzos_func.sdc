# Functional mode: clk_core at 1.35 GHz at the slow corner, clk_ring at 200 MHz

set core_period 740.7
set ring_period 5000.0

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

# Scan enable
# The layout flow reads this file with SCAN_EN_FREE set: a constant enable
# would get no buffer tree there. The enable is then not timed in this mode.
# The sign-off holds it at 0 in this mode and times it as an input in the
# shift mode.
if {![info exists ::env(SCAN_EN_FREE)] || !$::env(SCAN_EN_FREE)} {
    # Functional mode runs with scan_en low
    set_case_analysis 0 [get_ports scan_en]
}

source constraints/betanzos_common.sdc

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# Market updates
set_port_budget $core 300.0 [get_ports {md_valid md_data[*]}] [get_ports md_ready]

# Own orders
set_port_budget $core 330.0 [get_ports {oe_valid oe_data[*]}] [get_ports oe_ready]

# Acknowledges
set_port_budget $core 400.0 [get_ports {ack_valid ack_data[*]}] [get_ports ack_ready]

# Implied streams
set_port_budget $core 300.0 [get_ports {imp_ready[*]}] [get_ports {imp_valid[*] imp_data[*]}]

# Register ring
set_port_budget $ring 2000.0 [get_ports {ring_in_valid ring_in_data[*]}] [get_ports {ring_out_valid ring_out_data[*]}]

# Scan
# In this mode scan_en holds every scan flop on its data input, so the scan
# ports carry nothing and no budget applies to them. They are bounded like
# asynchronous ports instead, to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
# The scan inputs are not timed against a clock here, so they have no hold check
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay $core_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
# Nor the scan outputs
set_false_path -hold -to [get_ports {scan_out[*]}]
