# Clock skew at port registers and macros
#
# Run from the project's root:
#   openroad -exit -no_splash scripts/clock_report.tcl
# CLOCK_REPORT_DB names the database (build/flow/6_final.odb, else
# 4_cts.odb), and CLOCK_REPORT_LIMIT a bar in ps in place of the default.
set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings.tcl
source $root/flow/corners.tcl

set database $build/6_final.odb
if {![file exists $database]} { set database $build/4_cts.odb }
if {[info exists ::env(CLOCK_REPORT_DB)]} { set database [file normalize $::env(CLOCK_REPORT_DB)] }
puts "clock_report: reading $database"

# Read the design in functional mode with its trees
read_corners
read_db $database
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_flow_rc
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_routing_layer-$max_routing_layer

# Extract a routed design, estimate a placed one
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  puts "clock_report: extracting the routed wires"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  puts "clock_report: estimating wires from placement"
  estimate_parasitics -placement
}

# Find the port registers: a register whose D or Q meets a port through the
# port's buffer and at most one more buffer or inverter. The scan flops have
# only QN, so an output register often drives its port through an inverter.
proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"
    && ![[$inst getMaster] isBlock]}]
}
proc through_stage {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    foreach other [$inst getITerms] {
      set other_net [$other getNet]
      if {$other_net ne "NULL" && $other_net ne $net && [$other_net getSigType] eq "SIGNAL"} {
        lappend found $other_net
      }
    }
  }
  return $found
}
set port_registers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set nets [list $net]
  foreach first [through_stage $net] {
    lappend nets $first {*}[through_stage $first]
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[is_register $inst] && [[$iterm getMTerm] getName] in {D Q QN}} {
        dict set port_registers "[$inst getName]/CLK" 1
      }
    }
  }
}
puts "clock_report: [dict size $port_registers] port registers"

# Measure every register's clock arrival, midway between early and late,
# with the sign-off library's own reading of the timer
set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    # The SRAM views mark no clock pin: take clk, rclk and wclk by name
    if {[$iterm getNet] ne "NULL" && [regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      lappend macro_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

# Compare each port register and macro clock pin with the mean arrival of
# its clock's registers, which the port budgets count from. The default bar
# is sign-off's for ASAP7: 5% of the period, at least 30 ps.
set failed 0
puts [format "%-9s %-5s %-12s %6s %8s %8s %8s %8s %7s %s" clock corner sinks count "mean ps" "min ps" \
  "max ps" "skew ps" "bar ps" "worst pin"]
dict for {clock pins} $arrivals {
  set period [expr {[sta::time_sta_ui [[sta::find_clock $clock] period]]}]
  set bar [expr {max(0.05 * $period, 30.0)}]
  if {[info exists ::env(CLOCK_REPORT_LIMIT)]} { set bar $::env(CLOCK_REPORT_LIMIT) }
  set corners {}
  dict for {pin times} $pins {
    dict for {corner time} $times {
      set name "[[sta::sta_to_db_inst [$pin instance]] getName]/[get_property $pin lib_pin_name]"
      dict set corners $corner $name [sta::time_sta_ui $time]
    }
  }
  dict for {corner times} $corners {
    set values [dict values $times]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set groups [list registers [dict keys $times] "port regs" [dict keys $port_registers] macros {}]
    foreach pin $macro_pins {
      set vertex [lindex [[get_pins $pin] vertices] 0]
      set found [::clock_arrival::at_vertex $vertex rise]
      if {[dict exists $found $clock $corner]} {
        dict set times $pin [sta::time_sta_ui [dict get $found $clock $corner]]
        lset groups 5 [concat [lindex $groups 5] [list $pin]]
      }
    }
    foreach {group members} $groups {
      set present [lmap pin $members {expr {[dict exists $times $pin] ? $pin : [continue]}}]
      if {![llength $present]} continue
      set low Inf
      set high -Inf
      set worst 0.0
      set worst_pin ""
      foreach pin $present {
        set time [dict get $times $pin]
        set low [expr {min($low, $time)}]
        set high [expr {max($high, $time)}]
        if {abs($time - $mean) > $worst} {
          set worst [expr {abs($time - $mean)}]
          set worst_pin $pin
        }
      }
      set verdict ""
      if {$group ne "registers" && $worst > $bar} {
        set verdict " FAIL [format %.1f $worst] ps from the mean"
        set failed 1
      }
      puts [format "%-9s %-5s %-12s %6d %8.1f %8.1f %8.1f %8.1f %7.1f %s%s" $clock $corner $group \
        [llength $present] $mean $low $high [expr {$high - $low}] $bar $worst_pin $verdict]
    }
  }
}

if {$failed} {
  puts "clock_report: FAIL, a port register or macro clock pin lies beyond the bar"
  exit 1
}
puts "clock_report: PASS"
