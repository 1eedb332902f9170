# Lonavala-VTX clock trees
source [file join [file dirname [info script]] settings.tcl]
source $root/flow/corners.tcl
source $root/flow/scan.tcl
source $root/flow/hold_census.tcl

# Read the placed design at both corners with the test pins left free
read_corners
read_db $build/3_place.odb
set ::scan_pins_free 1
read_constraints $func_sdc
set_flow_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_routing_layer-$max_routing_layer
set_dont_use $dont_use

# Estimate clock wires on M5, where the trees run. The platform's figure is
# more than twice M5's resistance and would overbuild them.
set_wire_rc -clock -layer M5

# Take the macros' clock pins off core_clk. The builder would balance them
# into the register tree with delay buffers, which moved the port registers
# up to 56 ps from the mean at SS.
set block [ord::get_db_block]
set core_clock_net [[$block findBTerm core_clk] getNet]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $core_clock_net} {
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "cts: took [llength $macro_clock_pins] macro clock pins off core_clk"

# Split every clock gate into leaf gates over at most 24 flops each, placed
# among their flops. A gate over hundreds of flops needs several tree levels
# below it, so its clock pin and the check on its enable come that much
# earlier than the flops that drive the enable.
set gate_fanout 24

# Split a gate's flops where they lie more than 15 um apart along either
# axis, so that no leaf net spans a macro or a channel, then in halves by
# count. One reorder queue entry's flops lay 110 um apart under one leaf
# gate, and its routed leaf net reached 111 ps of clock slew at TT.
set gap_limit [expr {15 * [$block getDbUnitsPerMicron]}]

proc bisect {iterms limit} {
  global gap_limit
  if {[llength $iterms] <= 1} { return [list $iterms] }
  set points [lmap iterm $iterms {list $iterm {*}[[$iterm getInst] getLocation]}]
  set widest $gap_limit
  set sorted {}
  foreach axis {1 2} {
    set along [lsort -integer -index $axis $points]
    for {set index 1} {$index < [llength $along]} {incr index} {
      set step [expr {[lindex $along $index $axis] - [lindex $along [expr {$index - 1}] $axis]}]
      if {$step > $widest} {
        set widest $step
        set sorted $along
        set half $index
      }
    }
  }
  if {$sorted eq ""} {
    if {[llength $iterms] <= $limit} { return [list $iterms] }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
  }
  set lower [lmap point [lrange $sorted 0 [expr {$half - 1}]] {lindex $point 0}]
  set upper [lmap point [lrange $sorted $half end] {lindex $point 0}]
  return [concat [bisect $lower $limit] [bisect $upper $limit]]
}

proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

set gates [lmap inst [$block getInsts] {
  expr {[$inst findITerm GCLK] ne "NULL" ? $inst : [continue]}
}]
set added 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set groups [bisect $sinks $gate_fanout]
  $gate setLocation {*}[centre [lindex $groups 0]]
  for {set index 1} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    set leaf [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_leaf$index"]
    foreach pin {CLK ENA SE} {
      [$leaf findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated_net getName]_leaf$index"]
    $net setSigType CLOCK
    [$leaf findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    $leaf setLocation {*}[centre $group]
    $leaf setPlacementStatus PLACED
    incr added
  }
}
puts "cts: split [llength $gates] clock gates into [expr {[llength $gates] + $added}] leaf gates"

# Build both trees of LVT buffers, like the flops
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -apply_ndr none

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Each clock leaf net's flop arrivals at the slow corner, as the port budgets
# measure them, for the given clocks: a dict from net to a list of times
proc leaf_arrival_times {clocks} {
  set times {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    if {$clock ni $clocks} continue
    dict for {pin corners} $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      dict lappend times [[$inst findITerm CLK] getNet] [sta::time_sta_ui [dict get $corners slow]]
    }
  }
  return $times
}

# Clock each macro 40 ps ahead of its registers. Clocked with them, the
# macros' 50 ps of hold on their write data took about 6,500 hold buffers at
# the tree stage. A BUFx12 beside the macro's clock pins is fed by a BUFx4
# tap beside the nearest pin of an upper tree net, so that the trunk takes
# one small input and a short stub. A tap starts on the net that feeds the
# parent of a leaf near the macro, and climbs while the macro comes less than
# 32 ps ahead of the flops' mean at SS. A BUFx4 ahead of the macro's buffer
# then delays a macro that comes more than 48 ps ahead.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaf_arrivals [leaf_arrival_times core_clk]
set flop_mean [mean [concat {*}[dict values $leaf_arrivals]]]
set leaf_drivers {}
foreach net [clock_leaf_nets core_clk] {
  set output [$net getFirstOutput]
  if {$output eq "NULL" || ![dict exists $leaf_arrivals $net]} continue
  set upper 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    # A buffer that also feeds buffers or clock gates sits a level up
    if {[regexp {^BUF} [[$inst getMaster] getName]] || [$inst findITerm GCLK] ne "NULL"} {
      set upper 1
    }
  }
  if {!$upper} {
    lappend leaf_drivers [list [$output getInst] [mean [dict get $leaf_arrivals $net]]]
  }
}

