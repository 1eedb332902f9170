# Lonavala-VTX floorplan
source [file join [file dirname [info script]] settings.tcl]
source $root/flow/scan.tcl

# Read the synthesized netlist
read_kit
read_verilog $build/1_synth.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Swap flops for scan flops
scan_swap

# Measure the cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The sizing rule: a 2:1 die, long edge horizontal, around a core inset by a
# margin so that the outer rails keep their vias, at the target utilization.
# It fixed the outline at RTL freeze, and the stage reports what it gives for
# this netlist beside the fixed outline that it builds.
set core_area [expr {($cell_area * $placement_growth + $macro_area) / $target_utilization}]
set linear [expr {2.0 * (1.0 + $aspect_ratio) * $core_margin}]
set constant [expr {4.0 * $core_margin ** 2 - $core_area}]
set sized_height [expr {($linear + sqrt($linear ** 2 - 4.0 * $aspect_ratio * $constant)) / (2.0 * $aspect_ratio)}]
set sized_height [expr {round($sized_height / $outline_grid) * $outline_grid}]
set die_height $frozen_die_height
set die_width [expr {$aspect_ratio * $die_height}]
set width [expr {$die_width - 2 * $core_margin}]
set height [expr {$die_height - 2 * $core_margin}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um (fixed), core %.2f x %.2f um;\
  the sizing rule gives %.2f x %.2f um, and the fixed core holds the cells at %.1f%% after 4%% growth" \
  $cell_area $macro_area $die_width $die_height $width $height [expr {$aspect_ratio * $sized_height}] $sized_height \
  [expr {100.0 * ($cell_area * $placement_growth + $macro_area) / ($width * $height)}]]
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]" \
  -site $site
source $platform/openRoad/make_tracks.tcl

# Place a macro with its lower-left corner at x, y from the core's corner
proc put_macro {role x y orient} {
  global core_margin
  set inst [find_macro $role]
  set x [expr {$x + $core_margin}]
  set y [expr {$y + $core_margin}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  puts [format "floorplan: %-6s %-40s %8.3f %8.3f %s" $role [$inst getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
}

proc macro_width {role} {
  set master [[find_macro $role] getMaster]
  return [expr {double([$master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc macro_height {role} {
  set master [[find_macro $role] getMaster]
  return [expr {double([$master getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Place the reorder banks flush south, pins facing channels A and B
set rob_width [macro_width rob0]
set rob_height [macro_height rob0]
set row_width [expr {4 * $rob_width + 2 * $rob_channel + $centre_gap}]
set rob_x [expr {round(($width - $row_width) / 2.0 / 0.054) * 0.054}]
set channel_a [expr {$rob_x + $rob_width}]
set gap [expr {$channel_a + $rob_channel + $rob_width}]
set channel_b [expr {$gap + $centre_gap + $rob_width}]
put_macro rob0 $rob_x 0 MY
put_macro rob1 [expr {$channel_a + $rob_channel}] 0 R0
put_macro rob2 [expr {$gap + $centre_gap}] 0 MY
put_macro rob3 [expr {$channel_b + $rob_channel}] 0 R0

# Place the metadata pair flush south in the centre gap, pins facing each other
set meta_width [macro_width meta0]
put_macro meta0 [expr {$gap + $macro_halo}] 0 MY
put_macro meta1 [expr {$gap + $centre_gap - $macro_halo - $meta_width}] 0 R0

# Place the tag file flush south in the east, pins towards the completion pins
set tagrf_width [macro_width tagrf]
put_macro tagrf [expr {$width - $tagrf_offset - $tagrf_width}] 0 MY

# Place the context pair in the north-west corner, facing its channel
set ctx_width [macro_width ctx0]
set ctx_y [expr {$height - [macro_height ctx0]}]
put_macro ctx0 0 $ctx_y MY
put_macro ctx1 [expr {$ctx_width + $pair_channel}] $ctx_y R0

# Place the descriptor pair in the north-east corner, facing its channel
set dcache_width [macro_width dcache]
put_macro dcache [expr {$width - $dcache_width}] [expr {$height - [macro_height dcache]}] R0
put_macro infl [expr {$width - $dcache_width - $pair_channel - [macro_width infl]}] \
  [expr {$height - [macro_height infl]}] MY

# Cut rows under the macros and their halos, then add taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep the placer out of the mouths of channels A and B
foreach {channel left right} [list A $channel_a [expr {$channel_a + $rob_channel}] \
                                   B $channel_b [expr {$channel_b + $rob_channel}]] {
  set mouth [odb::dbBlockage_create $block \
    [expr {round(($core_margin + $left) * $dbu)}] \
    [expr {round(($core_margin + $rob_height - $mouth_depth) * $dbu)}] \
    [expr {round(($core_margin + $right) * $dbu)}] \
    [expr {round(($core_margin + $rob_height + $mouth_depth) * $dbu)}]]
  $mouth setSoft
  puts "floorplan: soft blockage over the mouth of channel $channel"
}

# Build the power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.096 -pitch $m7_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the M6-M7 vias apart: pdngen's default arrays break the kit's V6 spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Strap each macro's M4 supply pins with M5
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -spacing 0.072 \
  -pitch $macro_strap_pitch -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
pdngen

# Place pins in the order of the pin-order file
source $root/flow/pins.tcl

write_db $build/2_floorplan.odb
puts "floorplan: wrote $build/2_floorplan.odb"
