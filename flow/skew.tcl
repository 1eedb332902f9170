# Lonavala-VTX clock skew ECO on the routed database
#
# The port budgets count from the mean clock arrival at the registers, and
# sign-off holds every core_clk port register within 5% of the period of it
# at every corner (55.55 ps). The clock-tree stage aligns the branches on
# wires estimated from placement. On the extracted routes of the RTL of
# 08a7676 the far branches of the pocket's root net came 55 to 65 ps after
# the mean at SS, a long net over 15 branches, and 18 port registers lay
# outside the bar. This stage measures the branches on the extracted routes
# and moves the input of each late branch to a nearby net of the register
# tree whose arrival brings the branch's registers to the mean, moves a late
# port register that lies far from the mean on its own to a nearby register
# leaf that does not, and puts delay buffers ahead of an early one. A trial
# that fed the late branches from new roots on the pocket root's input net
# loaded that net's BUFx2 delay cell and made the whole pocket 85 to 90 ps
# late. The timing ECO then repairs the paths whose clocks moved.
source [file join [file dirname [info script]] settings.tcl]
source $root/flow/corners.tcl
source $root/flow/routed.tcl

read_routed $build/5_route.odb $build/5_route.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Bars, in ps at the slow corner: a branch later than this after the mean
# gets a root of its own; a port register further than this from the mean
# moves to a leaf within reach whose registers lie within the leaf bar.
set branch_bar 30.0
set port_bar 40.0
set leaf_bar 15.0
set leaf_reach [expr {25 * $dbu}]
set leaf_fanout 12
# A late branch moves to a tree net within this reach whose arrival lies
# between the window and the wire allowance below its goal
set tap_reach [expr {40 * $dbu}]
set tap_window 20.0
set tap_wire 2.0
# New branches on one tap net, while another is within reach: each adds a
# BUFx12 input and its wire to the net, which delays the net's own loads. In
# the first run with this limit alone the fourth late pocket branch (37
# registers, 58 ps late) found no other net in reach.
set tap_limit 2
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Each core_clk register's clock arrival at the slow corner, midway between
# early and late as the port budgets count it: a dict from the register to
# its time, and the mean
proc register_arrivals {} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    dict set times [sta::sta_to_db_inst [$pin instance]] [sta::time_sta_ui [dict get $corners slow]]
  }
  return $times
}

# The registers below a clock net, through buffers
proc registers_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm SI] ne "NULL"} {
        lappend found $inst
      } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      }
    }
  }
  return $found
}

proc offset_of {registers times clock_mean} {
  set values {}
  foreach inst $registers {
    if {[dict exists $times $inst]} { lappend values [dict get $times $inst] }
  }
  if {![llength $values]} { return "" }
  return [expr {[mean $values] - $clock_mean}]
}

# The port registers: the register at the end of the worst path from each
# input, and every register that starts a path to an output, as the clock
# report finds them in functional mode
proc port_registers {} {
  # Hold the test pins low for the search, as the functional mode does
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  set found {}
  foreach path [sta::find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                  -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set end [$path pin]
    if {[$end is_top_level_port] || [get_property $end lib_pin_name] ni {D SI}} continue
    dict set found [sta::sta_to_db_inst [$end instance]] 1
  }
  foreach path [sta::find_timing_paths -to [all_outputs] -path_delay max \
                  -group_path_count 10000000 -endpoint_path_count 10000000 -unique_paths_to_endpoint] {
    set start [sta::get_property $path startpoint]
    if {[$start is_top_level_port]} continue
    dict set found [sta::sta_to_db_inst [$start instance]] 1
  }
  unset_case_analysis [get_ports {scan_en scan_mode}]
  return [dict keys $found]
}

# Report the port registers' spread against the bar
proc report_ports {heading ports times} {
  global port_bar
  set clock_mean [mean [dict values $times]]
  set worst 0.0
  set worst_name ""
  set over 0
  foreach inst $ports {
    if {![dict exists $times $inst]} continue
    set offset [expr {[dict get $times $inst] - $clock_mean}]
    if {abs($offset) > abs($worst)} { set worst $offset; set worst_name [$inst getName] }
    if {abs($offset) > $port_bar} { incr over }
  }
  puts [format "skew: %s: register mean %.1f ps, %d port registers, %d beyond %.0f ps, worst %+.1f ps at %s" \
    $heading $clock_mean [llength $ports] $over $port_bar $worst $worst_name]
  return $over
}

# The arrival at a pin at SS on the extracted routes, in ps
proc pin_arrival {inst pin} {
  return [get_property [get_pins [string map {[ \\[ ] \\]} "[$inst getName]/$pin"]] arrival_max_rise]
}

