# Design review figures

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
if {![info exists ::env(FLOW_THREADS)]} { set ::env(FLOW_THREADS) 2 }
source $root/flow/settings.tcl

set database [expr {[info exists ::env(REVIEW_FIGURES_DB)] ? $::env(REVIEW_FIGURES_DB) : "$build/6_final.odb"}]
set database [file normalize $database]
set out [file normalize [expr {[info exists ::env(REVIEW_FIGURES_OUT)] ? $::env(REVIEW_FIGURES_OUT) : "[file dirname $build]/checks/review_figures"}]]
set corners {SS TT FF}
set session_timeout 3600

# Run one session a corner, in func mode, and gather their figures. The
# kit's clock-gate views condition the gate's clock arc on its enables, and
# with scan_en held high, as the shift mode holds it, the timer clocks no
# gated register. Scan hops are read in func mode, where they are timed
# with the same clocks.
if {![info exists ::env(REVIEW_FIGURES_CORNER)]} {
  puts "review_figures: $database"
  file mkdir $out
  file delete $out/figures.txt
  set failed 0
  set lines {}
  foreach corner $corners {
    file delete $out/$corner.result $out/$corner.figures
    set ::env(REVIEW_FIGURES_CORNER) $corner
    set ::env(REVIEW_FIGURES_DB) $database
    set ::env(REVIEW_FIGURES_OUT) $out
    set started [clock seconds]
    puts "review_figures: $corner session"
    set status 0
    if {[catch {exec timeout $session_timeout openroad -exit -no_splash -threads $threads $script >@ stdout 2>@ stderr} message options]} {
      set status [lindex [dict get $options -errorcode] end]
    }
    set verdict "FAIL, the session ended without a verdict (exit $status)"
    if {$status == 124} {
      set verdict "FAIL, timed out after $session_timeout s"
    } elseif {[file exists $out/$corner.result]} {
      set stream [open $out/$corner.result]
      set verdict [string trim [read $stream]]
      close $stream
      if {$verdict eq "PASS" && $status != 0} { set verdict "FAIL, the session passed but ended with exit $status" }
    }
    puts "review_figures: $corner $verdict in [expr {[clock seconds] - $started}] s"
    if {$verdict ne "PASS"} {
      set failed 1
      continue
    }
    set stream [open $out/$corner.figures]
    lappend lines {*}[split [string trim [read $stream]] \n]
    close $stream
  }
  if {$failed} {
    puts "review_figures: FAIL"
    exit 1
  }
  set stream [open $out/figures.txt w]
  puts $stream "database $database"
  puts $stream "parasitics $::env(REVIEW_FIGURES_SPEF)"
  puts $stream [join $lines \n]
  close $stream
  puts "review_figures: PASS, [llength $lines] figures in $out/figures.txt"
  exit 0
}

# One corner from here on
set corner $::env(REVIEW_FIGURES_CORNER)
set figures {}
set failures {}
proc figure {label value} {
  global figures corner
  set line "$corner $label -> $value"
  puts "review_figures: $line"
  lappend figures $line
}
proc finish {} {
  global figures failures out corner
  set stream [open $out/$corner.figures w]
  puts $stream [join $figures \n]
  close $stream
  set stream [open $out/$corner.result w]
  puts $stream [expr {[llength $failures] ? "FAIL, [join $failures {; }]" : "PASS"}]
  close $stream
  exit [expr {[llength $failures] > 0}]
}

proc ps {seconds} {
  return [format %+.1f [sta::time_sta_ui $seconds]]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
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
if {![file exists $database]} { error "no database at $database" }
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the extraction and check that every loaded driver has parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {!$routed} { error "$database holds no routed signal net" }
if {![info exists ::env(REVIEW_FIGURES_SPEF)]} { error "REVIEW_FIGURES_SPEF names no parasitics" }
set spef [file normalize $::env(REVIEW_FIGURES_SPEF)]
if {[file isdirectory $spef]} { set spef $spef/$corner.spef }
if {![file exists $spef]} { error "no parasitics at $spef" }
if {[file mtime $spef] < [file mtime $database]} { error "$spef is older than the database, so it belongs to another layout" }
read_spef $spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set loaded 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> driver]} continue
  set pin [sta::find_pin $driver]
  if {$pin eq "NULL" || $pin eq "" || [$pin net] eq "NULL" || [$pin net] eq ""} continue
  set pins [[$pin net] pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[sta::pin_direction $other] eq "input" && ![$other is_top_level_port]} { incr loaded; break }
  }
  $pins finish
}
if {![regexp {Found \d+ unannotated drivers} $annotation]} { error "report_parasitic_annotation gave no totals" }
if {$loaded} { error "$loaded loaded drivers have no parasitics in $spef" }
puts "review_figures: $corner reads $spef"

