# Lonavala-VTX functional mode
# Times in ps, capacitances in fF.

# Clocks
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the test pins in functional mode. The flow sets scan_pins_free to leave
# them switching, so that its repair also sees the shift paths.
if {![info exists ::scan_pins_free] || !$::scan_pins_free} {
  # scan_en low: clock gates follow their enables and scan flops take D
  set_case_analysis 0 [get_ports scan_en]
  # scan_mode low: every register resets from its own synchronizer
  set_case_analysis 0 [get_ports scan_mode]
} else {
  # The test pins change only at the 10 ns shift period, in both clock
  # domains, so the flow bounds their trees by that period alone
  set_max_delay 10000 -from [get_ports {scan_en scan_mode}]
  # With scan_mode free the reset pins also reach the outputs that their
  # resets qualify, a shift-mode path: bound it by the shift period
  set_max_delay 10000 -from [get_ports {core_rst_n ring_rst_n}] -to [all_outputs]
}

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

# core_clk: DMA read request, completion and write
set core_outside [at_mean_arrival core_clk]
set dma_inputs [get_ports -filter "direction == input" dma_*]
set dma_outputs [get_ports -filter "direction == output" dma_*]
set_input_delay {*}$core_outside -max 445 $dma_inputs
set_input_delay {*}$core_outside -min 0 $dma_inputs
set_output_delay {*}$core_outside -max 445 $dma_outputs
set_output_delay {*}$core_outside -min 0 $dma_outputs

# core_clk: transmit stream
set tx_inputs [get_ports -filter "direction == input" tx_*]
set tx_outputs [get_ports -filter "direction == output" tx_*]
set_input_delay {*}$core_outside -max 555 $tx_inputs
set_input_delay {*}$core_outside -min 0 $tx_inputs
set_output_delay {*}$core_outside -max 555 $tx_outputs
set_output_delay {*}$core_outside -min 0 $tx_outputs

# core_clk: doorbell
set doorbell_inputs [get_ports -filter "direction == input" doorbell_*]
set doorbell_outputs [get_ports -filter "direction == output" doorbell_*]
set_input_delay {*}$core_outside -max 500 $doorbell_inputs
set_input_delay {*}$core_outside -min 0 $doorbell_inputs
set_output_delay {*}$core_outside -max 500 $doorbell_outputs
set_output_delay {*}$core_outside -min 0 $doorbell_outputs

# core_clk: scan chains 1 to 15 and the test pins, at half the period
set core_scan_inputs [get_ports {scan_en scan_mode}]
set core_scan_outputs {}
for {set chain 1} {$chain < 16} {incr chain} {
  lappend core_scan_inputs {*}[get_ports scan_in\[$chain\]]
  lappend core_scan_outputs {*}[get_ports scan_out\[$chain\]]
}
set_input_delay {*}$core_outside -max 555 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 555 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# ring_clk: register ring and scan chain 0
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_* scan_in[0]}]
set ring_outputs [get_ports {ring_out_* scan_out[0]}]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Resets
# Each reset pin is asserted asynchronously and released through its
# synchronizer, so it has no clocked budget. Bound the core reset pin to its
# synchronizers on both clocks within one core period.
set_max_delay 1111 -ignore_clock_latency -from [get_ports core_rst_n]
# Drop the removal check of the core reset, since the synchronizer takes any arrival
set_false_path -hold -from [get_ports core_rst_n]
# Bound the ring reset pin to its synchronizer within the ring port budget
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
# Drop the removal check of the ring reset, as for the core reset
set_false_path -hold -from [get_ports ring_rst_n]

# Clock crossings
# core_clk and ring_clk are asynchronous. Every crossing is a request, an
# acknowledge or a reset level into a two-flop synchronizer, or a word held
# stable behind that handshake. Bound ring-to-core paths to one core period,
# inside the synchronizer's two stages, so the held word settles first.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Bound core-to-ring paths the same way
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Drop hold from ring to core: the clocks have no fixed phase
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Drop hold from core to ring for the same reason
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
