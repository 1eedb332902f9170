# Lonavala-VTX timing ECO on the routed database
source [file join [file dirname [info script]] settings.tcl]
source $root/flow/corners.tcl
source $root/flow/hold_census.tcl
source $root/flow/routed.tcl

# Read the routed design at both corners: the route stage's in the first
# round, the previous round's after that
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set start [expr {$round == 1 ? "5_route" : "5_eco"}]
read_routed $build/$start.odb $build/$start.spef
set block [ord::get_db_block]

# Report timing on the extracted routes
set report $build/5_eco_timing.rpt
report_heading $report "round $round, before repair, extracted routes" [expr {$round == 1 ? "w" : "a"}]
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
repair_timing -hold -hold_margin 12 -setup_margin $eco_setup_target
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
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  lappend changed $inst
}
# Take the cells whose pins lost their access points in an earlier attempt
# as changed ones. In the fourth full pass the router stopped so on the scan
# input of u_assembler.insert_data[177], a flop that the repair had not
# touched, in its second optimization iteration.
set access_file $build/5_eco_access.txt
index_rows
set neighbours {}
foreach inst [concat $changed [access_file_cells $access_file eco]] {
  touch_nets $inst
  foreach other [row_neighbours $inst] {
    dict set neighbours [$other getName] $other
  }
}
dict for {name other} $neighbours {
  touch_nets $other
}
destroy_touched_wires
puts "eco: [llength $changed] cells new, resized or moved, [dict size $neighbours] cells beside them,\
  [dict size $touched] nets to route again"

# Route the touched nets again
global_route -end_incremental -resistance_aware
global_connect
set_thread_count $threads

# A stop on DRT-1231 names its pins in the access file for the next attempt
detailed_route_noting_access $build/5_eco_route_$round.log $build/5_eco_drc.rpt $access_file eco
check_antennas
write_db $build/5_eco.odb
puts "eco: wrote $build/5_eco.odb"

# Report timing on the new routes, extracted after the database is written
extract_routes $build/5_eco.spef
report_heading $report "round $round, after repair, extracted routes"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
puts [exec cat $report]

# Keep this round's result, and stop once setup reaches the ECO's target
# and hold meets, or a round gains 1 ps or less. Rounds are compared first by
# their sign-off violation and then by their shortfall from the target, so a
# round that clears a hold miss by spending setup above zero counts as a
# gain. A round that loses is dropped and the previous round's result
# restored.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set violation [expr {min($setup, $hold, 0.0)}]
set shortfall [expr {min($setup - $eco_setup_target, $hold)}]
if {$round > 1} {
  set stream [open $build/5_eco_rounds.txt]
  regexp {setup (\S+) ps hold (\S+) ps} [lindex [split [string trim [read $stream]] \n] end] -> previous_setup previous_hold
  close $stream
  set previous_violation [expr {min($previous_setup, $previous_hold, 0.0)}]
  set previous_shortfall [expr {min($previous_setup - $eco_setup_target, $previous_hold)}]
  if {$violation != $previous_violation} {
    set gain [expr {$violation - $previous_violation}]
  } else {
    set gain [expr {$shortfall - $previous_shortfall}]
  }
}
file copy -force $build/5_eco.odb $build/5_eco_round$round.odb
file copy -force $build/5_eco.spef $build/5_eco_round$round.spef
set stream [open $build/5_eco_rounds.txt [expr {$round == 1 ? "w" : "a"}]]
puts $stream [format "round %d setup %.2f ps hold %.2f ps" $round $setup $hold]
close $stream
set stop ""
if {$shortfall >= 0} {
  set stop "setup target of $eco_setup_target ps and hold met in round $round"
} elseif {$round > 1 && $gain < 0} {
  set previous [expr {$round - 1}]
  file copy -force $build/5_eco_round$previous.odb $build/5_eco.odb
  file copy -force $build/5_eco_round$previous.spef $build/5_eco.spef
  set stop "round $round lost slack, round $previous kept"
  set shortfall $previous_shortfall
} elseif {$round > 1 && $gain <= 1.0} {
  set stop "round $round gained 1 ps or less"
}
puts "eco: round $round, setup $setup ps, hold $hold ps, target $eco_setup_target ps"
if {$stop ne ""} {
  set stream [open $build/5_eco.stop w]
  puts $stream $stop
  close $stream
  puts "eco: $stop"
}

# Warn when the last round leaves setup under the target. Run alone, outside
# the flow's rounds, the stage is its own last round.
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : $round}]
if {$shortfall < 0 && ($stop ne "" || $round >= $rounds)} {
  puts "eco: WARNING setup or hold short of the ECO's target by [format %.2f [expr {-$shortfall}]] ps after round $round"
}
