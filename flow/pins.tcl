# Pin placement from the pin-order file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]

# Read the order, and check it against the ports
set order {south {} west {} north {}}
set stream [open $pin_order_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign $line edge name
  dict lappend order $edge $name
}
close $stream
set listed {}
dict for {edge names} $order {
  foreach name $names {
    dict incr listed $name
  }
}
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![dict exists $listed $name]} {
    lappend missing $name
  } elseif {[dict get $listed $name] != 1} {
    error "pins: $name is listed [dict get $listed $name] times"
  }
  dict unset listed $name
}
if {[llength $missing] || [dict size $listed]} {
  error "pins: not in the order file: $missing; not ports: [dict keys $listed]"
}

# Spans of supply straps that a pin on this layer and edge would touch
proc strap_spans {layer_name edge depth clearance} {
  global block die_height
  set spans {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} continue
        switch $edge {
          south { set touches [expr {[$wire yMin] < $depth}] }
          north { set touches [expr {[$wire yMax] > $die_height - $depth}] }
          west  { set touches [expr {[$wire xMin] < $depth}] }
        }
        if {!$touches} continue
        if {$edge eq "west"} {
          lappend spans [list [expr {[$wire yMin] - $clearance}] [expr {[$wire yMax] + $clearance}]]
        } else {
          lappend spans [list [expr {[$wire xMin] - $clearance}] [expr {[$wire xMax] + $clearance}]]
        }
      }
    }
  }
  return $spans
}

# Put pins in order on free tracks from start to end, evenly spread
proc place_edge {edge names start end} {
  global block tech dbu die_width die_height pin_layer pin_size
  set layer [$tech findLayer $pin_layer($edge)]
  lassign $pin_size($pin_layer($edge)) size_x size_y
  set depth [expr {round(max($size_x, $size_y) * $dbu)}]
  set clearance [expr {round((0.04 + min($size_x, $size_y) / 2.0) * $dbu) + [$layer getWidth] / 2}]
  set spans [strap_spans $pin_layer($edge) $edge $depth $clearance]
  set grid [$block findTrackGrid $layer]
  set tracks [lsort -integer [expr {$edge eq "west" ? [$grid getGridY] : [$grid getGridX]}]]
  set step [expr {[llength $names] > 1 ? double($end - $start) / ([llength $names] - 1) : 0}]
  set index 0
  set last -1
  set count 0
  foreach name $names {
    set ideal [expr {$start + $count * $step}]
    while {$index < [llength $tracks]} {
      set track [lindex $tracks $index]
      incr index
      if {$track < $ideal || ($last >= 0 && $track - $last < 2 * [$layer getPitch])} continue
      set blocked 0
      foreach span $spans {
        if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
          set blocked 1
          break
        }
      }
      if {!$blocked} break
    }
    if {$index >= [llength $tracks]} {
      error "pins: $edge edge ran out of tracks at $name"
    }
    set last $track
    set position [expr {double($track) / $dbu}]
    switch $edge {
      south { set location [list $position [expr {$size_y / 2.0}]] }
      north { set location [list $position [expr {double($die_height) / $dbu - $size_y / 2.0}]] }
      west  { set location [list [expr {$size_x / 2.0}] $position] }
    }
    place_pin -pin_name $name -layer $pin_layer($edge) -location $location \
      -pin_size [list $size_x $size_y] -force_to_die_boundary -placed_status
    incr count
  }
  puts [format "pins: %d on the %s edge from %.2f to %.2f um" $count $edge \
    [expr {double($start) / $dbu}] [expr {double($last) / $dbu}]]
}

# South edge across the whole width, west edge below the context macros,
# north edge centred on the clock and reset
set margin [expr {round($pin_edge_margin * $dbu)}]
place_edge south [dict get $order south] $margin [expr {$die_width - $margin}]
set west_top [expr {[[[find_macro ctx0] getBBox] yMin] - round($macro_halo * $dbu) - $margin}]
place_edge west [lreverse [dict get $order west]] $margin $west_top
set north_start [expr {round(($die_width / $dbu - $north_pin_span) / 2.0 * $dbu)}]
place_edge north [dict get $order north] $north_start [expr {$north_start + round($north_pin_span * $dbu)}]
