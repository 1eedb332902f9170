# Lonavala-VTX revision B on revision A's routed database
source [file join [file dirname [info script]] .. flow settings.tcl]
source $root/flow/corners.tcl
source $root/flow/routed.tcl
set eco_build [file normalize [expr {[info exists ::env(REVB_BUILD)] ? $::env(REVB_BUILD) : "$root/build/revb-eco"}]]
file mkdir $eco_build

# Read revision A's final database at both corners, with the ECO stage's
# extraction, which has the same routes
read_routed $build/6_final.odb $build/5_eco.spef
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
report_heading $report "revision A, extracted routes" w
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
set csum_driver [lindex $branches 0 2]

# The global router follows the changes from here, so that only the nets
# that lose their wires are routed again
global_route -start_incremental

# Gate head_at_start with head_needs_csum at the head release's input: a new
# AND2 whose output takes that gate's pin. The AND2 stands beside the
# driver of head_needs_csum's branch, so that the AND2, not that driver,
# drives the wire to the release. On the seventh pass's database the driver
# is an AOI22x1 26 um from the release; with the AND2 beside the release its
# extra wire gave it 158.6 ps of slew and 80.5 ps of delay at SS, and the
# path into ROB1's address missed by 0.78 ps after routing. head_at_start,
# which then takes the long wire, arrives early.
#
# Where the release takes head_at_start through an inverter, the inverter
# and the AND2 fold into one NAND2 in the inverter's stead, which drives the
# inverter's loads: !(head_at_start & head_needs_csum). On the repaired RTL's
# database (4894af5) the inverter is an INVx1 65 um from head_needs_csum's
# driver, and the AND2 and inverter in series missed by 3.83 ps after
# routing (55.9 and 37.9 ps of delay at SS).
set cut_through u_reorder.cut_through_release
set gated u_reorder.cut_through_start
set origin [lmap value [$csum_driver getLocation] {expr {$value / double([$block getDbUnitsPerMicron])}}]
set orient [$csum_driver getOrient]
set fold [regexp {^INV} [[$start_gate getMaster] getName]]
make_instance $cut_through [expr {$fold ? "NAND2x2_ASAP7_75t_SL" : "AND2x2_ASAP7_75t_SL"}]
# The net is made in the database: the timing tool's make_net printed no
# error and made none here
odb::dbNet_create $block $gated
disconnect_pin [$start_net getName] [$start_gate getName]/$start_input
if {$fold} {
  set release_net [[$start_gate getFirstOutput] getNet]
  set release_loads {}
  foreach iterm [$release_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend release_loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  foreach load $release_loads {
    lassign $load load_inst load_pin
    disconnect_pin [$release_net getName] $load_inst/$load_pin
    connect_pin $gated $load_inst/$load_pin
  }
  set folded [$start_gate getName]
  disconnect_pin [$release_net getName] $folded/$start_output
  delete_instance $folded
  if {[llength [$release_net getITerms]] == 0 && [llength [$release_net getBTerms]] == 0} {
    odb::dbNet_destroy $release_net
  }
  puts "revb: $folded ([llength $release_loads] loads) folded into $cut_through"
} else {
  connect_pin $gated [$start_gate getName]/$start_input
}
connect_pin [$start_net getName] $cut_through/A
connect_pin [$csum_branch getName] $cut_through/B
connect_pin $gated $cut_through/Y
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
# keep every footprint and wire. The margin allows for what the new net's
# wire load (below) leaves out, its resistance and the routes of the nets
# whose pins moved: before that load was modelled, a branch of 67 um from a
# BUFx5 read 29 ps worse at SS once routed and extracted than it did here,
# and on the repaired RTL's database the new gate's path 62 ps worse.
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
# The new gate's output net has no parasitics until it is routed, so the
# swaps read it with a wire load: the half-perimeter of its cells' centres at
# the flow's signal wire capacitance (the platform's, scaled as in
# set_flow_rc). The timer cannot remove a load, and even at 0 it takes
# precedence over the net's extracted parasitics in this session, so the
# routed timing is reported by eco/revision_b_report.tcl.
proc wire_load_estimate {net} {
  global platform wire_cap_scale
  set stream [open $platform/setRC.tcl]
  set text [read $stream]
  close $stream
  if {![regexp {set_wire_rc -signal -resistance \S+ -capacitance (\S+)} $text -> per_um]} {
    error "revb: no signal wire capacitance in $platform/setRC.tcl"
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list $span [expr {$span * $per_um * $wire_cap_scale}]]
}
lassign [wire_load_estimate [$block findNet $gated]] span wire_load
set_load $wire_load [get_nets $gated]
puts [format "revb: %s spans %.1f um, read with %.2f fF of wire until it is routed" $gated $span $wire_load]
set swapped [speed_up $cut_through/Y 55]
foreach line $swapped {
  puts "  $line"
}
set_load 0 [get_nets $gated]

# Take the wires off the nets on the new gate and on the cells that abut it
# in its row, which keeps the router from a pin without access (DRT-1231,
# seen in revision A's own ECO). A clock net keeps its wire, because the
# clock tree is frozen: in the stage's run on the seventh pass's database a
# neighbour's clock leaf was routed again and came out with a corner-spacing
# violation against a held wire. The cells whose pins lost their access
# points in an earlier attempt count as changed ones, as in the timing ECO.
set access_file $eco_build/revb_access.txt
index_rows
set neighbours 0
foreach inst [concat [list $new] [access_file_cells $access_file revb]] {
  touch_nets $inst 1
  foreach other [row_neighbours $inst] {
    touch_nets $other 1
    incr neighbours
  }
}
destroy_touched_wires
puts "revb: $neighbours cells beside the changed ones, [dict size $touched] nets to route again:\
  [lsort [dict keys $touched]]"
write_db $eco_build/revb_placed.odb

# Route the touched nets again as the timing ECO does, with every other
# net's routing in the router's view as regular wires. The stage of 2f88685
# held the other nets as special-wire copies instead; on the seventh pass's
# database the router reported 0 violations, and sign-off found 5
# corner-spacing violations between the routed nets and those copies.
global_route -end_incremental -resistance_aware
set_thread_count $threads
detailed_route_noting_access $eco_build/revb_route.log $eco_build/revb_drc.rpt $access_file revb

global_connect
check_antennas

# Fill every row again, as in the final stage
fill_rows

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
write_layout $eco_build revb
stream_gds $eco_build/6_final.def $eco_build/6_final.gds
puts "revb: wrote $eco_build/6_final.gds"

# Extract the new routes after the database is written, because extraction
# drops the router's patches, and report their timing in a session of its
# own: here the new net's wire load from the swaps would take precedence
# over its extracted parasitics
extract_routes $eco_build/6_final.spef
exec openroad -exit -no_splash -threads $threads $root/eco/revision_b_report.tcl >@ stdout 2>@ stderr