proc nearest_pin {net x y} {
  set best Inf
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set found [list $pin_x $pin_y]
    }
  }
  return $found
}

proc upper_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "NULL" }
  set upper [[[$driver getInst] findITerm A] getNet]
  if {$upper eq "NULL" || [$upper getFirstOutput] eq "NULL"} { return "NULL" }
  return $upper
}

# Add the macro buffers and their taps. Among the leaves within 20 um of
# the nearest, the one whose flops arrive closest to the mean is taken, as
# the nearest alone can be a leaf of the gates' tree.
set buffer_master [[ord::get_db] findMaster $clock_root_buffer]
set tap_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set macro_pins {}
foreach iterm $macro_clock_pins {
  dict lappend macro_pins [$iterm getInst] $iterm
}
set dbu [$block getDbUnitsPerMicron]
set leaf_reach [expr {20 * $dbu}]
set macro_buffers {}
set macro_taps {}
dict for {macro pins} $macro_pins {
  lassign [[lindex $pins 0] getAvgXY] found x y
  set candidates {}
  foreach driver $leaf_drivers {
    lassign [[lindex $driver 0] getLocation] driver_x driver_y
    lappend candidates [list {*}$driver [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
  }
  set candidates [lsort -real -index 2 $candidates]
  set nearest [lindex $candidates 0 2]
  set best Inf
  foreach candidate $candidates {
    lassign $candidate driver arrival distance
    if {$distance > $nearest + $leaf_reach} break
    if {abs($arrival - $flop_mean) < $best} {
      set best [expr {abs($arrival - $flop_mean)}]
      set leaf $driver
    }
  }
  set name [string map {. _} [$macro getName]]
  set buffer [odb::dbInst_create $block $buffer_master clock_macro_$name]
  set net [odb::dbNet_create $block clock_macro_net_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set tap [odb::dbInst_create $block $tap_master clock_macro_tap_$name]
  set tap_net [odb::dbNet_create $block clock_macro_tap_net_$name]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  [$buffer findITerm A] connect $tap_net
  set feed [upper_net [[$leaf findITerm A] getNet]]
  [$tap findITerm A] connect $feed
  $tap setLocation {*}[nearest_pin $feed $x $y]
  $tap setPlacementStatus PLACED
  dict set macro_buffers $macro $buffer
  dict set macro_taps $macro $tap
}

# Each macro's clock arrival at SS less the flops' mean
proc macro_offsets {} {
  global macro_pins
  estimate_parasitics -placement
  set flop_times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    lappend flop_times [sta::time_sta_ui [dict get $corners slow]]
  }
  set flop_mean [mean $flop_times]
  set offsets {}
  dict for {macro pins} $macro_pins {
    set pin [get_pins "[$macro getName]/[[[lindex $pins 0] getMTerm] getName]"]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict set offsets $macro [expr {[sta::time_sta_ui [dict get $times core_clk slow]] - $flop_mean}]
  }
  return [list $flop_mean $offsets]
}

proc offset_line {offsets} {
  join [lmap {macro offset} $offsets {format "%s %+.1f" [$macro getName] $offset}] ", "
}

# Climb the late macros' taps
set macro_lead 40.0
set macro_tolerance 8.0
for {set round 1} {$round <= 4} {incr round} {
  lassign [macro_offsets] flop_mean offsets
  set climbed 0
  dict for {macro offset} $offsets {
    if {$offset <= -$macro_lead + $macro_tolerance} continue
    set tap [dict get $macro_taps $macro]
    set feed [upper_net [[$tap findITerm A] getNet]]
    if {$feed eq "NULL"} {
      puts "cts: the tap of [$macro getName] is at the root, [format %+.1f $offset] ps off the mean"
      continue
    }
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $feed
    lassign [[lindex [dict get $macro_pins $macro] 0] getAvgXY] found x y
    $tap setLocation {*}[nearest_pin $feed $x $y]
    incr climbed
  }
  puts [format "cts: macro tap round %d, flops at %.1f ps, %d taps climbed; %s" $round $flop_mean $climbed [offset_line $offsets]]
  if {!$climbed} break
}

# Delay the early macros
for {set round 1} {$round <= 8} {incr round} {
  lassign [macro_offsets] flop_mean offsets
  set delayed 0
  dict for {macro offset} $offsets {
    if {$offset >= -$macro_lead - $macro_tolerance} continue
    set buffer [dict get $macro_buffers $macro]
    set name [string map {. _} [$macro getName]]
    set delay [odb::dbInst_create $block $tap_master clock_macro_delay_${round}_$name]
    set net [odb::dbNet_create $block clock_macro_delay_net_${round}_$name]
    $net setSigType CLOCK
    set feed [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $net
    [$buffer findITerm A] connect $net
    $delay setLocation {*}[$buffer getLocation]
    $delay setPlacementStatus PLACED
    incr delayed
  }
  puts [format "cts: macro delay round %d, flops at %.1f ps, %d delayed; %s" $round $flop_mean $delayed [offset_line $offsets]]
  if {!$delayed} break
}

# Feed the register leaves in the pocket west of and between the first two
# ROBs from a branch of their own. The builder's H-tree has no branch point on
# that side of the first ROB: it put those leaves' parents at the second
# ROB's far edge, up to 110 um away, and clocked about 180 flops up to 98 ps
# after the mean. The pocket reaches 18 um above the banks, where the late
# leaves ended.
set dbu [$block getDbUnitsPerMicron]
set rob0_box [[$block findInst u_reorder.u_rob0.u_macro] getBBox]
set rob1_box [[$block findInst u_reorder.u_rob1.u_macro] getBBox]
set pocket_x_max [$rob1_box xMin]
set pocket_y_max [expr {[$rob0_box yMax] + 18 * $dbu}]

# Find the pocket's leaf buffers. A dummy load that the builder hangs on a
# leaf is a buffer that drives nothing, which leaves its net a leaf.
set pocket_leaf_nets {}
set pocket_leaf_pins {}
foreach net [clock_leaf_nets core_clk] {
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  if {$x >= $pocket_x_max || $y >= $pocket_y_max} continue
  set upper 0
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^BUF} [[$load getMaster] getName]]} continue
    set output [[$load getFirstOutput] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} { set upper 1 }
  }
  if {$upper} continue
  lappend pocket_leaf_nets $net
  lappend pocket_leaf_pins [$driver findITerm A]
}

