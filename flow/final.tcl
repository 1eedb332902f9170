# Lonavala-VTX fill and stream-out
source [file join [file dirname [info script]] settings.tcl]
source $root/flow/routed.tcl

read_db $build/5_eco.odb

# Fill every row, and write the database, DEF and netlist
fill_rows
write_layout $build final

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

# Stream the DEF with the cells' GDS
stream_gds $build/6_final.def $build/6_final.gds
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
