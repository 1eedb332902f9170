# Lonavala-VTX revision B on revision A's routed database
source [file join [file dirname [info script]] .. flow settings.tcl]
source $root/flow/corners.tcl
set eco_build [file normalize [expr {[info exists ::env(REVB_BUILD)] ? $::env(REVB_BUILD) : "$root/build/revb-eco"}]]
file mkdir $eco_build

# Read revision A's final database at both corners, with the ECO stage's
# extraction, which has the same routes
read_corners
read_db $build/6_final.odb
set ::scan_pins_free 1
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
set_flow_rc
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_routing_layer-$max_routing_layer
set_dont_use $dont_use
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_eco.spef
}
set block [ord::get_db_block]

# Netlist walks
proc is_buffer {inst} {
  regexp {^BUF} [[$inst getMaster] getName]
}

proc source_net {net} {
  while {[is_buffer [[$net getFirstOutput] getInst]]} {
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  return $net
}

proc logic_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend found {*}[logic_loads [[$inst getFirstOutput] getNet]]
    } elseif {[$inst findITerm CLK] eq "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}

proc flop_data {pattern} {
  set found [get_cells -quiet $pattern]
  if {[llength $found] != 1} {
    error "revb: $pattern matches [llength $found] cells"
  }
  [[sta::sta_to_db_inst $found] findITerm D] getNet
}

proc only {iterms what} {
  if {[llength $iterms] != 1} {
    error "revb: $what has [llength $iterms] gates: [lmap iterm $iterms {[$iterm getInst] getName}]"
  }
  return [lindex $iterms 0]
}

# Find the head release. head_at_start and head_needs_csum are registered
# with the released beat as beat_sop and beat_needs_csum, so their nets are
# found from those flops.
set needs_csum [source_net [flop_data {u_reorder.beat_needs_csum$*}]]
set at_start [source_net [flop_data {u_reorder.beat_sop$*}]]
puts "revb: head_needs_csum is [$needs_csum getName], head_at_start is [$at_start getName]"

# A packet's first beat waits while head_at_start && !head_all_done.
# Revision B's start term, head_all_done || (head_slot_done &&
# !head_needs_csum), inside a release that already requires head_slot_done,
# gives the same release with head_at_start replaced by head_at_start &&
# head_needs_csum. head_at_start's only other load is the beat_sop flop,
# which keeps the ungated value, so the one logic gate that takes it is the
# head release's, in whatever form synthesis gave the release (a NOR2 after
# an AND gate in the third pass's netlist, one AO21 that gives the stall
# term in the seventh pass's).
set start_pin [only [logic_loads $at_start] head_at_start]
set start_gate [$start_pin getInst]
set start_input [[$start_pin getMTerm] getName]
set start_net [$start_pin getNet]
set start_output [[[$start_gate getFirstOutput] getMTerm] getName]
puts "revb: the head release takes head_at_start on [$start_gate getName]/$start_input\
  ([[$start_gate getMaster] getName]) from net [$start_net getName]"

# Report timing through the head release before the change
set report $eco_build/revb_timing.rpt
set stream [open $report w]
puts $stream "revision A, extracted routes"
close $stream
report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -through [$start_gate getName]/$start_output -path_delay max -corner slow -format end -group_path_count 5 >> $report
report_checks -through [$start_gate getName]/$start_output -path_delay min -corner fast -format end -group_path_count 5 >> $report
report_checks -through [$start_gate getName]/$start_output -path_delay max -corner slow -fields {slew cap fanout} -digits 1 >> $report
report_checks -through [get_nets [$needs_csum getName]] -path_delay max -corner slow -format end >> $report

# Note each cell's master and place, to count the disturbance
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Take head_needs_csum from the branch of its buffer tree whose driver lies
# nearest the head release's gate. Every branch carries the same value. In the first
# trial the new pin hung on the source itself, an AO21x1, whose routed branch
# of about 70 um cost some 95 ps at SS. Even where the nearest driver is far,
# the branch is taken directly: a buffer beside the new gate, fed from it,
# came out 6 ps worse after routing, with seven more threshold swaps.
proc buffer_tree {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      lappend nets {*}[buffer_tree [[[$iterm getInst] getFirstOutput] getNet]]
    }
  }
  return $nets
}
set dbu [$block getDbUnitsPerMicron]
set gate_box [$start_gate getBBox]
set branches {}
foreach net [buffer_tree $needs_csum] {
  set driver [[$net getFirstOutput] getInst]
  set box [$driver getBBox]
  set separation [expr {(abs([$box xMin] + [$box xMax] - [$gate_box xMin] - [$gate_box xMax])
                         + abs([$box yMin] + [$box yMax] - [$gate_box yMin] - [$gate_box yMax])) / 2.0 / $dbu}]
  lappend branches [list $separation $net $driver]
}
set branches [lsort -real -index 0 $branches]
foreach branch $branches {
  lassign $branch separation net driver
  puts [format "revb: head_needs_csum branch %s, driven by %s (%s) %.1f um from the head release's gate" \
          [$net getName] [$driver getName] [[$driver getMaster] getName] $separation]
}
set csum_branch [lindex $branches 0 1]

