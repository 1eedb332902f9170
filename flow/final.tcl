# Lonavala-VTX fill and stream-out
source [file join [file dirname [info script]] settings.tcl]

read_db $build/5_eco.odb

# Fill every row. The placer fills beside each cell with a filler of that
# cell's threshold, so every threshold needs its own (DPL-0050 without).
# Decap cells are left out, because placed after routing they can break
# spacing to the wires.
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement
global_connect
check_supplies

# Write the database, DEF and netlist
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
puts "final: wrote $build/6_final.odb, .def and .v"

# Copy the platform's KLayout technology with absolute LEF paths. Its paths
# count from the DEF's folder, and a LEF that is not found costs the GDS its
# vias with no more than a warning.
set lefs [list $tech_lef]
foreach vt $vt_tags {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  lappend lefs $platform/lef/$macro.lef
}
set stream [open $platform/KLayout/asap7.lyt]
set technology [read $stream]
close $stream
regsub -all {<lef-files>[^<]*</lef-files>} $technology \
  [join [lmap lef $lefs {string cat "<lef-files>" [file normalize $lef] "</lef-files>"}] ""] technology
set stream [open $build/klayout.lyt w]
puts -nonewline $stream $technology
close $stream

# Stream the DEF with the cells' GDS. The SRAM models have no layout.
set cell_gds [lmap vt $vt_tags {string cat $platform/gds/asap7sc7p5t_28_ $vt _220121a.gds}]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$design -rd in_def=$build/6_final.def \
  -rd in_files=[join $cell_gds " "] -rd seal_file= -rd layer_map= \
  -rd out_file=$build/6_final.gds -rd tech_file=$build/klayout.lyt \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "final: wrote $build/6_final.gds"

# Draw the routed layout without its supply straps, which hide the signal
# wires. The database is written by now.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
save_image -web -width 800 $build/6_final.png
puts "final: wrote $build/6_final.png"
