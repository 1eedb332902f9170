# Revision B's permit term as gates
# Sourced by eco/revision_b.tcl with revision A's database loaded. Revision
# A's permit flop takes reads_landed[start_packet]; revision B's takes
# reads_landed[start_packet] | ~needs_csum[start_packet]. The flag flops'
# inverted outputs already carry ~needs_csum, so the term is a 64-to-1
# selection of those nets by start_packet and an OR2 in front of the flop.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the flops of a register by name, one per bit. The database keeps the
# netlist's escaped names, with a backslash before each bracket.
proc register_bits {name width} {
  global block
  set bits {}
  set pattern "^[string map {. \\.} $name]\\\\\\\[(\\d+)\\\\\\\]\\$"
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName] -> bit]} {
      dict set bits $bit $inst
    }
  }
  if {[dict size $bits] != $width} {
    error "revb: $name has [dict size $bits] flops, not $width"
  }
  return $bits
}

proc register_flop {name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string match "$name\$*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "revb: $name matches [llength $found] flops"
  }
  return [lindex $found 0]
}

# Take a flop's inverted output. The flow maps every flop to a cell with QN
# alone, so a register's value is inverted on its net.
proc inverted_output {flop} {
  set iterm [$flop findITerm QN]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "revb: [$flop getName] ([[$flop getMaster] getName]) has no connected QN"
  }
  return [$iterm getNet]
}

proc centre {insts} {
  set xs 0
  set ys 0
  foreach inst $insts {
    set box [$inst getBBox]
    set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
    set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$xs / [llength $insts]}] [expr {$ys / [llength $insts]}]]
}

# Add a gate at a point, its inputs on existing nets and its output on a new
# net. The net takes the gate's name with _out, because a netlist reader
# rejects a wire and a cell of one name.
set select_cells {}
set select_nets {}
set intended {}
proc add_gate {name master inputs point} {
  global block dbu select_cells select_nets intended
  make_instance $name $master
  set output [odb::dbNet_create $block ${name}_out]
  dict for {pin net} $inputs {
    connect_pin [$net getName] $name/$pin
  }
  connect_pin ${name}_out $name/Y
  lassign $point x y
  place_inst -name $name -origin [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -status PLACED
  set inst [$block findInst $name]
  lappend select_cells $inst
  dict set intended $inst $point
  lappend select_nets $output
  return $output
}

# Pick one of four nets by a decoded pair of select lines:
# AOI22 on each half and a NAND2 that joins them
proc pick4 {name nets decoded point} {
  set low [add_gate ${name}_low AOI22x1_ASAP7_75t_R \
             [dict create A1 [lindex $decoded 0] A2 [lindex $nets 0] B1 [lindex $decoded 1] B2 [lindex $nets 1]] $point]
  set high [add_gate ${name}_high AOI22x1_ASAP7_75t_R \
              [dict create A1 [lindex $decoded 2] A2 [lindex $nets 2] B1 [lindex $decoded 3] B2 [lindex $nets 3]] $point]
  return [add_gate $name NAND2x1_ASAP7_75t_R [dict create A $low B $high] $point]
}

# Find the registers
set flags [register_bits u_reorder.needs_csum 64]
set start_bits [register_bits u_assembler.start_packet 6]
set permit [register_flop u_reorder.start_permit]
set permit_pin [$permit findITerm D]
set permit_term [$permit_pin getNet]
puts "revb: start_permit is [$permit getName], its term [$permit_term getName]"

# Tap each select bit beside its flop in both polarities, so that the flop's
# own net gains only two pins
set select_true {}
set select_false {}
for {set bit 0} {$bit < 6} {incr bit} {
  set flop [dict get $start_bits $bit]
  set point [centre [list $flop]]
  set inverted [inverted_output $flop]
  lappend select_true [add_gate u_reorder.cut_through_select$bit INVx2_ASAP7_75t_R [dict create A $inverted] $point]
  lappend select_false [add_gate u_reorder.cut_through_select${bit}_n BUFx2_ASAP7_75t_R [dict create A $inverted] $point]
}

# Place the first level beside its four flag flops, the decoders of each
# level at the centre of the gates they drive, and each later level at the
# centre of the level before
set level_inputs {}
set level_points {}
for {set group 0} {$group < 16} {incr group} {
  set group_flops {}
  set group_nets {}
  for {set index 0} {$index < 4} {incr index} {
    set flop [dict get $flags [expr {4 * $group + $index}]]
    lappend group_flops $flop
    lappend group_nets [inverted_output $flop]
  }
  lappend level_inputs $group_nets
  lappend level_points [centre $group_flops]
}

set permit_point [centre [list $permit]]
for {set level 0} {$level < 3} {incr level} {
  # Decode this level's pair of select bits: line k is high when the pair is k
  set low_bit [expr {2 * $level}]
  set high_bit [expr {2 * $level + 1}]
  set xs {}
  set ys {}
  foreach point $level_points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set decode_point [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  set decoded {}
  for {set line 0} {$line < 4} {incr line} {
    set low [lindex [if {$line & 1} {set select_false} {set select_true}] $low_bit]
    set high [lindex [if {$line & 2} {set select_false} {set select_true}] $high_bit]
    lappend decoded [add_gate u_reorder.cut_through_decode${level}_$line NOR2x2_ASAP7_75t_R \
                       [dict create A $low B $high] $decode_point]
  }

  # Pick within each group of four, and group the results by four for the next level
  set outputs {}
  set points {}
  foreach nets $level_inputs point $level_points {
    lappend outputs [pick4 u_reorder.cut_through_pick${level}_[llength $outputs] $nets $decoded $point]
    lappend points $point
  }
  set level_inputs {}
  set level_points {}
  for {set group 0} {$group < [llength $outputs] / 4} {incr group} {
    lappend level_inputs [lrange $outputs [expr {4 * $group}] [expr {4 * $group + 3}]]
    set group_points [lrange $points [expr {4 * $group}] [expr {4 * $group + 3}]]
    set xs 0
    set ys 0
    foreach point $group_points {
      set xs [expr {$xs + [lindex $point 0]}]
      set ys [expr {$ys + [lindex $point 1]}]
    }
    set next [list [expr {$xs / 4}] [expr {$ys / 4}]]
    if {[llength $outputs] == 4} {
      # The last pick stands halfway to the permit flop
      set next [list [expr {([lindex $next 0] + [lindex $permit_point 0]) / 2}] \
                     [expr {([lindex $next 1] + [lindex $permit_point 1]) / 2}]]
    }
    lappend level_points $next
  }
}
set not_needed [lindex $outputs 0]

# OR the selected flag into the flop's term
disconnect_pin [$permit_term getName] [$permit getName]/D
set cut_through u_reorder.cut_through_permit
set permit_input [add_gate $cut_through OR2x2_ASAP7_75t_R [dict create A $permit_term B $not_needed] $permit_point]
connect_pin [$permit_input getName] [$permit getName]/D
puts "revb: [llength $select_cells] gates added for the permit term, [$not_needed getName] selects ~needs_csum"
