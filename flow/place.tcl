# Lonavala-VTX placement
source [file join [file dirname [info script]] settings.tcl]
source $root/flow/scan.tcl

# Read the floorplan with the test pins left free
read_kit 0
read_db $build/2_floorplan.odb
set ::scan_pins_free 1
read_constraints $func_sdc
set_flow_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_routing_layer-$max_routing_layer
set_dont_use $dont_use

# Give every tie load its own tie cell
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

# Place roughly, then stitch the chains by location
global_placement -skip_nesterov_place -density $place_density
scan_stitch $scan_chains
sweep_dead_cells

# Drop synthesis buffers and buffer the ports
remove_buffers
buffer_ports

# Place for timing, then order the chains again by the new locations
global_placement -timing_driven -density $place_density
scan_stitch $scan_chains
estimate_parasitics -placement
report_tns
report_wns

# Repair slew, capacitance and fanout, then setup
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence "unbuffer,sizeup,swap,vt_swap,buffer"
report_tns
report_wns

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns

# Drop the cells that the second stitch left driving nothing. The timer is
# done by now: removing them under the resizer crashed it.
sweep_dead_cells

# Stop on an illegal cell or macro, a loose supply or an unconstrained endpoint
check_placement
check_supplies
check_constraints

write_db $build/3_place.odb
puts "place: wrote $build/3_place.odb"