# One delay buffer's delay at the slow corner on the extracted routes, from
# the tree stage's own delay buffers
set samples {}
foreach inst [$block getInsts] {
  if {![string match clock_delay_* [$inst getName]] || [[$inst getMaster] getName] ne [$delay_master getName]} continue
  lappend samples [expr {[pin_arrival $inst Y] - [pin_arrival $inst A]}]
  if {[llength $samples] >= 200} break
}
set stage_delay [mean $samples]
puts [format "skew: a delay buffer takes %.1f ps at SS (%d samples)" $stage_delay [llength $samples]]

set times [register_arrivals]
set clock_mean [mean [dict values $times]]
set ports [lsort -unique [lmap inst [port_registers] {expr {[dict exists $times $inst] ? $inst : [continue]}}]]
report_ports "extracted routes before" $ports $times

# Note each cell's master and place, to find the nets that the change touches
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# The register tree's inner nets: nets below the clock port, through buffers
# alone, that feed further buffers, each with its driver's master and the
# arrival and place of each buffer input on it
proc tree_taps {port} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port] getNet]]
  set seen {}
  set taps {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set driver [$net getFirstOutput]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
      set output [[$inst getFirstOutput] getNet]
      if {$output eq "NULL"} continue
      lappend nets $output
      if {$driver eq "NULL" || ![regexp {^BUFx(8|12)} [[[$driver getInst] getMaster] getName]]} continue
      lassign [$iterm getAvgXY] - x y
      lappend taps [list $net $x $y [pin_arrival $inst A]]
    }
  }
  return $taps
}

# Find the late branches of the roots that the tree stage added for the
# pocket and the late squares: buffers on the root's net whose registers come
# more than the branch bar after the mean. Each is moved to the inner tree
# net nearest to it whose arrival, at a buffer input on it, lies within the
# tap window below the arrival that would bring the branch's registers to the
# mean: the branch's input arrival less its registers' offset, with at most
# two new branches on one net where another is within reach. The branch then drives the same load, so its
# own delay stays, and the new wire to it adds a little.
set taps [tree_taps core_clk]
puts "skew: [llength $taps] buffer inputs on inner register-tree nets"
set retapped {}
set moved_registers {}
set tap_loads {}
foreach top [concat [list [$block findInst clock_pocket_root]] \
               [lmap inst [$block getInsts] {expr {[string match clock_late_root_* [$inst getName]] ? $inst : [continue]}}]] {
  if {$top eq "NULL"} continue
  set top_net [[$top findITerm Y] getNet]
  foreach iterm [$top_net getITerms] {
    set branch [$iterm getInst]
    if {$branch eq $top || ![$iterm isInputSignal]} continue
    set below [registers_below [[$branch findITerm Y] getNet]]
    set offset [offset_of $below $times $clock_mean]
    if {$offset eq "" || $offset <= $branch_bar} continue
    set goal [expr {[pin_arrival $branch A] - $offset}]
    lassign [$iterm getAvgXY] - x y
    # Take a net that has room first, then any
    foreach limit [list $tap_limit Inf] {
      set best ""
      set nearest Inf
      foreach tap $taps {
        lassign $tap net tx ty arrival
        if {$net eq $top_net || $arrival < $goal - $tap_window || $arrival > $goal - $tap_wire} continue
        if {[dict exists $tap_loads $net] && [dict get $tap_loads $net] >= $limit} continue
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$distance < $nearest} { set nearest $distance; set best $tap }
      }
      if {$best ne "" && $nearest <= $tap_reach} break
    }
    if {$best eq "" || $nearest > $tap_reach} {
      puts [format "skew: WARNING %s under %s, %d registers at %+.1f ps, has no tap within reach" \
        [$branch getName] [$top getName] [llength $below] $offset]
      continue
    }
    lassign $best net tx ty arrival
    dict incr tap_loads $net
    $iterm disconnect
    $iterm connect $net
    dict set touched [$top_net getName] $top_net
    dict set touched [$net getName] $net
    lappend retapped $branch
    lappend moved_registers {*}$below
    puts [format "skew: %s under %s, %d registers at %+.1f ps, input at %.1f ps, moves to %s at %.1f ps, %.1f um away (goal %.1f ps)" \
      [$branch getName] [$top getName] [llength $below] $offset [expr {$goal + $offset}] [$net getName] $arrival [um $nearest] $goal]
  }
}