# Drive each group of up to eight leaves by a branch buffer at its centre,
# and the branches by a root buffer at theirs
set branch_master [[ord::get_db] findMaster $clock_root_buffer]
set pocket_root [odb::dbInst_create $block $branch_master clock_pocket_root]
set pocket_net [odb::dbNet_create $block clock_pocket_net]
$pocket_net setSigType CLOCK
[$pocket_root findITerm Y] connect $pocket_net
set branch_pins {}
foreach group [bisect $pocket_leaf_pins 8] {
  set index [llength $branch_pins]
  set branch [odb::dbInst_create $block $branch_master clock_pocket_branch_$index]
  set branch_net [odb::dbNet_create $block clock_pocket_branch_net_$index]
  $branch_net setSigType CLOCK
  [$branch findITerm A] connect $pocket_net
  [$branch findITerm Y] connect $branch_net
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $branch_net
  }
  $branch setLocation {*}[centre $group]
  $branch setPlacementStatus PLACED
  lappend branch_pins [$branch findITerm A]
}
$pocket_root setLocation {*}[centre $branch_pins]
$pocket_root setPlacementStatus PLACED
puts "cts: pocket below [expr {$pocket_y_max / $dbu}] um and west of [expr {$pocket_x_max / $dbu}] um,\
  [llength $pocket_leaf_pins] register leaves on [llength $branch_pins] branches"