# Gate head_at_start with head_needs_csum at the head release's input: a new
# AND2 beside that gate, whose output takes the gate's pin
set cut_through u_reorder.cut_through_release
set gated u_reorder.cut_through_start
set origin [lmap value [$start_gate getLocation] {expr {$value / double([$block getDbUnitsPerMicron])}}]
set orient [$start_gate getOrient]
make_instance $cut_through AND2x2_ASAP7_75t_SL
# The net is made in the database: the timing tool's make_net printed no
# error and made none here
odb::dbNet_create $block $gated
disconnect_pin [$start_net getName] [$start_gate getName]/$start_input
connect_pin [$start_net getName] $cut_through/A
connect_pin [$csum_branch getName] $cut_through/B
connect_pin $gated $cut_through/Y
connect_pin $gated [$start_gate getName]/$start_input
place_inst -name $cut_through -origin $origin -orientation $orient -status PLACED

# Legalize with every other cell locked, so that only the new gate moves
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [$inst getName] eq $cut_through} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
set new [$block findInst $cut_through]
set distance {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_reorder.u_rob* [$inst getName]]} {
    set box [$inst getBBox]
    set location [$new getLocation]
    set dx [expr {max([$box xMin] - [lindex $location 0], [lindex $location 0] - [$box xMax], 0)}]
    set dy [expr {max([$box yMin] - [lindex $location 1], [lindex $location 1] - [$box yMax], 0)}]
    lappend distance [list [expr {hypot($dx, $dy) / [$block getDbUnitsPerMicron]}] [$inst getName]]
  }
}
puts "revb: $cut_through at [lmap value [$new getLocation] {expr {$value / double([$block getDbUnitsPerMicron])}}] um,\
  [format %.1f [lindex [lsort -real -index 0 $distance] 0 0]] um from [lindex [lsort -real -index 0 $distance] 0 1]"

# Speed up the paths through the new gate by threshold swaps alone, which
# keep every footprint and wire. The new pin has no parasitics until it is
# routed, so the margin allows for its wire: a branch of 67 um from a BUFx5
# read 29 ps worse at SS once routed and extracted than it did here.
proc speed_up {pin margin} {
  set swapped {}
  while {1} {
    set path [lindex [find_timing_paths -through $pin -path_delay max -corner slow] 0]
    if {[get_property $path slack] >= $margin} break

    # Take the slowest gate on the path that has a faster twin
    set slowest {}
    set worst 0
    set previous {}
    foreach point [get_property $path points] {
      set arrival [get_property $point arrival]
      set at [get_property $point pin]
      if {$previous ne {} && [get_property $at direction] eq "output"} {
        set cell [get_cells -of_objects $at]
        set faster [regsub {_ASAP7_75t_(L|R)$} [get_property $cell ref_name] {_ASAP7_75t_SL}]
        if {[[sta::sta_to_db_inst $cell] findITerm CLK] eq "NULL" && $faster ne [get_property $cell ref_name]
            && [get_lib_cells -quiet */$faster] ne "" && $arrival - $previous > $worst} {
          set worst [expr {$arrival - $previous}]
          set slowest [list [get_full_name $cell] [get_property $cell ref_name] $faster]
        }
      }
      set previous $arrival
    }
    if {$slowest eq {}} break
    replace_cell [lindex $slowest 0] [lindex $slowest 2]
    lappend swapped $slowest
  }
  puts "revb: [llength $swapped] cells swapped to SLVT, worst slack through $pin [get_property $path slack] ps"
  return $swapped
}
set swapped [speed_up $cut_through/Y 55]
foreach line $swapped {
  puts "  $line"
}

