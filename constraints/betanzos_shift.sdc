# Scan shift mode: every clock at 100 MHz

set core_period 10000.0
set ring_period 10000.0

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

source constraints/betanzos_common.sdc

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# Core ports
# scan_en is left free and timed here like any core input, so its tree to the
# SE pins of the scan flops and clock gates has setup and hold checks at the
# shift clock. Its paths into the ring node fall under the core to ring bound.
set core_inputs [get_ports {md_valid md_data[*] oe_valid oe_data[*] ack_valid ack_data[*] imp_ready[*] scan_en}]
set core_outputs [get_ports {md_ready oe_ready ack_ready imp_valid[*] imp_data[*]}]
set_port_budget $core 3000.0 $core_inputs $core_outputs

# Ring ports
set_port_budget $ring 3000.0 [get_ports {ring_in_valid ring_in_data[*]}] [get_ports {ring_out_valid ring_out_data[*]}]

# Scan chains
# Chain 15 holds the ring node's flops and the other chains the core's.
for {set chain 0} {$chain < 15} {incr chain} {
    set_port_budget $core 3000.0 [get_ports "scan_in\[$chain\]"] [get_ports "scan_out\[$chain\]"]
}
set_port_budget $ring 3000.0 [get_ports {scan_in[15]}] [get_ports {scan_out[15]}]
