# Timing models against flat timing

# Read the flow settings at two threads
set ::env(FLOW_THREADS) 2
source [file join [file dirname [info script]] .. flow settings.tcl]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "compare: $name is not set"
  }
  return $::env($name)
}

proc existing {path} {
  if {![file exists $path]} { error "compare: $path does not exist" }
  return [file normalize $path]
}

set database [existing [setting COMPARE_DATABASE]]
set spef [existing [setting COMPARE_SPEF]]
set views [existing [setting COMPARE_VIEWS]]
set corner [setting COMPARE_CORNER]
set out [setting COMPARE_OUT]
set model_file [existing $views/$design.$corner.lib]
set sdc_file [existing $views/$design.func.sdc]
set ports {dma_rd_cpl_data[16] dma_rd_cpl_ready tx_tdata[144] tx_tready doorbell_avail_idx[1] ring_in_data[6]}
if {[info exists ::env(COMPARE_PORTS)]} { set ports $::env(COMPARE_PORTS) }
set drivers [expr {[info exists ::env(COMPARE_DRIVERS)] ? $::env(COMPARE_DRIVERS) : 1}]
file mkdir $out
puts "compare: $model_file against $database at $corner"

# Read the model's pins and tables
proc read_model {path} {
  set model {}
  set pin ""
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      dict set model $pin direction ""
      set type ""
      set related ""
    } elseif {$pin eq ""} {
      continue
    } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
      dict set model $pin direction $direction
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set type ""
      set related ""
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {[regexp {^\s*(\w+)\((\w+)\) \{} $line -> table]} {
      set index {}
    } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> text]} {
      set index [lmap value [split $text ,] {string trim $value}]
    } elseif {[regexp {^\s*values\("([^"]+)"\)} $line -> text]} {
      set values [lmap value [split $text ,] {string trim $value}]
      dict set model $pin arcs $type $table [list $related $index $values]
    }
  }
  close $stream
  return $model
}

proc model_arc {pin type table} {
  global model
  if {![dict exists $model $pin]} { error "compare: the model has no pin $pin" }
  if {![dict exists $model $pin arcs $type $table]} { error "compare: the model has no $type $table arc on $pin" }
  return [dict get $model $pin arcs $type $table]
}

# Interpolate a one-dimensional table linearly between the two index points
# around the load, as a Liberty reader does
proc table_value {arc load} {
  lassign $arc related index values
  if {[llength $index] == 0} { return [lindex $values 0] }
  for {set point 0} {$point < [llength $index] - 1} {incr point} {
    set low [lindex $index $point]
    set high [lindex $index $point+1]
    if {$load >= $low && $load <= $high} {
      set start [lindex $values $point]
      set end [lindex $values $point+1]
      return [expr {$start + ($end - $start) * ($load - $low) / ($high - $low)}]
    }
  }
  error "compare: load $load fF lies outside the table index $index"
}

# Read each output's load from the views' SDC
proc sdc_loads {path} {
  set loads {}
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    if {[regexp {^set_load -pin_load (\S+) \[get_ports \{([^\}]+)\}\]} $line -> load port]} {
      dict set loads $port $load
    }
  }
  close $stream
  return $loads
}

set model [read_model $model_file]
set loads [sdc_loads $sdc_file]
puts "compare: model has [dict size $model] pins, SDC sets [dict size $loads] output loads"

# Check every port and arc before the long read
foreach port $ports {
  if {![dict exists $model $port]} { error "compare: the model has no pin $port" }
  switch [dict get $model $port direction] {
    input {
      foreach type {setup_rising hold_rising} {
        foreach table {rise_constraint fall_constraint} { model_arc $port $type $table }
      }
    }
    output {
      foreach table {cell_rise cell_fall} { model_arc $port rising_edge $table }
      if {![dict exists $loads $port]} { error "compare: the SDC sets no load on $port" }
    }
    default { error "compare: $port is neither an input nor an output of the model" }
  }
}