# Take the wires off the nets on the new gate and on the cells that abut it
# in its row, which also keeps the router from a pin without access
# (DRT-1231, seen in revision A's own ECO)
set touched {}
proc touch {inst} {
  global touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
touch $new
set box [$new getBBox]
set reach [expr {[$block getDbUnitsPerMicron] / 2}]
set neighbours 0
foreach inst [$block getInsts] {
  set other [$inst getBBox]
  if {$inst eq $new || [[$inst getMaster] isBlock] || [$other yMin] != [$box yMin]} continue
  if {[$other xMax] >= [$box xMin] - $reach && [$other xMin] <= [$box xMax] + $reach} {
    touch $inst
    incr neighbours
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "revb: $neighbours cells beside the new gate, [dict size $touched] nets to route again"

# Route the touched nets again. Routing the whole database again took 23 GB
# on 4 threads and stopped in its first iteration with DRT-1231 on the
# scan-enable pin of an untouched flop (u_fetch.land_data[5][152]), so every
# other net is marked special while the routers run, so that neither router
# routes it. A special net's regular wire is not in the detailed router's
# view, so the held wires near the change are given to it as special wires
# below.
write_db $eco_build/revb_placed.odb
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched [$net getName]]} {
    $net setSpecial
    lappend held $net
  }
}
puts "revb: [llength $held] nets held, [lsort [dict keys $touched]] routed"