# Tap the tree at the level-3 buffer nearest the pocket's root, or a level
# higher while the pocket's flops come later than the others' mean. The
# alignment below then delays the pocket's root like an early clock gate.
set_propagated_clock [all_clocks]
lassign [$pocket_root getLocation] root_x root_y
set tapped 0
foreach level {3 2 1 0} {
  set nearest Inf
  foreach inst [$block getInsts] {
    if {![regexp "^clkbuf_${level}_\[0-9_\]*core_clk(_regs)?\$" [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set tap $inst
    }
  }
  if {$nearest == Inf} continue
  [$pocket_root findITerm A] connect [[$tap getFirstOutput] getNet]
  estimate_parasitics -placement
  set pocket_times {}
  set other_times {}
  dict for {net times} [leaf_arrival_times core_clk] {
    if {$net in $pocket_leaf_nets} {
      lappend pocket_times {*}$times
    } else {
      lappend other_times {*}$times
    }
  }
  set pocket_mean [mean $pocket_times]
  set other_mean [mean $other_times]
  puts [format "cts: pocket fed from %s, %.1f um away, its flops at %.1f ps and the others at %.1f ps" \
    [$tap getName] [expr {$nearest / double($dbu)}] $pocket_mean $other_mean]
  if {$pocket_mean <= $other_mean + 6.0} {
    set tapped 1
    break
  }
  [$pocket_root findITerm A] disconnect
}
if {!$tapped} { error "cts: no tap clocks the pocket's flops by the others' mean" }

# Feed the register leaves that still come more than 20 ps after the mean of
# the ungated flops from branches of their own, one for each 60-um square of
# the die that holds such leaves. In the sixth full pass the builder drove two
# leaves of u_completion.port_data at the south edge from a level-7 buffer
# 85 um away at mid-height, which clocked twelve port registers 47 ps after
# the mean. Each branch root is tapped like the pocket's, and the alignment
# below delays it like an early clock gate.
set late_limit 20.0
set late_square [expr {60 * $dbu}]
set ungated_nets [clock_leaf_nets core_clk]
set late_times [leaf_arrival_times core_clk]
set ungated_times {}
dict for {net times} $late_times {
  if {$net in $ungated_nets} { lappend ungated_times {*}$times }
}
set ungated_mean [mean $ungated_times]
set late_groups {}
dict for {net times} $late_times {
  if {$net ni $ungated_nets || $net in $pocket_leaf_nets} continue
  if {[mean $times] <= $ungated_mean + $late_limit} continue
  set driver [[$net getFirstOutput] getInst]
  set upper 0
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^BUF} [[$load getMaster] getName]]} continue
    set output [[$load getFirstOutput] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} { set upper 1 }
  }
  if {$upper} continue
  lassign [$driver getLocation] x y
  dict lappend late_groups "[expr {$x / $late_square}]_[expr {$y / $late_square}]" [list $net [$driver findITerm A]]
}
set late_roots {}
dict for {square members} $late_groups {
  set nets [lmap member $members {lindex $member 0}]
  set pins [lmap member $members {lindex $member 1}]
  set root [odb::dbInst_create $block $branch_master clock_late_root_$square]
  set root_net [odb::dbNet_create $block clock_late_net_$square]
  $root_net setSigType CLOCK
  [$root findITerm Y] connect $root_net
  set branch_pins {}
  foreach group [bisect $pins 8] {
    set index [llength $branch_pins]
    set branch [odb::dbInst_create $block $branch_master clock_late_branch_${square}_$index]
    set branch_net [odb::dbNet_create $block clock_late_branch_net_${square}_$index]
    $branch_net setSigType CLOCK
    [$branch findITerm A] connect $root_net
    [$branch findITerm Y] connect $branch_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $branch_net
    }
    $branch setLocation {*}[centre $group]
    $branch setPlacementStatus PLACED
    lappend branch_pins [$branch findITerm A]
  }
  $root setLocation {*}[centre $branch_pins]
  $root setPlacementStatus PLACED
  lassign [$root getLocation] root_x root_y
  set tapped 0
  foreach level {3 2 1 0} {
    set nearest Inf
    foreach inst [$block getInsts] {
      if {![regexp "^clkbuf_${level}_\[0-9_\]*core_clk(_regs)?\$" [$inst getName]]} continue
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set tap $inst
      }
    }
    if {$nearest == Inf} continue
    [$root findITerm A] connect [[$tap getFirstOutput] getNet]
    estimate_parasitics -placement
    set group_times {}
    dict for {net times} [leaf_arrival_times core_clk] {
      if {$net in $nets} { lappend group_times {*}$times }
    }
    set group_mean [mean $group_times]
    puts [format "cts: late square %s, %d leaves on %d branches, fed from %s %.1f um away, its flops at %.1f ps against %.1f ps" \
      $square [llength $nets] [llength $branch_pins] [$tap getName] [expr {$nearest / double($dbu)}] $group_mean $ungated_mean]
    if {$group_mean <= $ungated_mean + 6.0} {
      set tapped 1
      break
    }
    [$root findITerm A] disconnect
  }
  if {!$tapped} { error "cts: no tap clocks the late leaves of square $square by the mean" }
  lappend late_roots $root
}
puts "cts: [llength $late_roots] branches for late register leaves, [dict size $late_groups] squares"