# Time func mode as sign-off does, reading the parasitics again after the
# constraints so that the output loads reach their nets
set ::clock_tree_built 1
read_constraints $func_sdc
read_spef $spef
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Sort every core_clk clock pin by the tree above it, walking from the port:
# the first buffer below the port, the clock gate on the way if any, and the
# pocket's or a late square's branch root if any
set port_net [[$block findBTerm core_clk] getNet]
set state [dict create $port_net {top {} gated 0 root {} ancestors {}}]
set queue [list $port_net]
set gate_count {}
set port_loads {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  set above [dict get $state $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set below [dict replace $above ancestors [concat [dict get $above ancestors] [list [$inst getName]]]]
    if {$net eq $port_net} {
      dict set below top [$inst getName]
      lappend port_loads [$inst getName]
    }
    if {[$inst findITerm GCLK] ne "NULL"} {
      dict set below gated 1
      dict incr gate_count [dict get $below top]
    } elseif {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    if {[regexp {^clock_(pocket_root|late_root_\S+)$} [$inst getName] -> root]} { dict set below root $root }
    dict set state [$output getNet] $below
    lappend queue [$output getNet]
  }
}
if {![dict size $gate_count]} { error "no clock gate hangs below core_clk" }
set gate_tops [dict keys $gate_count]

# Measure every register's clock arrival, midway between early and late, as
# the port budgets count it
set registers {}
set arrivals {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
  set net [[[sta::sta_to_db_inst [$pin instance]] findITerm CLK] getNet]
  if {$net eq "NULL" || ![dict exists $state $net]} { error "[get_full_name $pin] is not on the core_clk tree" }
  set time [sta::time_sta_ui [dict get $corners $corner]]
  dict set registers $pin [dict replace [dict get $state $net] net $net time $time]
  lappend arrivals $time
}
set register_mean [mean $arrivals]
figure "core_clk registers, mean arrival" "[llength $arrivals] registers at [format %.1f $register_mean] ps"

# Group the registers: gated, on the registers' tree ungated, and the
# ungated ones that the pocket or a late square feeds from each tree
set groups {gated {} ungated {} pocket {} late_gates_tree {} late_registers_tree {}}
dict for {pin facts} $registers {
  set root [dict get $facts root]
  set on_gates_tree [expr {[dict get $facts top] in $gate_tops}]
  if {[dict get $facts gated]} {
    dict lappend groups gated $pin
  } elseif {$root eq "pocket_root"} {
    dict lappend groups pocket $pin
  } elseif {$root ne ""} {
    dict lappend groups [expr {$on_gates_tree ? "late_gates_tree" : "late_registers_tree"}] $pin
  } elseif {!$on_gates_tree} {
    dict lappend groups ungated $pin
  }
}
dict for {group pins} $groups {
  if {![llength $pins]} { error "no register in the group $group" }
}
proc instances {group} {
  return [lmap pin [dict get $::groups $group] {$pin instance}]
}

# Report a path end: slack, ends, clock latencies and reconvergence credit
proc path_line {end} {
  sta::redirect_string_begin
  sta::report_path_end $end
  set text [sta::redirect_string_end]
  set latencies [regexp -all -inline -line {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock network delay} $text]
  if {[llength $latencies] != 4} { error "cannot read the clock latencies of the path to [get_full_name [$end pin]]" }
  set credit 0.0
  regexp -line {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism} $text -> credit
  set start [get_full_name [sta::get_property $end startpoint]]
  return [format "%s ps, %s to %s, launch clock %.1f ps, capture clock %.1f ps, CRPR %.1f ps" [ps [$end slack]] $start \
    [get_full_name [$end pin]] [lindex $latencies 1] [lindex $latencies 3] [expr {abs($credit)}]]
}

# The worst path over the given -from and -to objects
proc worst {side args} {
  set best ""
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    if {![$end is_check] && ![$end is_output_delay]} continue
    if {$best eq "" || [$end slack] < [$best slack]} { set best $end }
  }
  if {$best eq ""} { error "no $side path [lrange $args 0 1] ..." }
  return $best
}