# Move each port register that lies beyond the port bar after the mean, and is
# not under a branch just moved, to the nearest register leaf within reach
# whose registers lie within the leaf bar of the mean and that has room. One
# that lies beyond it before the mean gets delay buffers ahead of its pin.
set leaf_nets {}
dict for {inst time} $times {
  set net [[$inst findITerm CLK] getNet]
  dict lappend leaf_nets $net $inst
}
set gated_free {}
foreach net [clock_leaf_nets core_clk] { dict set gated_free $net 1 }
set moves 0
set pin_delays 0
foreach inst $ports {
  if {$inst in $moved_registers} continue
  set offset [expr {[dict get $times $inst] - $clock_mean}]
  if {abs($offset) <= $port_bar} continue
  set own [[$inst findITerm CLK] getNet]
  if {![dict exists $gated_free $own]} {
    puts "skew: WARNING [$inst getName] at [format %+.1f $offset] ps is behind a clock gate and stays"
    continue
  }
  # An early register gets delay buffers ahead of its clock pin
  if {$offset < 0} {
    set count [expr {max(1, int(round((-$offset - $leaf_bar) / $stage_delay)))}]
    set pin [$inst findITerm CLK]
    for {set step 0} {$step < $count} {incr step} {
      set buffer [odb::dbInst_create $block $delay_master clock_skew_pin_delay_$pin_delays]
      set net [odb::dbNet_create $block clock_skew_pin_delay_net_$pin_delays]
      $net setSigType CLOCK
      set feed [$pin getNet]
      $pin disconnect
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $pin connect $net
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      dict set touched [$feed getName] $feed
      incr pin_delays
    }
    incr moves
    puts [format "skew: %s at %+.1f ps gets %d delay buffers ahead of its clock pin" [$inst getName] $offset $count]
    continue
  }
  lassign [[$inst findITerm CLK] getAvgXY] - x y
  set best ""
  set nearest $leaf_reach
  dict for {net members} $leaf_nets {
    if {$net eq $own || ![dict exists $gated_free $net] || [llength $members] >= $leaf_fanout} continue
    set leaf_offset [offset_of $members $times $clock_mean]
    if {abs($leaf_offset) > $leaf_bar} continue
    lassign [[$net getFirstOutput] getAvgXY] - dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $nearest} { set nearest $distance; set best $net }
  }
  if {$best eq ""} {
    puts "skew: WARNING no leaf within reach for [$inst getName] at [format %+.1f $offset] ps"
    continue
  }
  set pin [$inst findITerm CLK]
  dict set touched [$own getName] $own
  dict set touched [$best getName] $best
  $pin disconnect
  $pin connect $best
  dict lappend leaf_nets $best $inst
  incr moves
  puts [format "skew: %s at %+.1f ps moves from %s to %s (%d registers at %+.1f ps), %.1f um away" [$inst getName] \
    $offset [$own getName] [$best getName] [llength [dict get $leaf_nets $best]] \
    [offset_of [dict get $leaf_nets $best] $times $clock_mean] [um $nearest]]
}
puts "skew: [llength $retapped] branches on new taps, $moves port registers moved or delayed"

# Legalize the new cells with every other cell locked
proc legalize_new {} {
  global block before
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
legalize_new

# Take the wires off the nets that changed, and off every net on a new cell
# and on the cells beside it, as the timing ECO does
proc touch_changed {} {
  global block before touched
  index_rows
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    touch_nets $inst
    foreach other [row_neighbours $inst] { touch_nets $other }
  }
}
touch_changed
destroy_touched_wires
global_route -end_incremental -resistance_aware
set_thread_count $threads

# Route the touched nets. A stop on DRT-1231 names its pins in the access
# file for the next attempt.
set access_file $build/5_skew_access.txt
foreach inst [access_file_cells $access_file skew] {
  touch_nets $inst
  foreach other [row_neighbours $inst] { touch_nets $other }
}
destroy_touched_wires
puts "skew: [dict size $touched] nets to route again"
detailed_route_noting_access $build/5_skew_route.log $build/5_skew_drc.rpt $access_file skew
check_antennas
write_db $build/5_skew.odb
puts "skew: wrote $build/5_skew.odb"

# Measure again on the extracted routes
extract_routes $build/5_skew.spef
set times [register_arrivals]
set over [report_ports "extracted routes after" $ports $times]
foreach branch $retapped {
  puts [format "skew: %s's registers at %+.1f ps" [$branch getName] \
    [offset_of [registers_below [[$branch findITerm Y] getNet]] $times [mean [dict values $times]]]]
}
set report $build/5_skew_timing.rpt
report_heading $report "after the clock skew ECO, extracted routes" w
puts [exec cat $report]
if {$over} {
  puts "skew: WARNING $over port registers beyond $port_bar ps of the mean at SS"
}