# Delay the early clock-gate branches. The builder clocks every gate at about
# one depth, so a gate over a few flops clocks them up to 100 ps before the
# ungated flops, which costs hold on their scan and data inputs and setup on
# the gate's enable. A buffer ahead of the gate's clock pin, added a round at
# a time until the branch's mean arrival lies within 12 ps of the ungated
# flops' mean at the slow corner, closes that.
estimate_parasitics -placement

proc first_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {[$driver findITerm GCLK] ne "NULL" || $driver eq $::pocket_root || $driver in $::late_roots} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delays 0
proc delay_pin {iterm} {
  global block delay_master delays
  incr delays
  set buffer [odb::dbInst_create $block $delay_master clock_delay_$delays]
  set net [odb::dbNet_create $block clock_delay_net_$delays]
  $net setSigType CLOCK
  set old [$iterm getNet]
  $iterm disconnect
  [$buffer findITerm A] connect $old
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation {*}[[$iterm getInst] getLocation]
  $buffer setPlacementStatus PLACED
}

set gate_tolerance 12.0
for {set round 1} {$round <= 8} {incr round} {
  set free {}
  set gated {}
  # Measure each flop's arrival as the port budgets do, with the clock_arrival
  # procedures that the constraints source
  set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {pin corners} [dict get $arrivals core_clk] {
    set time [sta::time_sta_ui [dict get $corners slow]]
    set gate [first_gate [sta::sta_to_db_inst [$pin instance]]]
    if {$gate eq ""} {
      lappend free $time
    } else {
      dict lappend gated $gate $time
    }
  }
  set target [mean $free]
  set early 0
  dict for {gate times} $gated {
    if {[mean $times] < $target - $gate_tolerance} {
      set pin [$gate findITerm CLK]
      if {$pin eq "NULL"} { set pin [$gate findITerm A] }
      delay_pin $pin
      incr early
    }
  }
  puts [format "cts: round %d, pocket's flops at %.1f ps" $round [mean [dict get $gated $pocket_root]]]
  puts [format "cts: round %d, ungated mean %.1f ps, delayed %d of %d gates" $round $target $early \
    [dict size $gated]]
  if {!$early} break
  estimate_parasitics -placement
}

# Report where each macro and its tap end, against the flops' final mean
lassign [macro_offsets] flop_mean offsets
dict for {macro offset} $offsets {
  set feed [[[dict get $macro_taps $macro] findITerm A] getNet]
  set state [expr {abs($offset + $macro_lead) <= $macro_tolerance ? "inside" : "outside"}]
  puts [format "cts: %s %+.1f ps off the final mean at SS, %s the window, tap on %s" [$macro getName] $offset \
    $state [$feed getName]]
}

# Stitch the chains again, grouped by clock leaf, with each leaf's mean
# clock arrival at the slow corner
set leaf_means [dict map {net times} [leaf_arrival_times {core_clk ring_clk}] {mean $times}]
scan_stitch $scan_chains leaf $leaf_means
sweep_dead_cells

# Read the constraints again, so that the port budgets count from the mean
# arrival of the built tree
set ::clock_tree_built 1
read_constraints $func_sdc
estimate_parasitics -placement

# Save the built trees for the clock report
write_db $build/4_tree.odb

# Report the trees and timing before repair
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
report_tns
report_wns
report_worst_slack -min

# Buffer the enable nets of the split gates, which now reach leaf gates
# spread over their flops, then repair setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -sequence "unbuffer,sizeup,swap,vt_swap,buffer"
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin
hold_buffer_census cts

# Legalize without optimize_mirroring. From the same placement, thread count
# and machine, two clock-tree stages mirrored four hold buffers differently,
# which changed every later stage's database and the signed-off slack.
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the trees and timing after repair
set report $build/4_cts_timing.rpt
report_clock_skew -setup > $report
report_clock_skew -hold >> $report
report_clock_latency >> $report
report_tns >> $report
report_wns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec cat $report]

global_connect
check_placement
check_supplies
write_db $build/4_cts.odb
puts "cts: wrote $build/4_cts.odb"
