# Lonavala-VTX procedures for the stages that work on a routed database: the
# timing ECO, the final stage and revision B's ECO (eco/revision_b.tcl)

# Read a routed database at both corners with the extraction of its routes.
# Extracting here would drop the router's patches from the database that the
# stage writes, so the stage that routed it gives the SPEF.
proc read_routed {odb spef} {
  global func_sdc dont_use min_routing_layer max_routing_layer clock_min_routing_layer
  read_corners
  read_db $odb
  set ::scan_pins_free 1
  set ::clock_tree_built 1
  read_constraints $func_sdc
  set_propagated_clock [all_clocks]
  set_flow_rc
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $clock_min_routing_layer-$max_routing_layer
  set_dont_use $dont_use
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Write a heading into a timing report (a new report with mode w), then the
# total and worst negative slack and the worst setup and hold slack
proc report_heading {report heading {mode a}} {
  set stream [open $report $mode]
  puts $stream $heading
  close $stream
  report_tns >> $report
  report_wns >> $report
  report_worst_slack -max >> $report
  report_worst_slack -min >> $report
}

# Extract the routes into a SPEF and load it at both corners. Extraction
# drops the router's patches, so it runs after the database is written.
proc extract_routes {spef} {
  global platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Nets whose wires a stage takes off, to route them again: in the global
# dict touched, by name. A clock net is kept where the clock tree is frozen.
set touched {}
proc is_clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
proc touch_nets {inst {keep_clock 0}} {
  global touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && !($keep_clock && [is_clock_net $net])} {
      dict set touched [$net getName] $net
    }
  }
}
proc destroy_touched_wires {} {
  global touched
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Index the standard cells by row, and give the cells in the same row within
# half a micron of a cell. Call index_rows again after cells move.
proc index_rows {} {
  global row_index row_reach
  set block [ord::get_db_block]
  set row_index {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend row_index [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set row_reach [expr {[$block getDbUnitsPerMicron] / 2}]
}
proc row_neighbours {inst} {
  global row_index row_reach
  set box [$inst getBBox]
  set found {}
  if {![dict exists $row_index [$box yMin]]} {
    return $found
  }
  foreach entry [dict get $row_index [$box yMin]] {
    lassign $entry low high other
    if {$other ne $inst && $high >= [$box xMin] - $row_reach && $low <= [$box xMax] + $row_reach} {
      lappend found $other
    }
  }
  return $found
}

# A detailed route that stops with DRT-1231 (a pin without an access point)
# names the pin in the stage's access file; the next attempt reads the file
# and takes the wires off those cells' nets and their neighbours' from the
# start. Routing again in the same session after the stop left 2,430
# violations that no later iteration cleared, in the timing ECO's fourth
# full pass. scripts/flow.py runs an attempt again while the file grows.
proc access_file_cells {access_file stage} {
  set cells {}
  if {![file exists $access_file]} {
    return $cells
  }
  set block [ord::get_db_block]
  set stream [open $access_file]
  set stopped [lsort -unique [split [string trim [read $stream]] \n]]
  close $stream
  foreach pin $stopped {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "$stage: no cell for $pin"
    }
    lappend cells $inst
  }
  puts "$stage: [llength $stopped] pins that lost their access points before: $stopped"
  return $cells
}
proc detailed_route_noting_access {route_log drc_report access_file stage} {
  utl::teeFileBegin $route_log
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
  utl::teeFileEnd
  if {$failed} {
    set stream [open $route_log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
    close $stream
    set stream [open $access_file a]
    foreach {line pin} $pins {
      puts $stream $pin
    }
    close $stream
    error "$stage: detailed route stopped: $message"
  }
}

# Fill every row. The placer fills beside each cell with a filler of that
# cell's threshold, so every threshold needs its own (DPL-0050 without).
# Decap cells are left out, because placed after routing they can break
# spacing to the wires.
proc fill_rows {} {
  global vt_tags
  set fillers {}
  foreach vt $vt_tags {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $fillers
  check_placement
  global_connect
  check_supplies
}

# Write the database, DEF and netlist into a folder
proc write_layout {folder stage} {
  write_db $folder/6_final.odb
  write_def $folder/6_final.def
  write_verilog $folder/6_final.v
  puts "$stage: wrote $folder/6_final.odb, .def and .v"
}

# Stream a DEF with the cells' GDS, by the final stage's copy of the KLayout
# technology, whose LEF paths are absolute. The SRAM models have no layout.
proc stream_gds {def gds} {
  global platform vt_tags design build
  set cell_gds [lmap vt $vt_tags {string cat $platform/gds/asap7sc7p5t_28_ $vt _220121a.gds}]
  set ::env(GDS_ALLOW_EMPTY) {fake.*}
  exec klayout -zz -rd design_name=$design -rd in_def=$def \
    -rd in_files=[join $cell_gds " "] -rd seal_file= -rd layer_map= \
    -rd out_file=$gds -rd tech_file=$build/klayout.lyt \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
}
