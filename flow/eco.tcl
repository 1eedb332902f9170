# Lonavala-VTX timing ECO on the routed database
source [file join [file dirname [info script]] settings.tcl]
source $root/flow/corners.tcl
source $root/flow/hold_census.tcl
source $root/flow/routed.tcl

# Read the routed design at both corners: the clock skew ECO's in the first
# round, the previous round's after that
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set start [expr {$round == 1 ? "5_skew" : "5_eco"}]
read_routed $build/$start.odb $build/$start.spef
set block [ord::get_db_block]

# Report timing on the extracted routes
set report $build/5_eco_timing.rpt
report_heading $report "round $round, before repair, extracted routes" [expr {$round == 1 ? "w" : "a"}]
report_check_types -max_slew -max_capacitance -violators >> $report
puts [exec cat $report]

# The timer's pin of a name as its reports print it, brackets and all;
# further arguments go to get_pins
proc timer_pin {name args} {
  return [get_pins {*}$args [string map {[ \\[ ] \\]} $name]]
}

# Load pins over the Liberty slew limit on the extracted routes, by net.
# Their names are the timer's, as the report prints them.
proc slew_violating_loads {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set loads {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [timer_pin $name -quiet]
    if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} continue
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend loads [[$iterm getNet] getName] [list $name $iterm]
  }
  return $loads
}
set slew_loads [slew_violating_loads]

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

# A net whose load pins were over the slew limit on the extracted routes and
# that repair_design left with those loads on the same driver gets a buffer
# halfway between the driver and those loads, nets within 20 um of their
# driver excepted. repair_design times a net that it changes without
# parasitics, and in the release 1.0.1 run it left place31982/A at 334 ps
# against the 320-ps limit, on a net that a BUFx5 drives 51 um to each of two
# loads; a driver of lower threshold reads 324 ps there, so the wire needs
# cutting.
set slew_buffers 0
set dbu [$block getDbUnitsPerMicron]
dict for {name loads} $slew_loads {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  set left {}
  foreach load $loads {
    if {[[lindex $load 1] getNet] eq $net} { lappend left $load }
  }
  if {$driver eq "" || [llength $left] == 0} continue
  lassign [$driver getAvgXY] - driver_x driver_y
  set sum_x 0
  set sum_y 0
  foreach load $left {
    lassign [[lindex $load 1] getAvgXY] - x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set load_x [expr {double($sum_x) / [llength $left]}]
  set load_y [expr {double($sum_y) / [llength $left]}]
  if {abs($load_x - $driver_x) + abs($load_y - $driver_y) < 20 * $dbu} continue
  set pins [lmap load $left {timer_pin [lindex $load 0]}]
  set location [list [expr {($driver_x + $load_x) / 2.0 / $dbu}] [expr {($driver_y + $load_y) / 2.0 / $dbu}]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pins -location $location \
    -buffer_name eco_slew -net_name eco_slew_net
  incr slew_buffers
  puts "eco: buffer for [llength $left] load pins over the slew limit on $name, at [format {%.1f %.1f} {*}$location] um"
}
puts "eco: $slew_buffers buffers on nets that repair_design left over the slew limit"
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

# Keep this round's result, and stop once setup reaches the ECO's target,
# hold meets and no pin is over the slew limit, or a round gains 1 ps or
# less. Rounds are compared first by their pins over the slew limit, then by
# their sign-off violation and then by their shortfall from the target, so a
# round that clears a hold miss by spending setup above zero counts as a
# gain. A round that loses is dropped and the previous round's result
# restored.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set slews [sta::max_slew_violation_count]
set violation [expr {min($setup, $hold, 0.0)}]
set shortfall [expr {min($setup - $eco_setup_target, $hold)}]
if {$round > 1} {
  set stream [open $build/5_eco_rounds.txt]
  regexp {setup (\S+) ps hold (\S+) ps slews (\d+)} [lindex [split [string trim [read $stream]] \n] end] -> previous_setup previous_hold previous_slews
  close $stream
  set previous_violation [expr {min($previous_setup, $previous_hold, 0.0)}]
  set previous_shortfall [expr {min($previous_setup - $eco_setup_target, $previous_hold)}]
  # Fewer pins over the slew limit count first, as a gain or a loss larger
  # than any slack
  if {$slews != $previous_slews} {
    set gain [expr {$slews < $previous_slews ? 1e6 : -1e6}]
  } elseif {$violation != $previous_violation} {
    set gain [expr {$violation - $previous_violation}]
  } else {
    set gain [expr {$shortfall - $previous_shortfall}]
  }
}
file copy -force $build/5_eco.odb $build/5_eco_round$round.odb
file copy -force $build/5_eco.spef $build/5_eco_round$round.spef
set stream [open $build/5_eco_rounds.txt [expr {$round == 1 ? "w" : "a"}]]
puts $stream [format "round %d setup %.2f ps hold %.2f ps slews %d" $round $setup $hold $slews]
close $stream
set stop ""
if {$shortfall >= 0 && $slews == 0} {
  set stop "setup target of $eco_setup_target ps, hold and the slew limit met in round $round"
} elseif {$round > 1 && $gain < 0} {
  set previous [expr {$round - 1}]
  file copy -force $build/5_eco_round$previous.odb $build/5_eco.odb
  file copy -force $build/5_eco_round$previous.spef $build/5_eco.spef
  set stop "round $round lost slack, round $previous kept"
  set shortfall $previous_shortfall
  set slews $previous_slews
} elseif {$round > 1 && $gain <= 1.0} {
  set stop "round $round gained 1 ps or less"
}
puts "eco: round $round, setup $setup ps, hold $hold ps, target $eco_setup_target ps, $slews pins over the slew limit"
if {$stop ne ""} {
  set stream [open $build/5_eco.stop w]
  puts $stream $stop
  close $stream
  puts "eco: $stop"
}

# Warn when the last round leaves setup under the target or a pin over the
# slew limit. Run alone, outside the flow's rounds, the stage is its own last
# round.
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : $round}]
if {$shortfall < 0 && ($stop ne "" || $round >= $rounds)} {
  puts "eco: WARNING setup or hold short of the ECO's target by [format %.2f [expr {-$shortfall}]] ps after round $round"
}
if {$slews > 0 && ($stop ne "" || $round >= $rounds)} {
  puts "eco: WARNING $slews pins over the slew limit after round $round"
}