# Keep a copy of each held wire, because the detailed router writes every
# net's routing back and leaves a special net without its wire. Drop the
# held nets' guides (DRT-0218, a guide that misses its net's pins) and the
# pins' stored access points (a crash in writing them back).
set kept {}
foreach net $held {
  $net clearGuides
  if {[$net getWire] ne "NULL"} {
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    dict set kept [$net getName] [list $net $copy]
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
global_route -resistance_aware

# Decode a wire into boxes and vias
# Boxes are {layer xMin yMin xMax yMax} and vias {via x y}. A segment ends
# half the layer's or rule's width past its points unless a point gives its
# own extension, as in DEF. The decoder does not return a patch's corners,
# so they are read from the wire's operands.
proc wire_shapes {wire} {
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set boxes {}
  set vias {}
  set last {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                  $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      set last {}
    } elseif {$op == $::odb::dbWireDecoder_RULE} {
      set width [[$decoder getRule] getWidth]
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      if {$op == $::odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        set ext [expr {$width / 2}]
      } else {
        lassign [$decoder getPoint_ext] x y ext
      }
      if {$last ne {}} {
        lassign $last x0 y0 ext0
        set half [expr {$width / 2}]
        if {$x0 == $x && $y0 != $y} {
          lassign [expr {$y0 < $y ? [list $y0 $ext0 $y $ext] : [list $y $ext $y0 $ext0]}] low low_ext high high_ext
          lappend boxes [list $layer [expr {$x - $half}] [expr {$low - $low_ext}] [expr {$x + $half}] [expr {$high + $high_ext}]]
        } elseif {$y0 == $y && $x0 != $x} {
          lassign [expr {$x0 < $x ? [list $x0 $ext0 $x $ext] : [list $x $ext $x0 $ext0]}] low low_ext high high_ext
          lappend boxes [list $layer [expr {$low - $low_ext}] [expr {$y - $half}] [expr {$high + $high_ext}] [expr {$y + $half}]]
        } else {
          set reach [expr {max($ext, $half)}]
          lappend boxes [list $layer [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
        }
      }
      set last [list $x $y $ext]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
      lassign $last x y
      lappend vias [list [expr {$op == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}] $x $y]
      set layer [$decoder getLayer]
      set width [$layer getWidth]
      set last [list $x $y [expr {$width / 2}]]
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      lassign [lindex $patches 0] x1 y1 x2 y2
      set patches [lrange $patches 1 end]
      lassign $last x y
      lappend boxes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  return [list $boxes $vias]
}

# Expand vias into boxes on their layers
proc via_boxes {vias} {
  set boxes {}
  foreach entry $vias {
    lassign $entry via x y
    foreach box [$via getBoxes] {
      lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                       [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
  }
  return $boxes
}

# Test a box against a window
proc overlaps {box window} {
  lassign $box layer x1 y1 x2 y2
  lassign $window wx1 wy1 wx2 wy2
  expr {$x1 <= $wx2 && $x2 >= $wx1 && $y1 <= $wy2 && $y2 >= $wy1}
}

# Find the window that the touched nets' pins and guides span, 20 um wider
set spans {}
dict for {name net} $touched {
  foreach iterm [$net getITerms] {
    lappend spans [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend spans [$bterm getBBox]
  }
  foreach guide [$net getGuides] {
    lappend spans [$guide getBox]
  }
}
set margin [expr {20 * $dbu}]
set window [list [expr {[::tcl::mathfunc::min {*}[lmap box $spans {$box xMin}]] - $margin}] \
               [expr {[::tcl::mathfunc::min {*}[lmap box $spans {$box yMin}]] - $margin}] \
               [expr {[::tcl::mathfunc::max {*}[lmap box $spans {$box xMax}]] + $margin}] \
               [expr {[::tcl::mathfunc::max {*}[lmap box $spans {$box yMax}]] + $margin}]]
puts "revb: window [lmap value $window {expr {$value / double($dbu)}}] um"

# Give each held net whose wire enters the window special wires of its own
# shapes, one box for each segment and patch and one for each via, so that
# the detailed router keeps clear of them
set obstacles {}
set obstacle_boxes 0
dict for {name entry} $kept {
  lassign $entry net copy
  lassign [wire_shapes $copy] boxes vias
  set inside 0
  foreach box [concat $boxes [via_boxes $vias]] {
    if {[overlaps $box $window]} {
      set inside 1
      break
    }
  }
  if {!$inside} continue
  set swire [odb::dbSWire_create $net ROUTED]
  foreach box $boxes {
    odb::dbSBox_create $swire {*}$box NONE
  }
  foreach via $vias {
    odb::dbSBox_create $swire {*}$via NONE
  }
  lappend obstacles $swire
  incr obstacle_boxes [expr {[llength $boxes] + [llength $vias]}]
}
puts "revb: [llength $obstacles] held nets in the window, $obstacle_boxes boxes as obstacles"

set_thread_count $threads
detailed_route -output_drc $eco_build/revb_drc.rpt -verbose 1

# Give the held nets their wires back, without the obstacles
foreach swire $obstacles {
  odb::dbSWire_destroy $swire
}
dict for {name entry} $kept {
  lassign $entry net copy
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $copy attach $net
}
foreach net $held {
  $net clearSpecial
}
puts "revb: [dict size $kept] held wires restored"

global_connect
check_antennas

# Fill every row again, as in the final stage
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement
global_connect
check_supplies

# Count the disturbance against revision A, fillers aside
set added {}
set removed {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  if {![dict exists $before $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $before $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} { lappend resized $name }
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} { lappend moved $name }
}
dict for {name place} $before {
  if {[$block findInst $name] eq "NULL"} { lappend removed $name }
}
puts "revb: [llength $added] cells added ($added), [llength $removed] removed ($removed),\
  [llength $resized] resized, [llength $moved] moved ($moved)"

# Write the database, DEF, netlist and GDS
write_db $eco_build/6_final.odb
write_def $eco_build/6_final.def
write_verilog $eco_build/6_final.v
puts "revb: wrote $eco_build/6_final.odb, .def and .v"

# Stream with revision A's copy of the KLayout technology, whose LEF paths
# are absolute
set cell_gds [lmap vt $vt_tags {string cat $platform/gds/asap7sc7p5t_28_ $vt _220121a.gds}]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$design -rd in_def=$eco_build/6_final.def \
  -rd in_files=[join $cell_gds " "] -rd seal_file= -rd layer_map= \
  -rd out_file=$eco_build/6_final.gds -rd tech_file=$build/klayout.lyt \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "revb: wrote $eco_build/6_final.gds"

# Report timing on the new routes, extracted after the database is written,
# because extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $eco_build/6_final.spef
}
set stream [open $report a]
puts $stream "revision B, extracted routes"
close $stream
report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -through $cut_through/Y -path_delay max -corner slow -format end -group_path_count 5 >> $report
report_checks -through $cut_through/Y -path_delay min -corner fast -format end -group_path_count 5 >> $report
report_checks -through $cut_through/Y -path_delay max -corner slow -fields {slew cap fanout} -digits 1 >> $report
report_checks -through $cut_through/Y -path_delay min -corner fast -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
puts [exec cat $report]
