# Lonavala-VTX timing and congestion at placement
source [file join [file dirname [info script]] settings.tcl]

# Read the placed design in functional mode at the slow corner
read_kit 0
read_db $build/3_place.odb
read_sdc $func_sdc
set_flow_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# Group paths by their ends
set macros [get_cells [lmap role [array names macro_query] {[find_macro $role] getName}]]
group_path -name inputs -from [all_inputs]
group_path -name outputs -to [all_outputs]
group_path -name macro_reads -from $macros
group_path -name macro_writes -to $macros

# Write the timing report
set timing $build/3_place_timing.rpt
report_tns > $timing
report_wns >> $timing
report_worst_slack -min >> $timing
report_checks -path_delay max -format slack_only >> $timing
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

# Count cells by threshold voltage against the SLVT share limit
set census {L 0 R 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]
      && [[$inst getMaster] getType] eq "CORE"} {
    dict incr census $vt
    incr cells
  }
}
set stream [open $timing a]
puts $stream "\nCells by threshold voltage"
dict for {vt count} $census {
  puts $stream [format "%-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
close $stream
puts "report: wrote $timing"

# Route globally for the congestion map. Clock nets are left out: their
# trees are not built yet, and routing them as flat nets takes many minutes.
foreach net [get_nets -of_objects [all_registers -clock_pins]] {
  [sta::sta_to_db_net $net] setSpecial
}
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -allow_congestion -verbose -congestion_iterations 10 -congestion_report_file $build/3_place_overflow.rpt

# Sum usage against capacity over the channels and the band above the banks
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set rob0 [[find_macro rob0] getBBox]
set rob1 [[find_macro rob1] getBBox]
set rob2 [[find_macro rob2] getBBox]
set rob3 [[find_macro rob3] getBBox]
set regions [list \
  "channel A" [list [$rob0 xMax] [$rob0 yMin] [$rob1 xMin] [$rob0 yMax]] \
  "channel B" [list [$rob2 xMax] [$rob2 yMin] [$rob3 xMin] [$rob2 yMax]] \
  "band above the banks" [list [$rob0 xMin] [$rob0 yMax] [$rob3 xMax] \
    [expr {[$rob0 yMax] + round($band_height * $dbu)}]] \
  "whole core" [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] \
    [[$block getCoreArea] xMax] [[$block getCoreArea] yMax]]]

set congestion $build/3_place_congestion.rpt
set stream [open $congestion w]
puts $stream "Usage and capacity in tracks, summed over the gcells of each region. Usage counts"
puts $stream "the tracks that supply straps, pins and macro obstructions take as well as signal"
puts $stream "wires. Clock nets are not routed. An overflow is a gcell whose usage exceeds its capacity.\n"
puts $stream [format "%-22s %-5s %8s %8s %7s %7s %9s" region layer usage capacity "use %" "max %" overflows]
foreach {name box} $regions {
  lassign $box x0 y0 x1 y1
  set columns {}
  for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
    set middle [expr {([lindex $grid_x $i] + [lindex $grid_x [expr {$i + 1}]]) / 2}]
    if {$middle >= $x0 && $middle <= $x1} { lappend columns $i }
  }
  set rows {}
  for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
    set middle [expr {([lindex $grid_y $j] + [lindex $grid_y [expr {$j + 1}]]) / 2}]
    if {$middle >= $y0 && $middle <= $y1} { lappend rows $j }
  }
  foreach layer_name $congestion_layers {
    set layer [$tech findLayer $layer_name]
    set usage 0
    set capacity 0
    set worst 0.0
    set overflows 0
    foreach i $columns {
      foreach j $rows {
        set cell_usage [$grid getUsage $layer $i $j]
        set cell_capacity [$grid getCapacity $layer $i $j]
        set usage [expr {$usage + $cell_usage}]
        set capacity [expr {$capacity + $cell_capacity}]
        if {$cell_capacity > 0} {
          set worst [expr {max($worst, 100.0 * $cell_usage / $cell_capacity)}]
        }
        if {$cell_usage > $cell_capacity} { incr overflows }
      }
    }
    set percent [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0.0}]
    puts $stream [format "%-22s %-5s %8.0f %8.0f %7.1f %7.1f %9d" $name $layer_name $usage $capacity \
      $percent $worst $overflows]
  }
}
close $stream
puts "report: wrote $congestion"

# Draw the placed design without its supply straps, which would hide the
# cells; this session writes no database
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
save_image -web -width $image_width $build/3_place.png
puts "report: wrote $build/3_place.png"
