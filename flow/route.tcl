# Lonavala-VTX routing
source [file join [file dirname [info script]] settings.tcl]
source $root/flow/corners.tcl
source $root/flow/hold_census.tcl

# Read the design with its trees at both corners
read_corners
read_db $build/4_cts.odb
set ::scan_pins_free 1
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
set_flow_rc
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_routing_layer-$max_routing_layer
set_dont_use $dont_use

# Route globally, writing the congestion report first. Without
# -allow_congestion the router stops the stage on any overflow. Without
# -resistance_aware, long nets took M2 and M3 around the reorder banks, and
# the worst setup path read -874 ps against -43 ps with it.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -verbose -congestion_iterations 30 -resistance_aware \
  -congestion_report_file $build/5_route_congestion.rpt

# Report timing on the global routes
estimate_parasitics -global_routing
set report $build/5_route_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -min >> $report
puts [exec cat $report]

# Repair setup and hold on the global routes, then route the changed nets
# again. Long nets detour around the reorder banks and run far slower than
# their placement estimate. Removing buffers under incremental routing
# stopped the router with GRT-0228 (an edge usage of 65535), so this repair
# only sizes, swaps and adds.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $flow_setup_margin -repair_tns 100 -sequence "sizeup,swap,vt_swap,buffer"
repair_timing -hold -hold_margin 10
hold_buffer_census route
detailed_placement
check_placement
global_route -end_incremental -resistance_aware -congestion_report_file $build/5_route_congestion_repaired.rpt
global_connect
write_db $build/5_1_global.odb
puts "route: wrote $build/5_1_global.odb"

# Report timing after repair
estimate_parasitics -global_routing
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
report_tns >> $report
report_wns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec cat $report]

# Route in detail on the run's thread count (FLOW_THREADS, which is part of
# each stage's digest), so that reruns at one count repeat
set_thread_count $threads
detailed_route -output_drc $build/5_route_drc.rpt -verbose 1

# Count the router's remaining violations
set violations 0
if {[file exists $build/5_route_drc.rpt]} {
  set stream [open $build/5_route_drc.rpt]
  foreach line [split [read $stream] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr violations }
  }
  close $stream
}
puts "route: $violations violations after detailed route"

# Check antennas only: the ASAP7 technology LEF has no antenna rules, so
# repair_antennas has nothing to fix
check_antennas

write_db $build/5_route.odb
puts "route: wrote $build/5_route.odb"

# Extract the routes for the ECO stage, after the database is written,
# because extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_route.spef
}
set report $build/5_route_extracted.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
puts [exec cat $report]