# Read the routed block as the views were written, one corner a session
read_db $database
source $platform/liberty_suppressions.tcl
foreach lib [kit_libs SS] {
  set paired [string map [list _SS_ _${corner}_] $lib]
  read_liberty [expr {[file exists $paired] ? $paired : $lib}]
}
read_spef $spef

# Read the views' SDC, without its drivers when asked
if {!$drivers} {
  set stream [open $sdc_file]
  set kept [lmap line [split [read $stream] \n] {expr {[regexp {^\s*set_driving_cell} $line] ? "" : $line}}]
  close $stream
  set sdc_file $out/$design.$corner.nodrive.sdc
  set stream [open $sdc_file w]
  puts $stream [join $kept \n]
  close $stream
}
read_constraints $sdc_file
puts "compare: flat at $corner, drivers $drivers, worst setup [sta::worst_slack -max] ps, worst hold [sta::worst_slack -min] ps"
foreach port $ports {
  if {[get_ports -quiet $port] eq ""} { error "compare: the block has no port $port" }
}

# Report one path in full and keep its clock edges, the input delay, the
# ports, and the data arrival and required times
proc path_points {args} {
  sta::redirect_string_begin
  report_checks {*}$args -format full_clock_expanded -digits 4 -group_path_count 1
  set text [sta::redirect_string_end]
  set points {}
  set side launch
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((?:rise|fall) edge\)} $line -> increment time clock]} {
      if {![dict exists $points $side edge]} { dict set points $side edge [list $clock $time] }
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+input external delay} $line -> increment time]} {
      dict set points $side external $time
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+) \((?:in|out)\)} $line -> increment time name]} {
      dict set points $side port $name $time
    } elseif {[regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> time]} {
      if {![dict exists $points arrival]} { dict set points arrival $time }
      set side capture
    } elseif {[regexp {^\s*(-?[\d.]+)\s+data required time} $line -> time]} {
      if {![dict exists $points required]} { dict set points required $time }
    }
  }
  return $points
}

proc point {points what keys} {
  if {![dict exists $points {*}$keys]} { error "compare: no [join $keys] in the path of $what" }
  return [dict get $points {*}$keys]
}

proc edge_time {points what side clock} {
  lassign [point $points $what [list $side edge]] found time
  if {$found ne $clock} { error "compare: the path of $what is clocked by $found, not $clock" }
  return $time
}

# Find an input's requirement against the clock: for setup, how long the
# data must arrive before the edge, and for hold, how long after the edge it
# must stay. Both count from the SDC's own points, the clock edge and the
# input delay, so a driving cell that the SDC sets is part of the figure.
proc input_requirement {port check edge related} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set what "$check $edge from $port"
  set points [path_points -path_delay $delay -${edge}_from [get_ports $port] -to [get_clocks $related]]
  set inside [expr {[point $points $what arrival] - [point $points $what {launch external}]}]
  set window [expr {[point $points $what required] - [edge_time $points $what capture $related]}]
  return [expr {$check eq "setup" ? $inside - $window : $window - $inside}]
}

# Find an output's delay from the clock edge
proc output_delay {port delay edge related} {
  set what "$delay $edge to $port"
  set points [path_points -path_delay $delay -from [get_clocks $related] -${edge}_to [get_ports $port]]
  return [expr {[point $points $what [list launch port $port]] - [edge_time $points $what launch $related]}]
}

