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

# Report timing into the permit flop before the change
set report $eco_build/revb_timing.rpt
set permit_flop [get_cells -quiet {u_reorder.start_permit$*}]
if {[llength $permit_flop] != 1} {
  error "revb: u_reorder.start_permit matches [llength $permit_flop] cells"
}
report_heading $report "revision A, extracted routes" w
report_checks -to [get_full_name $permit_flop]/D -path_delay max -corner slow -format end -group_path_count 5 >> $report
report_checks -to [get_full_name $permit_flop]/D -path_delay min -corner fast -format end -group_path_count 5 >> $report
report_checks -to [get_full_name $permit_flop]/D -path_delay max -corner slow -fields {slew cap fanout} -digits 1 >> $report

# Note each cell's master and place, to count the disturbance
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# The global router follows the changes from here, so that only the nets
# that lose their wires are routed again
global_route -start_incremental

# Add the selection of ~needs_csum and the OR2 in front of the permit flop
source $root/eco/revision_b_select.tcl

# Legalize with every other cell locked, so that only the new gates move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || $inst in $select_cells} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
set moves {}
foreach inst $select_cells {
  lappend moves [format %.1f [expr {hypot([lindex [$inst getLocation] 0] - [lindex [dict get $intended $inst] 0],
                                          [lindex [$inst getLocation] 1] - [lindex [dict get $intended $inst] 1]) / $dbu}]]
}
puts "revb: [llength $select_cells] gates legalized, at most [tcl::mathfunc::max {*}$moves] um from their intended places"

# Speed up the paths through the OR2 by threshold swaps alone, which keep
# every footprint and wire. The margin allows for what the new nets' wire
# loads (below) leave out, their resistance and the new routes of the nets
# that gain a pin, which have cost a new gate's path up to 62 ps at SS once
# routed and extracted.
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
# The new nets have no parasitics until they are routed, so the swaps read
# each with a wire load: the half-perimeter of its cells' centres at the
# flow's signal wire capacitance (the platform's, scaled as in set_flow_rc).
# The timer cannot remove a load, and even at 0 it takes precedence over the
# net's extracted parasitics in this session, so the routed timing is
# reported by eco/revision_b_report.tcl.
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
set spans {}
set total_load 0
foreach net $select_nets {
  lassign [wire_load_estimate $net] span wire_load
  set_load $wire_load [get_nets [$net getName]]
  lappend spans $span
  set total_load [expr {$total_load + $wire_load}]
}
puts [format "revb: %d new nets, up to %.1f um, read with %.1f fF of wire in all until they are routed" \
        [llength $select_nets] [tcl::mathfunc::max {*}$spans] $total_load]
set swapped [speed_up $cut_through/Y 55]
foreach line $swapped {
  puts "  $line"
}

# Take the wires off the nets on the new gates and on the cells that abut
# them in their rows, which keeps the router from a pin without access
# (DRT-1231, seen in revision A's own ECO). A clock net keeps its wire,
# because the clock tree is frozen and a clock leaf routed again can meet a
# held wire at a corner-spacing violation. The cells whose pins lost their
# access points in an earlier attempt count as changed ones, as in the
# timing ECO.
set access_file $eco_build/revb_access.txt
index_rows
set neighbours 0
foreach inst [concat $select_cells [access_file_cells $access_file revb]] {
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
# net's routing in the router's view as regular wires. Held as special-wire
# copies instead, they met the routed nets at corner-spacing violations that
# only sign-off reported.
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
# own: here the new nets' wire loads from the swaps would take precedence
# over their extracted parasitics
extract_routes $eco_build/6_final.spef
exec openroad -exit -no_splash -threads $threads $root/eco/revision_b_report.tcl >@ stdout 2>@ stderr