proc pins_of {pattern} {
  set found [get_pins -quiet $pattern]
  if {![llength $found]} { error "no pin matches $pattern" }
  return $found
}

proc one_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { error "no pin $name" }
  return $pin
}

proc db_pin {iterm} {
  return [one_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc offset {name} {
  global registers register_mean
  set pin [one_pin $name]
  if {![dict exists $registers $pin]} { error "$name is no core_clk register clock pin" }
  return [format "%+.1f ps" [expr {[dict get $registers $pin time] - $register_mean}]]
}

# Macro clock pins, by name, since their views mark none
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      lappend macro_pins [one_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
if {![llength $macro_pins]} { error "no macro clock pin" }
set macro_offsets {}
foreach pin $macro_pins {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found core_clk $corner]} { error "no $corner arrival at [get_full_name $pin]" }
  lappend macro_offsets [list [get_full_name $pin] [expr {[sta::time_sta_ui [dict get $found core_clk $corner]] - $register_mean}]]
}
set macro_values [lmap entry $macro_offsets {lindex $entry 1}]
set macro_inputs [pins_of *u_macro/*_in*]

# Find the port registers as the clock report does
proc port_registers {} {
  global registers
  set found {}
  foreach end [sta::find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                 -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [$end pin]
    if {[$pin is_top_level_port] || [get_property $pin lib_pin_name] ni {D SI}} continue
    set clock [one_pin "[get_full_name [$pin instance]]/CLK"]
    if {[dict exists $registers $clock]} { dict set found $clock 1 }
  }
  foreach end [sta::find_timing_paths -to [all_outputs] -path_delay max \
                 -group_path_count 10000000 -endpoint_path_count 10000000 -unique_paths_to_endpoint] {
    set start [sta::get_property $end startpoint]
    if {[$start is_top_level_port]} continue
    set clock [one_pin "[get_full_name [$start instance]]/CLK"]
    if {[dict exists $registers $clock]} { dict set found $clock 1 }
  }
  if {![dict size $found]} { error "no port register found" }
  return [dict keys $found]
}

proc worst_port_register {} {
  global registers register_mean
  set worst 0.0
  set members [port_registers]
  foreach pin $members {
    set value [expr {[dict get $registers $pin time] - $register_mean}]
    if {abs($value) > abs($worst)} {
      set worst $value
      set worst_pin [get_full_name $pin]
    }
  }
  return [format "%+.1f ps at %s, %d port registers" $worst $worst_pin [llength $members]]
}

# Each leaf net's mean register arrival less the register mean
proc leaf_offsets {gated} {
  global registers register_mean
  set times {}
  dict for {pin facts} $registers {
    if {[dict get $facts gated] == $gated} { dict lappend times [dict get $facts net] [dict get $facts time] }
  }
  return [lsort -real -decreasing -index 1 [lmap {net values} $times {
    list [$net getName] [expr {[mean $values] - $register_mean}] [llength $values]
  }]]
}

# Count the hold buffers by what they serve: shift alone (every load a scan
# input), a macro input among their loads, or a path from an input port
proc hold_buffers {} {
  set counts {total 0 shift 0 macro 0 input 0}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} continue
    dict incr counts total
    set endpoints {}
    set macro 0
    set nets [list [[$inst getFirstOutput] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[string match hold* [$load getName]] && [$load getFirstOutput] ne "NULL"} {
          lappend nets [[$load getFirstOutput] getNet]
        } else {
          lappend endpoints [[$iterm getMTerm] getName]
          if {[[$load getMaster] isBlock]} { set macro 1 }
        }
      }
      if {[$net getBTerms] ne ""} { lappend endpoints port }
    }
    if {[llength $endpoints] && [lsort -unique $endpoints] eq "SI"} { dict incr counts shift }
    if {$macro} { dict incr counts macro }
    set driver $inst
    while 1 {
      set net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
      if {$net eq "NULL"} break
      if {[llength [$net getBTerms]]} { dict incr counts input; break }
      set output [$net getFirstOutput]
      if {$output eq "NULL"} break
      set driver [$output getInst]
      if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
    }
  }
  if {![dict get $counts total]} { error "no hold buffer (hold*) in the database" }
  return $counts
}

# The widest net over the given clock pins, as width x height of its loads
proc widest {pins} {
  global dbu
  set boxes {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[dict exists $boxes $net]} {
      lassign [dict get $boxes $net] x0 y0 x1 y1 count
      dict set boxes $net [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}] [incr count]]
    } else {
      dict set boxes $net [list $x $y $x $y 1]
    }
  }
  set best -1
  dict for {net box} $boxes {
    lassign $box x0 y0 x1 y1 count
    if {$x1 - $x0 + $y1 - $y0 > $best} {
      set best [expr {$x1 - $x0 + $y1 - $y0}]
      set line [format "%.1f x %.1f um, %s (%d loads), %d nets" [expr {($x1 - $x0) / double($dbu)}] \
        [expr {($y1 - $y0) / double($dbu)}] [$net getName] $count [dict size $boxes]]
    }
  }
  return $line
}

set core_inputs [get_ports -filter "direction == input" {dma_* tx_* doorbell_*}]
if {![llength $core_inputs]} { error "no DMA, stream or doorbell input port" }
set gate_clock_pins [lmap iterm [concat {*}[lmap inst [$block getInsts] {
  expr {[$inst findITerm GCLK] ne "NULL" ? [$inst findITerm CLK] : [continue]}
}]] {db_pin $iterm}]

# Slow corner: the tree's structure, setup and clock offsets
if {$corner eq "SS"} {
  figure "all, setup worst" [path_line [worst max]]

  # Tree structure
  figure "K1 clock port loads" "[llength $port_loads] ([join $port_loads {, }]), clock gates below [join [lmap {top count} $gate_count {list $top $count}] {, }]"
  set counts [hold_buffers]
  figure "K2 K4 K5 N12 N13 hold buffers" [format "%d, %d on shift-only paths, %d with a macro input among their loads, %d on input-port paths" \
    {*}[dict values $counts]]

  # Each macro's clock net, its driver's distance and the taps on each trunk net
  set macro_nets {}
  set farthest 0.0
  foreach pin $macro_pins {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    dict set macro_nets $net [$iterm getInst] 1
    lassign [$iterm getAvgXY] found x y
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
    if {$distance > $farthest} { set farthest $distance; set farthest_pin [get_full_name $pin] }
  }
  set shared [llength [lmap {net insts} $macro_nets {expr {[dict size $insts] > 1 ? $net : [continue]}}]]
  figure "K8 macro clock nets" [format "%d nets for %d macro clock pins, %d shared by two macros, farthest driver %.1f um from %s" \
    [dict size $macro_nets] [llength $macro_pins] $shared $farthest $farthest_pin]
  set idle 0
  dict for {net facts} $state {
    if {$net ne $port_net && [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]] == 0} { incr idle }
  }
  figure "K8 N10 clock buffers driving nothing" $idle
  set delayed {}
  foreach inst [$block getInsts] {
    if {[regexp {^clock_macro_delay_\d+_(\S+)$} [$inst getName] -> macro]} { dict incr delayed $macro }
  }
  figure "L9 macro delay buffers" "[tcl::mathop::+ 0 {*}[dict values $delayed]] on [dict size $delayed] macros ([join [lmap {macro count} $delayed {list $macro $count}] {, }])"
  set trunks {}
  foreach inst [$block getInsts] {
    if {[string match clock_macro_tap_* [$inst getName]]} { dict lappend trunks [[[$inst findITerm A] getNet] getName] [$inst getName] }
  }
  if {![dict size $trunks]} { error "no macro tap (clock_macro_tap_*)" }
  figure "L7 macro taps by trunk net" "[llength [concat {*}[dict values $trunks]]] taps on [dict size $trunks] nets\
    ([join [lmap {net taps} $trunks {list $net [llength $taps]}] {, }])"

  # Each branch root's flops, its tap, the delay buffers ahead of it and
  # its place against its branches and the macros
  set root_times {}
  dict for {pin facts} $registers {
    if {[dict get $facts root] ne ""} { dict lappend root_times [dict get $facts root] [dict get $facts time] }
  }
  if {[dict size $root_times] < 2} { error "no late square's branch root on the tree" }
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  set halo [expr {round($macro_halo * $dbu)}]
  dict for {root times} [lsort -stride 2 -index 0 $root_times] {
    set inst [$block findInst clock_$root]
    set delays 0
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    while {[string match clock_delay_* [[$driver getInst] getName]]} {
      incr delays
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    set top [dict get $state [[$inst findITerm A] getNet] top]
    lassign [$inst getLocation] x y
    set branches [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    set centre_x [mean [lmap branch $branches {lindex [$branch getLocation] 0}]]
    set centre_y [mean [lmap branch $branches {lindex [$branch getLocation] 1}]]
    set over "clear of the macros"
    foreach macro $macros {
      set box [$macro getBBox]
      if {$centre_x > [$box xMin] - $halo && $centre_x < [$box xMax] + $halo && $centre_y > [$box yMin] - $halo && $centre_y < [$box yMax] + $halo} {
        set over "over [$macro getName]"
      }
    }
    figure "K7 N1 N2 N5 N9 branch $root" [format "tapped at %s on the %s tree through %d BUFx2, %d flops at %+.1f ps, root %.1f um from its %d branches' centre, which lies %s" \
      [[$driver getInst] getName] [expr {$top in $gate_tops ? "gates'" : "registers'"}] $delays [llength $times] \
      [expr {[mean $times] - $register_mean}] [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / double($dbu)}] \
      [llength $branches] $over]
  }

  # Macro clock offsets
  foreach entry $macro_offsets {
    figure "L1 L9 N7 macro offset [lindex $entry 0]" [format "%+.1f ps" [lindex $entry 1]]
  }
  set outside [llength [lmap value $macro_values {expr {abs($value + 40.0) > 8.0 ? $value : [continue]}}]]
  figure "K2 L1 L9 N7 macro offsets" [format "%+.1f to %+.1f ps, %d of %d pins outside -40 +- 8 ps" \
    [tcl::mathfunc::min {*}$macro_values] [tcl::mathfunc::max {*}$macro_values] $outside [llength $macro_values]]

  # Head release, macro inputs and port paths
  set rob_controls [concat [pins_of u_reorder.u_rob*.u_macro/ce_in] [pins_of u_reorder.u_rob*.u_macro/we_in] \
    [pins_of u_reorder.u_rob*.u_macro/addr_in*]]
  figure "L2 head release setup worst" [path_line [worst max -to $rob_controls]]
  figure "L4 macro inputs setup worst" [path_line [worst max -to $macro_inputs]]
  figure "K5 N13 input ports setup worst" [path_line [worst max -from $core_inputs]]
  figure "K5 tx_tready setup worst" [path_line [worst max -from [get_ports tx_tready]]]

  # Port registers and late leaves
  figure "N3 u_completion.port_data\[156\] offset" [offset {u_completion.port_data[156]$_DFF_P_/CLK}]
  figure "K6 u_completion.port_data\[134\] offset" [offset {u_completion.port_data[134]$_DFF_P_/CLK}]
  set ungated [leaf_offsets 0]
  set late_leaves [llength [lmap entry $ungated {expr {[lindex $entry 1] > 20.0 ? 1 : [continue]}}]]
  figure "K6 latest register leaf" [format "%+.1f ps, %s (%d flops), %d of %d leaves over +20 ps" \
    [lindex $ungated 0 1] [lindex $ungated 0 0] [lindex $ungated 0 2] $late_leaves [llength $ungated]]
  set gated [leaf_offsets 1]
  set late_leaves [llength [lmap entry $gated {expr {[lindex $entry 1] > 20.0 ? 1 : [continue]}}]]
  figure "N8 latest gated leaf" [format "%+.1f ps, %s (%d flops), %d of %d leaves over +20 ps" \
    [lindex $gated 0 1] [lindex $gated 0 0] [lindex $gated 0 2] $late_leaves [llength $gated]]

  # The flops below the leaf gates that hang on the net shared by three
  # late roots
  set below {}
  dict for {pin facts} $registers {
    if {[dict get $facts gated] && [dict get $facts root] eq "" && "clkbuf_3_5_0_core_clk" in [dict get $facts ancestors]} {
      dict lappend below [dict get $facts net] [dict get $facts time]
    }
  }
  if {![dict size $below]} { error "no gated register below clkbuf_3_5_0_core_clk" }
  set below [lsort -real -decreasing -index 1 [lmap {net values} $below {list [$net getName] [expr {[mean $values] - $register_mean}]}]]
  figure "N6 gated leaves below clkbuf_3_5_0_core_clk" [format "%d leaves, latest %+.1f ps (%s), earliest %+.1f ps" \
    [llength $below] [lindex $below 0 1] [lindex $below 0 0] [lindex $below end 1]]

  # The ungated flops' mean, which steps 5 to 7 aim at, against the mean of
  # all registers, which the port budgets count from
  set ungated_times [lmap pin [concat {*}[lmap group {ungated pocket late_gates_tree late_registers_tree} {dict get $groups $group}]] {
    dict get $registers $pin time
  }]
  figure "N11 ungated mean less register mean" [format "%+.1f ps" [expr {[mean $ungated_times] - $register_mean}]]
}

# Typical corner: clock slew and the span of leaf nets
if {$corner eq "TT"} {
  proc worst_slew {pins} {
    set worst 0.0
    foreach pin $pins {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} { error "no slew at [get_full_name $pin]" }
      if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
    }
    return [format "%.1f ps at %s, %d pins" $worst $worst_pin [llength $pins]]
  }
  figure "K3 register clock pins, slew worst" [worst_slew [dict keys $registers]]
  figure "K3 clock gate pins, slew worst" [worst_slew $gate_clock_pins]
  figure "K3 register leaf net, widest" [widest [dict keys $registers]]
  figure "K3 net over leaf gates, widest" [widest $gate_clock_pins]
  figure "L6 macro clock pins, slew worst" [worst_slew $macro_pins]
  set tap_loads {}
  set trunk_loads {}
  foreach inst [$block getInsts] {
    if {![string match clock_macro_tap_* [$inst getName]]} continue
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend tap_loads [db_pin $iterm] }
    }
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend trunk_loads [db_pin $iterm] }
    }
  }
  figure "L6 macro tap nets, slew worst" [worst_slew $tap_loads]
  figure "L7 trunk nets with macro taps, slew worst" [worst_slew [lsort -unique $trunk_loads]]
  set other_loads {}
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_[0-3]_\S*core_clk_regs$} [$inst getName]]} continue
    set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength [lmap iterm $loads {expr {[string match clock_macro_tap_* [[$iterm getInst] getName]] ? 1 : [continue]}}]]} continue
    lappend other_loads {*}[lmap iterm $loads {db_pin $iterm}]
  }
  figure "L7 trunk nets of levels 0 to 3 without macro taps, slew worst" [worst_slew $other_loads]
}

# Fast corner: hold
if {$corner eq "FF"} {
  figure "all, hold worst" [path_line [worst min]]
  figure "K4 N12 scan hops hold worst" [path_line [worst min -from [all_registers] -to [pins_of */SI]]]
  figure "K1 gated to ungated, hold worst" [path_line [worst min -from [instances gated] -to [instances ungated]]]
  figure "K1 ungated to gated, hold worst" [path_line [worst min -from [instances ungated] -to [instances gated]]]
  figure "K1 ungated to ungated on the registers' tree, hold worst" [path_line [worst min -from [instances ungated] -to [instances ungated]]]
  figure "N1 late squares on the gates' tree to the registers' tree, hold worst" \
    [path_line [worst min -from [instances late_gates_tree] -to [instances ungated]]]
  figure "N1 registers' tree to late squares on the gates' tree, hold worst" \
    [path_line [worst min -from [instances ungated] -to [instances late_gates_tree]]]
  figure "K7 pocket to the registers' tree, hold worst" [path_line [worst min -from [instances pocket] -to [instances ungated]]]
  figure "K7 registers' tree to the pocket, hold worst" [path_line [worst min -from [instances ungated] -to [instances pocket]]]
  set launch [[one_pin {u_reorder.g_queue[1].g_entry[3].data[22]$_DFF_P_/CLK}] instance]
  figure "K2 u_reorder.g_queue\[1\].g_entry\[3\].data\[22\] to ROB1, hold" \
    [path_line [worst min -from [list $launch] -to [pins_of u_reorder.u_rob1.u_macro/wd_in*]]]
  figure "K2 L3 L4 macro inputs hold worst" [path_line [worst min -to $macro_inputs]]
  figure "L3 macro offsets" [format "mean %+.1f ps, %+.1f to %+.1f ps" [mean $macro_values] \
    [tcl::mathfunc::min {*}$macro_values] [tcl::mathfunc::max {*}$macro_values]]
  figure "K5 N13 input ports hold worst" [path_line [worst min -from $core_inputs]]
}
figure "N3 N4 L5 K6 port register worst offset" [worst_port_register]

} message]} {
  puts "review_figures: $corner FAIL: $message"
  lappend failures $message
}
finish
