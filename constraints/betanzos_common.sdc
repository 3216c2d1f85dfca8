# Shared by both modes. The mode's file sets core_period and the clocks first.

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Clock uncertainty
set_clock_uncertainty -setup 25.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their own delays get twice the
# derate of the standard cells at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]

# Ring to core crossing
# clk_ring and clk_core are asynchronous. Every path from the ring node ends on
# the first stage of a two-flop synchronizer or on the command copy, which loads
# only after the synchronized request, so setup is bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# No hold check between asynchronous clocks; the bound above keeps the skew of the held data small
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Core to ring crossing
# The acknowledge and core_live go through two-flop synchronizers in the ring
# node, and the result register is read only after the synchronized acknowledge.
# The result has no reset, so it holds until the node has captured it, even
# when a core reset clears the acknowledge first.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# No hold check between asynchronous clocks, as for the ring to core direction
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# Asynchronous resets
# Each reset pin enters only the first stage of its own reset synchronizer.
# It is bounded to one core period so that the pin's wire stays short.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# The reset pins have no clock, so they have no hold check either
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# Port budgets count from the mean clock arrival at the registers. The minimum
# delays are 0, so every port keeps its hold check.
proc set_port_budget {reference budget inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $budget $inputs
        set_input_delay {*}$reference -min 0.0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $budget $outputs
        set_output_delay {*}$reference -min 0.0 $outputs
    }
}
