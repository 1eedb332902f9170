# Lonavala-VTX timing ECO on the routed database
source [file join [file dirname [info script]] settings.tcl]
source $root/flow/corners.tcl
source $root/flow/hold_census.tcl

# Read the routed design at both corners: the route stage's in the first
# round, the previous round's after that
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set start [expr {$round == 1 ? "5_route" : "5_eco"}]
read_corners
read_db $build/$start.odb
set ::scan_pins_free 1
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
set_flow_rc
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_routing_layer-$max_routing_layer
set_dont_use $dont_use
set block [ord::get_db_block]

# Load the route stage's extraction at both corners. Extracting here would
# drop the router's patches from the database that this stage writes.
foreach corner {slow fast} {
  read_spef -corner $corner $build/$start.spef
}

# Report timing on the extracted routes
set report $build/5_eco_timing.rpt
set stream [open $report [expr {$round == 1 ? "w" : "a"}]]
puts $stream "round $round, before repair, extracted routes"
close $stream
report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
puts [exec cat $report]

# Note each cell's master and place, to find the nets that the repair touches
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Repair on the extracted parasitics: slews first, then setup, then hold.
# Buffers are not removed, because removal under incremental routing stopped
# the router with GRT-0228 at global route. Slews and loads are repaired with
# a 15% margin: nets that this stage routes again are timed here without
# parasitics (EST-0027), and in the first full pass 63 pins came out over the
# slew limit at the slow corner after the ECO.
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin $flow_setup_margin -repair_tns 100 -sequence "sizeup,swap,vt_swap,buffer"
repair_timing -hold -hold_margin 12 -setup_margin 0
hold_buffer_census eco

# Legalize with every unchanged cell locked, so that only new and resized
# cells move and the fewest routed nets lose their wires
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
puts "eco: [llength $locked] unchanged cells locked for legalization"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Take the wires off every net on a new, resized or moved cell, and off
# every net on the cells that abut one in its row. In the second full pass
# the router stopped with DRT-1231 on the scan-enable pin of a flop whose
# nets the ECO had not touched (u_reorder.g_slot[33].info[9]), beside a new
# cell; ``signoff help closing`` (ECOs) describes the same stop, mended by
# taking those nets' wires too.
set touched {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  lappend changed $inst
}
proc eco_touch {inst} {
  global touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set reach [expr {[$block getDbUnitsPerMicron] / 2}]
set neighbours {}
# Note the cells in the same row within half a micron of a cell
proc note_row_neighbours {inst} {
  global rows reach neighbours
  set box [$inst getBBox]
  if {![dict exists $rows [$box yMin]]} return
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry low high other
    if {$other ne $inst && $high >= [$box xMin] - $reach && $low <= [$box xMax] + $reach} {
      dict set neighbours [$other getName] $other
    }
  }
}
foreach inst $changed {
  eco_touch $inst
  note_row_neighbours $inst
}
# Take the cells whose pins lost their access points in an earlier attempt
# as changed ones. In the fourth full pass the router stopped so on the scan
# input of u_assembler.insert_data[177], a flop that the repair had not
# touched, in its second optimization iteration.
set access_file $build/5_eco_access.txt
if {[file exists $access_file]} {
  set stream [open $access_file]
  set stopped [lsort -unique [split [string trim [read $stream]] \n]]
  close $stream
  foreach pin $stopped {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} { error "eco: no cell for $pin" }
    eco_touch $inst
    note_row_neighbours $inst
  }
  puts "eco: [llength $stopped] pins that lost their access points before: $stopped"
}
dict for {name other} $neighbours {
  eco_touch $other
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] cells new, resized or moved, [dict size $neighbours] cells beside them,\
  [dict size $touched] nets to route again"

# Route the touched nets again
global_route -end_incremental -resistance_aware
global_connect
set_thread_count $threads

# Note the pins of a DRT-1231 stop for the next attempt, which takes the
# wires off their cells' nets and their neighbours' from the start. Routing
# again in the same session after the stop left 2,430 violations that no
# later iteration cleared, in the fourth full pass.
set route_log $build/5_eco_route_$round.log
utl::teeFileBegin $route_log
set failed [catch {detailed_route -output_drc $build/5_eco_drc.rpt -verbose 1} message]
utl::teeFileEnd
if {$failed} {
  set stream [open $route_log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
  close $stream
  set stream [open $access_file a]
  foreach {line pin} $pins {
    puts $stream $pin
  }
  close $stream
  error "eco: detailed route stopped: $message"
}
check_antennas
write_db $build/5_eco.odb
puts "eco: wrote $build/5_eco.odb"

# Report timing on the new routes, extracted after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_eco.spef
}
set stream [open $report a]
puts $stream "round $round, after repair, extracted routes"
close $stream
report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
puts [exec cat $report]

# Keep this round's result, and stop once timing meets or a round gains 1 ps
# or less on the worse of setup and hold slack. A round that loses slack is
# dropped and the previous round's result restored.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set worse [expr {min($setup, $hold)}]
set previous_worse Inf
if {$round > 1} {
  set stream [open $build/5_eco_rounds.txt]
  regexp {setup (\S+) ps hold (\S+) ps} [lindex [split [string trim [read $stream]] \n] end] -> previous_setup previous_hold
  close $stream
  set previous_worse [expr {min($previous_setup, $previous_hold)}]
}
file copy -force $build/5_eco.odb $build/5_eco_round$round.odb
file copy -force $build/5_eco.spef $build/5_eco_round$round.spef
set stream [open $build/5_eco_rounds.txt [expr {$round == 1 ? "w" : "a"}]]
puts $stream [format "round %d setup %.2f ps hold %.2f ps" $round $setup $hold]
close $stream
set stop ""
if {$setup >= 0 && $hold >= 0} {
  set stop "timing met in round $round"
} elseif {$round > 1 && $worse < $previous_worse} {
  set previous [expr {$round - 1}]
  file copy -force $build/5_eco_round$previous.odb $build/5_eco.odb
  file copy -force $build/5_eco_round$previous.spef $build/5_eco.spef
  set stop "round $round lost slack, round $previous kept"
} elseif {$round > 1 && $worse <= $previous_worse + 1.0} {
  set stop "round $round gained 1 ps or less"
}
puts "eco: round $round, setup $setup ps, hold $hold ps"
if {$stop ne ""} {
  set stream [open $build/5_eco.stop w]
  puts $stream $stop
  close $stream
  puts "eco: $stop"
}
