# Lonavala-VTX hand-off views
source [file join [file dirname [info script]] settings.tcl]

# One corner and one mode a session, for a timing model or for the mode's
# constraints. With several corners loaded, a timing model takes the slow
# corner's clock-to-output at the fast one too.
set kind $::env(VIEW_KIND)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set source [file normalize $::env(VIEW_SOURCE)]
set views [file normalize $::env(VIEW_OUT)]
file mkdir $views

# Read the routed database and the corner's Liberty. The fast corner takes
# the SIMPLE release that pairs with the slow one, as the flow's corners do.
read_db $source/6_final.odb
source $platform/liberty_suppressions.tcl
foreach lib [kit_libs SS] {
  set paired [string map [list _SS_ _${corner}_] $lib]
  read_liberty [expr {[file exists $paired] ? $paired : $lib}]
}
read_spef $source/$::env(VIEW_SPEF)

# Read the mode's constraints. A timing model is written without the
# driving cells, so that its arcs do not carry the port driver's delay.
set ::clock_tree_built 1
set constraints $root/constraints/$design.$mode.sdc
if {$kind eq "model"} {
  set stream [open $constraints]
  set text [read $stream]
  close $stream
  set kept [lmap line [split $text \n] {expr {[regexp {^\s*set_driving_cell} $line] ? "" : $line}}]
  set constraints $views/$design.$corner.$mode.nodrive.sdc
  set stream [open $constraints w]
  puts $stream [join $kept \n]
  close $stream
}
read_constraints $constraints
set_propagated_clock [all_clocks]
puts "views: $design at $corner in mode $mode, worst setup [sta::worst_slack -max] ps, worst hold [sta::worst_slack -min] ps"

# Keep the worst endpoints of the session, and the worst path in full, so
# that the figure above can be traced to its paths. Without the driving
# cells, an input's hold is read with no driver's delay on the input and
# none on the clock port, so the models' sessions read it worse than the
# constraints sessions do.
set timing $views/$design.$corner.$mode.$kind.timing.rpt
file delete $timing
foreach delay {max min} {
  report_checks -path_delay $delay -group_path_count 10 -format end >> $timing
  report_checks -path_delay $delay -digits 1 >> $timing
}
puts "views: wrote $timing"

# Write the corner's timing model
if {$kind eq "model"} {
  file delete $constraints
  write_timing_model -library_name ${design}_$corner -cell_name $design $views/$design.$corner.lib
  puts "views: wrote $views/$design.$corner.lib"
  exit
}

# Write the mode's constraints as the tool resolved them
write_sdc $views/$design.$mode.sdc
puts "views: wrote $views/$design.$mode.sdc"
if {$mode ne "func"} { exit }

# Write the abstract, the netlist without fillers, the extraction and the
# GDS. The platform has one extraction rule set, which sign-off reads at
# every corner, so the three corners' SPEF files are links to one file.
write_abstract_lef -bloat_occupied_layers $views/$design.lef
set fillers [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  expr {[string match FILLER* $master] ? $master : [continue]}
}]]
write_verilog -remove_cells $fillers $views/$design.v
file copy -force $source/$::env(VIEW_SPEF) $views/$design.SS.spef
foreach other {TT FF} {
  file delete $views/$design.$other.spef
  file link -hard $views/$design.$other.spef $views/$design.SS.spef
}
file copy -force $source/6_final.gds $views/$design.gds
puts "views: wrote $views/$design.lef, .v, .SS.spef (TT and FF linked) and .gds"
