# Lonavala-VTX scan shift mode
# Times in ps, capacitances in fF.

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift
# scan_en high: every clock gate is open and every scan flop takes SI
set_case_analysis 1 [get_ports scan_en]
# scan_mode high: the reset pins reach every register past their synchronizers
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]
set_load 10 [get_ports -filter "direction == output" tx_*]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so their delays get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

source /opt/signoff/sdc.tcl

# core_clk: every port of the core domain at half the period
set core_inputs [get_ports -filter "direction == input" {dma_* tx_* doorbell_* scan_en scan_mode}]
set core_outputs [get_ports -filter "direction == output" {dma_* tx_* doorbell_*}]
for {set chain 1} {$chain < 16} {incr chain} {
  lappend core_inputs {*}[get_ports scan_in\[$chain\]]
  lappend core_outputs {*}[get_ports scan_out\[$chain\]]
}
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# ring_clk: register ring and scan chain 0 at half the period
set ring_inputs [get_ports {ring_in_* scan_in[0]}]
set ring_outputs [get_ports {ring_out_* scan_out[0]}]
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Resets
# With scan_mode high each reset pin drives its domain's registers directly,
# and its level also crosses to the other domain. Bound every path from the
# core reset pin to half the shift period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports core_rst_n]
# Drop hold from the core reset pin: the tester holds it through the shift
set_false_path -hold -from [get_ports core_rst_n]
# Bound every path from the ring reset pin to half the shift period
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
# Drop hold from the ring reset pin, as for the core reset
set_false_path -hold -from [get_ports ring_rst_n]
# Each reset also reaches the ready and valid outputs that it holds low. Bound
# those paths by the whole shift period, the output budget included.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}] -to [all_outputs]

# Clock crossings
# core_clk and ring_clk are asynchronous. Every crossing is a request, an
# acknowledge or a reset level into a two-flop synchronizer, or a word held
# stable behind that handshake. Keep the functional bound of one core period
# on ring-to-core paths, since the layout is shared by both modes.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Bound core-to-ring paths the same way
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Drop hold from ring to core: the clocks have no fixed phase
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Drop hold from core to ring for the same reason
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
