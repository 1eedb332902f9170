# Clock arrival at the registers
#
# Run from the project's root:
#   openroad -exit -no_splash scripts/clock_report.tcl
# CLOCK_REPORT_DB names the database (build/flow/6_final.odb, else 4_cts.odb),
# CLOCK_REPORT_SPEF a folder of CORNER.spef files or one SPEF for every
# corner, and CLOCK_REPORT_OUT the folder for the tables.
set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
source $root/flow/settings.tcl

# Bars
# A port register may lie 5% of its clock's period from the mean, and at
# least 30 ps, the sign-off bar for ASAP7 (55.6 ps on core_clk).
set port_skew_share 0.05
set port_skew_floor 30.0
# Hold port registers to 40 ps before routing, which keeps 15.6 ps of the
# core clock's sign-off bar for the change from estimated to extracted wires.
set tree_stage_port_bar 40.0
set clock_slew_bar 60.0
set slew_corner TT
set corners {SS TT FF}
set corner_timeout 3600

set database $build/6_final.odb
if {![file exists $database]} { set database $build/4_cts.odb }
if {[info exists ::env(CLOCK_REPORT_DB)]} { set database [file normalize $::env(CLOCK_REPORT_DB)] }
set out [file normalize [expr {[info exists ::env(CLOCK_REPORT_OUT)] ? $::env(CLOCK_REPORT_OUT) : "[file dirname $build]/checks/clock_report"}]]

