# Lonavala-VTX physical flow settings

# Project
set root [file normalize [file join [file dirname [info script]] ..]]
set build [file normalize [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "$root/build/flow"}]]
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set design lonavala_vtx
set func_sdc $root/constraints/lonavala_vtx.func.sdc
set_thread_count $threads

# Kit
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set vt_tags {L R SL}
set vt_names {LVT RVT SLVT}
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x256 fakeregfile_64x64}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

proc kit_libs {corner} {
  global platform vt_names macro_masters
  set libs {}
  foreach vt $vt_names {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
    }
    lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    lappend libs $platform/lib/NLDM/$macro.lib
  }
  return [lsort -unique $libs]
}

# Read the kit's Liberty at the slow corner, and its LEF unless a database
# brings it
proc read_kit {{with_lef 1}} {
  global tech_lef platform vt_tags macro_masters
  if {$with_lef} {
    read_lef $tech_lef
    foreach vt $vt_tags {
      read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
      read_lef $platform/lef/$macro.lef
    }
  }
  source $platform/liberty_suppressions.tcl
  foreach lib [kit_libs SS] {
    read_liberty $lib
  }
}

# Floorplan
# The sizing rule: the core holds the synthesized cell area after the scan
# swap at the target utilization. Taps, port buffers and repair add about 4%
# by the end of placement, so the rule allows for that.
set target_utilization 0.52
set aspect_ratio 2.0
set placement_growth 1.04
# The margin and the height grid are multiples of both the row height and the
# M4 pitch, so that macros flush with the core edges have their pins on track
set outline_grid 2.16
set core_margin 2.16
# The outline fixed at RTL freeze (the Lonavala-VTX specification, RTL
# freeze): the frozen RTL's 15,681 um2 of cells after the scan swap sized it
# by the rule above. The floorplan stage keeps it for every later RTL and
# reports what the rule would give. Sized afresh, the RTL of 08a7676 (16,005
# um2) gave 367.20 x 183.60 um, past sign-off's die area goal.
set frozen_die_height 181.44

# Macros, found by master and instance name
array set macro_query {
  rob0   {fakeram7_256x256 *u_rob0*}
  rob1   {fakeram7_256x256 *u_rob1*}
  rob2   {fakeram7_256x256 *u_rob2*}
  rob3   {fakeram7_256x256 *u_rob3*}
  meta0  {fakeregfile_64x64 *u_meta0*}
  meta1  {fakeregfile_64x64 *u_meta1*}
  tagrf  {fakeregfile_64x64 *u_tagrf*}
  ctx0   {fakeram_256x128 *u_ctx0*}
  ctx1   {fakeram_256x128 *u_ctx1*}
  dcache {fakeram_256x128 *u_dcache*}
  infl   {fakeram_256x64 *u_infl*}
}
set macro_halo 2.0
set rob_channel 18.0
set centre_gap 30.0
set pair_channel 10.0
set tagrf_offset 30.0
set mouth_depth 12.0

proc find_macro {role} {
  global macro_query
  lassign $macro_query($role) master pattern
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "$role matches [llength $found] instances of $master named $pattern"
  }
  return [lindex $found 0]
}

# Pins
set pin_order_file $root/flow/pin_order.txt
array set pin_layer {south M5 north M5 west M4}
array set pin_size {M5 {0.024 0.6} M4 {0.6 0.024}}
set pin_edge_margin 4.0
set north_pin_span 60.0

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8
set macro_strap_width 0.12
set macro_strap_pitch 2.16

# Wire parasitics for the flow's estimates: the platform's layer and wire
# values, with every capacitance scaled to the OpenRCX extraction of the
# routed first full pass (run record "First full pass to GDS"). Net by net
# against that extraction, wires of 5 to 30 fF came out 1.20 to 1.27 times
# the placement estimate and 1.11 to 1.18 times the global-route estimate,
# with resistance within 13% either way. The placement estimate read the
# worst setup slack as -12.8 ps and the global-route estimate -41.3 ps, where
# the extraction read -147.0 ps; with capacitance at 1.2 times, the same
# databases read -58.6 ps and -120.7 ps.
set wire_cap_scale 1.2
proc set_flow_rc {} {
  global platform wire_cap_scale
  set stream [open $platform/setRC.tcl]
  set text [read $stream]
  close $stream
  set scaled 0
  foreach line [split $text \n] {
    if {[regexp {^\s*(set_layer_rc -layer M[2-7]|set_wire_rc -(?:signal|clock)) -resistance (\S+) -capacitance (\S+)\s*$} \
          $line -> command resistance capacitance]} {
      set line "$command -resistance $resistance -capacitance [expr {$capacitance * $wire_cap_scale}]"
      incr scaled
    }
    if {[string trim $line] ne "" && ![string match #* [string trim $line]]} {
      uplevel #0 $line
    }
  }
  # M2 to M7 and the signal and clock wires
  if {$scaled != 8} {
    error "set_flow_rc: scaled $scaled of the platform's 8 wire values"
  }
}

# Placement
set place_density 0.60
set min_routing_layer M2
set max_routing_layer M7
set clock_min_routing_layer M4

# Repair
# Setup repair at global route and in the ECO works to a flow-only margin.
# From the clock tree's placement estimate to the route stage's extraction,
# the third full pass lost 33 ps on the snapshot buffer's worst path, 39 ps on
# the checksum's and 81 to 146 ps on the assembler's skid and rotate paths,
# where most of the loss was clock skew from the late branch that the pocket's
# own branch now replaces. Sign-off keeps the specification's 33 ps.
set flow_setup_margin 40

# The ECO ends once setup on its own extraction reaches this target, which the
# specification derives (Clocks and modes, Closure margin). Hold repair in the
# ECO may spend setup slack only down to it.
set eco_setup_target 10

# Scan
set scan_chains 16
set sync_first_stage_pattern {*first_stage*}

# Reports at placement
set band_height 40.0
set congestion_layers {M2 M3 M4 M5 M6 M7}
set image_width 1000

# Checks that stop the flow
# Read an SDC and stop on any object that it names and the design lacks
proc read_constraints {sdc} {
  sta::redirect_string_begin
  read_sdc $sdc
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp {not found} $messages]} {
    error "flow: $sdc names objects that the design lacks"
  }
}

# Stop on an unconstrained endpoint, an unclocked register or a loop
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set messages [sta::redirect_string_end]
  if {[string trim $messages] ne ""} {
    puts $messages
    error "flow: check_setup is not clean"
  }
  puts "flow: every endpoint is constrained"
}

# Stop on a supply net in more than one piece
proc check_supplies {} {
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
      error "flow: supply $net is not connected"
    }
  }
}