# Measure every row of the table: port, arc, model figure, flat figure
proc measure_rows {} {
  global ports model loads
  set rows {}
  foreach port $ports {
    if {[dict get $model $port direction] eq "input"} {
      foreach check {setup hold} {
        set model_figures {}
        set flat_figures {}
        foreach edge {rise fall} {
          set arc [model_arc $port ${check}_rising ${edge}_constraint]
          lappend model_figures [table_value $arc 0]
          lappend flat_figures [input_requirement $port $check $edge [lindex $arc 0]]
        }
        lappend rows [list $port $check [tcl::mathfunc::max {*}$model_figures] [tcl::mathfunc::max {*}$flat_figures]]
      }
    } else {
      set load [dict get $loads $port]
      foreach delay {max min} {
        set model_figures {}
        set flat_figures {}
        foreach edge {rise fall} {
          set arc [model_arc $port rising_edge cell_$edge]
          lappend model_figures [table_value $arc $load]
          lappend flat_figures [output_delay $port $delay $edge [lindex $arc 0]]
        }
        lappend rows [list $port "clock to output $delay" \
          [tcl::mathfunc::$delay {*}$model_figures] [tcl::mathfunc::$delay {*}$flat_figures]]
      }
    }
  }
  return $rows
}

# Time the ports under the views' SDC
set start [clock milliseconds]
set rows [measure_rows]
puts "compare: flat figures under the SDC in [expr {([clock milliseconds] - $start) / 1000.0}] s"

# List the model's hold requirement of every input bus, and the flat
# figure of the same bus as this session reads it, each at its worst bit
set start [clock milliseconds]
set buses {}
set inputs 0
dict for {pin data} $model {
  if {![dict exists $data arcs hold_rising]} continue
  if {[incr inputs] % 64 == 0} { puts "compare: hold of $inputs inputs read" }
  regsub {\[\d+\]$} $pin {} bus
  set model_figure -1e9
  set flat_figure -1e9
  foreach edge {rise fall} {
    set arc [model_arc $pin hold_rising ${edge}_constraint]
    set model_figure [expr {max($model_figure, [table_value $arc 0])}]
    set flat_figure [expr {max($flat_figure, [input_requirement $pin hold $edge [lindex $arc 0]])}]
  }
  if {![dict exists $buses $bus]} {
    dict set buses $bus [list 0 -1e9 "" -1e9 ""]
  }
  lassign [dict get $buses $bus] bits model_worst model_pin flat_worst flat_pin
  incr bits
  if {$model_figure > $model_worst} { lassign [list $model_figure $pin] model_worst model_pin }
  if {$flat_figure > $flat_worst} { lassign [list $flat_figure $pin] flat_worst flat_pin }
  dict set buses $bus [list $bits $model_worst $model_pin $flat_worst $flat_pin]
}
if {[dict size $buses] == 0} { error "compare: the model has no input with a hold arc" }
puts "compare: hold of [dict size $buses] input buses in [expr {([clock milliseconds] - $start) / 1000.0}] s"

# Time the ports again without the derates and the clock uncertainty, which
# the model leaves out
set start [clock milliseconds]
unset_timing_derate
unset_clock_uncertainty -setup -hold [all_clocks]
set nominal_rows [measure_rows]
puts "compare: flat figures without derates and uncertainty in [expr {([clock milliseconds] - $start) / 1000.0}] s"

# Write both tables
set lines [list [format "%-22s %-20s %-6s %9s %9s %10s %9s %10s" port arc corner model flat difference nominal remainder]]
foreach row $rows nominal_row $nominal_rows {
  lassign $row port arc model_figure flat_figure
  set nominal [lindex $nominal_row 3]
  lappend lines [format "%-22s %-20s %-6s %9.1f %9.1f %10.1f %9.1f %10.1f" $port $arc $corner \
    $model_figure $flat_figure [expr {$model_figure - $flat_figure}] $nominal [expr {$model_figure - $nominal}]]
}
lappend lines "" [format "%-20s %-6s %4s %9s %-24s %9s %-24s" "hold of" corner bits model "model worst bit" flat "flat worst bit"]
foreach bus [lsort [dict keys $buses]] {
  lassign [dict get $buses $bus] bits model_worst model_pin flat_worst flat_pin
  lappend lines [format "%-20s %-6s %4d %9.1f %-24s %9.1f %-24s" $bus $corner $bits $model_worst $model_pin $flat_worst $flat_pin]
}
set table $out/models.$corner[expr {$drivers ? "" : ".nodrive"}].txt
set stream [open $table w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
puts "compare: wrote $table"