# Find each corner's parasitics. Sign-off's own extraction, one file a corner,
# lies beside the flow's build folder. Where it is absent, the flow's
# extraction of the ECO database serves at every corner, and the report says so.
proc spef_for {corner} {
  global database design
  if {[info exists ::env(CLOCK_REPORT_SPEF)]} {
    set given [file normalize $::env(CLOCK_REPORT_SPEF)]
    if {[file isdirectory $given]} {
      return [list $given/$corner.spef "the given folder" $database]
    }
    return [list $given "the given file, at every corner" $database]
  }
  set signoff [file dirname [file dirname $database]]/signoff/$design/parasitics
  if {[llength [glob -nocomplain $signoff/*.spef]]} {
    return [list $signoff/$corner.spef "sign-off's extraction" $database]
  }
  set folder [file dirname $database]
  return [list $folder/5_eco.spef "the flow's extraction of 5_eco.odb, at every corner" $folder/5_eco.odb]
}

# Run one session a corner, as sign-off does, and collect the verdicts
if {![info exists ::env(CLOCK_REPORT_CORNER)]} {
  puts "clock_report: $database"
  file mkdir $out
  set verdicts {}
  foreach corner $corners {
    lassign [spef_for $corner] spef source reference
    set ::env(CLOCK_REPORT_CORNER) $corner
    set ::env(CLOCK_REPORT_SPEF_FILE) $spef
    set ::env(CLOCK_REPORT_SPEF_SOURCE) $source
    set ::env(CLOCK_REPORT_SPEF_REFERENCE) $reference
    set ::env(CLOCK_REPORT_DB) $database
    set ::env(CLOCK_REPORT_OUT) $out
    file delete $out/$corner.result
    puts "clock_report: $corner session"
    set status 0
    if {[catch {exec timeout $corner_timeout openroad -exit -no_splash -threads $threads $script >@ stdout 2>@ stderr} message options]} {
      set status [lindex [dict get $options -errorcode] end]
    }
    if {$status == 124} {
      set verdict "FAIL, timed out after $corner_timeout s"
    } elseif {![file exists $out/$corner.result]} {
      set verdict "FAIL, the session ended without a verdict (exit $status)"
    } else {
      set stream [open $out/$corner.result]
      set verdict [string trim [read $stream]]
      close $stream
      if {$verdict ne "PASS" && ![string match FAIL* $verdict]} { set verdict "FAIL, unread verdict '$verdict'" }
      if {$verdict eq "PASS" && $status != 0} { set verdict "FAIL, the session passed but ended with exit $status" }
    }
    dict set verdicts $corner $verdict
  }
  set failed 0
  dict for {corner verdict} $verdicts {
    puts "clock_report: $corner $verdict"
    if {$verdict ne "PASS"} { set failed 1 }
  }
  if {$failed} {
    puts "clock_report: FAIL"
    exit 1
  }
  puts "clock_report: PASS"
  exit 0
}

# One corner from here on
set corner $::env(CLOCK_REPORT_CORNER)
set spef $::env(CLOCK_REPORT_SPEF_FILE)
set failures {}
proc fail {message} {
  global failures corner
  puts "clock_report: $corner FAIL $message"
  lappend failures $message
}
proc finish {} {
  global failures out corner
  set stream [open $out/$corner.result w]
  puts $stream [expr {[llength $failures] ? "FAIL, [join $failures {; }]" : "PASS"}]
  close $stream
  exit [expr {[llength $failures] > 0}]
}

if {[catch {

# Read the corner's Liberty, the same releases as at the slow corner
define_corners $corner
source $platform/liberty_suppressions.tcl
foreach slow [kit_libs SS] {
  set lib [string map [list _SS_ _${corner}_] $slow]
  if {![file exists $lib]} { error "no $corner Liberty for [file tail $slow]" }
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]

# Tell a routed database from one with its trees alone
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}

# Read sign-off's parasitics for a routed database, else estimate the wires
# as the flow does
if {$routed} {
  set bar_name "sign-off bar"
  if {$spef eq "" || ![file exists $spef]} { error "routed database, but no parasitics at $spef" }
  set reference $::env(CLOCK_REPORT_SPEF_REFERENCE)
  if {$reference ne "" && [file exists $reference] && [file mtime $spef] < [file mtime $reference]} {
    error "$spef is older than [file tail $reference], so it belongs to another layout"
  }
  puts "clock_report: $corner reads $spef ($::env(CLOCK_REPORT_SPEF_SOURCE))"
  read_spef $spef

  # Check that every driver with a load has parasitics
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set section ""
  set bare {}
  set partial 0
  foreach line [split $annotation \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section bare
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
      set section partial
    } elseif {$section eq "bare" && [regexp {^\s+(\S+)$} $line -> name]} {
      lappend bare $name
    } elseif {$section ne "partial"} {
      error "unread line of report_parasitic_annotation: $line"
    }
  }
  if {$section ne "partial" || [llength $bare] != $count} { error "report_parasitic_annotation gave no totals, or a list that differs from them" }
  set loaded {}
  foreach name $bare {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { error "unannotated driver $name is not in the design" }
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} continue
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      set direction [sta::pin_direction $other]
      if {($direction eq "input" && ![$other is_top_level_port]) || ($direction eq "output" && [$other is_top_level_port])} {
        lappend loaded $name
        break
      }
    }
    $pins finish
  }
  puts "clock_report: $corner [llength $bare] drivers without parasitics, [llength $loaded] of them with loads; $partial partly annotated"
  if {[llength $loaded] || $partial} {
    fail "[llength $loaded] loaded drivers lack parasitics and $partial are partly annotated (first: [lrange $loaded 0 2])"
  }
} else {
  set bar_name "tree-stage bar"
  puts "clock_report: $corner estimates the wires from placement, clock wires on M5"
  set_flow_rc
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $clock_min_routing_layer-$max_routing_layer
  estimate_parasitics -placement
}

# Read the functional constraints with the trees built
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]

# Measure every register's clock arrival, midway between early and late, as
# the port budgets count it
set arrivals {}
set clock_pins {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin times} $pins {
    if {![dict exists $times $corner]} { error "no $corner arrival at [get_full_name $pin]" }
    dict set arrivals $clock [get_full_name $pin] [sta::time_sta_ui [dict get $times $corner]]
    dict set clock_pins [get_full_name $pin] $pin
  }
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[$clock is_virtual]} continue
  if {![dict exists $arrivals $name]} { error "$name reaches no register" }
}

# Check that a tree stands between each clock port and its registers
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
    set direct 0
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm GCLK] eq "NULL"} { incr direct }
    }
    if {$direct} { fail "[get_name $clock] clocks $direct registers straight from its port, so no tree is built" }
  }
}

# Find the port registers: those at the end of the worst path from an input
# port of their own clock, and those that start any path to an output port
proc register_of {pin} {
  return "[get_full_name [$pin instance]]/CLK"
}
set port_registers {}
set foreign {}
foreach path [sta::find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set end [$path pin]
  if {[$end is_top_level_port] || [get_property $end lib_pin_name] ni {D SI}} continue
  set clock [$path target_clk]
  set launch [sta::get_property $path startpoint_clock]
  set register [register_of $end]
  if {$clock eq "NULL" || ![dict exists $arrivals [get_name $clock] $register]} continue
  if {$launch eq "NULL" || $launch eq "" || [get_name $launch] ne [get_name $clock]} {
    lappend foreign [get_full_name $end]
    continue
  }
  dict set port_registers [get_name $clock] $register 1
}
foreach path [sta::find_timing_paths -to [all_outputs] -path_delay max \
                -group_path_count 10000000 -endpoint_path_count 10000000 -unique_paths_to_endpoint] {
  set start [sta::get_property $path startpoint]
  if {[$start is_top_level_port]} continue
  set launch [sta::get_property $path startpoint_clock]
  if {$launch eq "NULL" || $launch eq ""} continue
  set register [register_of $start]
  if {[dict exists $arrivals [get_name $launch] $register]} {
    dict set port_registers [get_name $launch] $register 1
  }
}
# A register whose worst input path starts on another clock may hide a port
# path of its own clock, so it can't be classed
if {[llength $foreign]} {
  fail "[llength $foreign] register inputs have their worst input path from another clock or none (first: [lrange $foreign 0 2])"
}

# Take the macros' clock pins by name, since their views mark none
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      lappend macro_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

# Compare each port register with its clock's mean arrival
set table [open $out/$corner.port_registers.tsv w]
puts $table "clock\tregister\tarrival_ps\toffset_ps"
puts [format "%-9s %-6s %-11s %6s %8s %8s %8s %8s %8s %7s  %s" clock corner sinks count "mean ps" "min ps" \
  "max ps" "spread" "worst" "bar ps" "worst pin"]
dict for {clock times} $arrivals {
  set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
  set bar [expr {max($port_skew_share * $period, $port_skew_floor)}]
  if {!$routed} { set bar [expr {min($bar, $tree_stage_port_bar)}] }
  set values [dict values $times]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "%-9s %-6s %-11s %6d %8.1f %8.1f %8.1f %8.1f %8s %7s" $clock $corner registers [llength $values] \
    $mean $low $high [expr {$high - $low}] - -]

  # Judge the port registers
  if {![dict exists $port_registers $clock]} {
    fail "$clock has no port registers"
    continue
  }
  set worst 0.0
  set worst_pin ""
  set over {}
  set members [dict keys [dict get $port_registers $clock]]
  set port_times [lmap pin $members {dict get $times $pin}]
  foreach pin $members time $port_times {
    set offset [expr {$time - $mean}]
    puts $table [format "%s\t%s\t%.1f\t%+.1f" $clock $pin $time $offset]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_pin $pin
    }
    if {abs($offset) > $bar} { lappend over [list $offset $pin] }
  }
  puts [format "%-9s %-6s %-11s %6d %8.1f %8.1f %8.1f %8.1f %+8.1f %7.2f  %s" $clock $corner "port regs" \
    [llength $members] [expr {[tcl::mathop::+ {*}$port_times] / [llength $port_times]}] \
    [tcl::mathfunc::min {*}$port_times] [tcl::mathfunc::max {*}$port_times] \
    [expr {[tcl::mathfunc::max {*}$port_times] - [tcl::mathfunc::min {*}$port_times]}] $worst $bar $worst_pin]
  if {[llength $over]} {
    foreach entry [lrange [lsort -real -decreasing -index 0 [lmap entry $over {list [expr {abs([lindex $entry 0])}] {*}$entry}]] 0 4] {
      puts [format "    %+.1f ps  %s" [lindex $entry 1] [lindex $entry 2]]
    }
    fail "$clock: [llength $over] of [llength $members] port registers lie more than [format %.2f $bar] ps ($bar_name) from the mean, up to [format %+.1f $worst] ps"
  }

  # Show the macros beside them, unjudged
  set macro_times {}
  foreach pin $macro_pins {
    set found [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise]
    if {[dict exists $found $clock $corner]} { dict set macro_times $pin [sta::time_sta_ui [dict get $found $clock $corner]] }
  }
  if {[dict size $macro_times]} {
    set worst 0.0
    set worst_pin ""
    dict for {pin time} $macro_times {
      if {abs($time - $mean) > abs($worst)} { set worst [expr {$time - $mean}]; set worst_pin $pin }
    }
    set values [dict values $macro_times]
    puts [format "%-9s %-6s %-11s %6d %8.1f %8.1f %8.1f %8.1f %+8.1f %7s  %s" $clock $corner macros [llength $values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] \
      $worst - $worst_pin]
  }
}
close $table

# Hold the clock slew at every register clock pin at the typical corner
if {$corner eq $slew_corner} {
  dict for {clock times} $arrivals {
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach name [dict keys $times] {
      set slew [get_property [dict get $clock_pins $name] slew_max]
      if {![string is double -strict $slew]} { error "no slew at $name" }
      if {$slew > $worst} { set worst $slew; set worst_pin $name }
      if {$slew > $clock_slew_bar} { incr over }
    }
    puts [format "%-9s %-6s %-11s %6d %8s %8s %8.1f %8s %8s %7.1f  %s" $clock $corner "clock slew" [dict size $times] \
      - - $worst - - $clock_slew_bar $worst_pin]
    if {$over} { fail "$clock: clock slew up to [format %.1f $worst] ps on $over of [dict size $times] register clock pins, over $clock_slew_bar ps" }
  }
}

} message]} {
  fail "cannot run: $message"
}
finish
