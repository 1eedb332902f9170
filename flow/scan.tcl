# Scan flop swap and chain stitching

# Replace each DFFHQN by the SDFH of the same size and threshold. The two
# masters differ in their pins, so odb can't swap them in place: the scan flop
# is made beside the old one and takes over its name and nets. Synchronizer
# first stages stay plain flops, so that no chain passes through one.
proc scan_swap {} {
  global sync_first_stage_pattern
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_en [[$block findBTerm scan_en] getNet]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
      continue
    }
    set name [$inst getName]
    if {[string match $sync_first_stage_pattern $name]} {
      incr kept
      continue
    }
    set nets {}
    foreach term {D CLK QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    $inst rename "${name}.plain"
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    odb::dbInst_destroy $inst
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $term] connect $net
      }
    }
    [$scan findITerm SE] connect $scan_en
    incr swapped
  }
  puts "scan: swapped $swapped flops, kept $kept synchronizer first stages"
}

# Registers on each clock, found by walking the clock net from its port
# through buffers and clock gates.
proc clock_sinks {port} {
  set block [ord::get_db_block]
  set sinks {}
  set nets [list [[$block findBTerm $port] getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK" && [$inst findITerm GCLK] ne "NULL"} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {$pin eq "CLK" && [$inst findITerm SI] ne "NULL"} {
        lappend sinks $inst
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        # Skip the tree builder's dummy loads, which drive nothing
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $sinks
}

# Order the flops of each chain by location: chain 0 on ring_clk, the core
# flops split into the rest by x into bands of equal count, each band walked
# in rows of alternating direction
proc scan_order {chains} {
  set block [ord::get_db_block]
  set ring [clock_sinks ring_clk]
  set core [clock_sinks core_clk]
  set row_height 10.0
  set dbu [$block getDbUnitsPerMicron]

  set groups [list $ring]
  set by_x [lsort -integer -index 1 [lmap inst $core {list $inst [lindex [$inst getLocation] 0]}]]
  set bands [expr {$chains - 1}]
  set count [llength $by_x]
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * $count / $bands}]
    set last [expr {($band + 1) * $count / $bands - 1}]
    set members {}
    foreach item [lrange $by_x $first $last] {
      set inst [lindex $item 0]
      lassign [$inst getLocation] x y
      set row [expr {int($y / ($row_height * $dbu))}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend members [list $inst [expr {-$row}] $key]
    }
    set members [lsort -integer -index 2 $members]
    lappend groups [lmap item [lsort -integer -index 1 $members] {lindex $item 0}]
  }

  return $groups
}

# Group each chain's flops by the clock net at their clock pins, keeping the
# location order inside a group and the order in which groups first appear.
# After the clock tree, neighbours on different leaves can be clocked 100 ps
# apart, and every such step on a chain costs hold buffers. Given the leaves'
# mean clock arrivals (a dict from net to time), each run of scan_window
# groups is then put latest first, so that a step inside the run goes to a
# leaf clocked no later than the one that launches it.
set scan_window 8
proc scan_order_by_leaf {groups {arrivals {}}} {
  global scan_window
  set ordered {}
  foreach group $groups {
    # A dict keeps its keys in the order they first appear
    set members {}
    foreach flop $group {
      dict lappend members [[$flop findITerm CLK] getNet] $flop
    }
    set leaves [dict keys $members]
    if {[dict size $arrivals]} {
      set runs {}
      for {set start 0} {$start < [llength $leaves]} {incr start $scan_window} {
        set run [lrange $leaves $start [expr {$start + $scan_window - 1}]]
        set keyed [lmap leaf $run {
          list $leaf [expr {[dict exists $arrivals $leaf] ? [dict get $arrivals $leaf] : 0.0}]
        }]
        lappend runs {*}[lmap item [lsort -real -decreasing -index 1 $keyed] {lindex $item 0}]
      }
      set leaves $runs
    }
    lappend ordered [concat {*}[lmap leaf $leaves {dict get $members $leaf}]]
  }
  return $ordered
}

# Net that starts a chain: the scan input's net, past its port buffer
proc chain_head {chain} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] getFirstOutput] getNet]
  }
  return $net
}

# Load that ends a chain: the input of the scan output's port buffer, or the port
proc chain_tail {chain} {
  set scan_out [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  set net [$scan_out getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        return [[$iterm getInst] findITerm A]
      }
    }
  }
  return $scan_out
}

# Remove buffers and tie cells left driving nothing, and their nets
proc sweep_dead_cells {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} continue
      set output [$inst getFirstOutput]
      set net [$output getNet]
      if {$net ne "NULL"} {
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} continue
        $output disconnect
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
      incr removed
      set found 1
    }
  }
  puts "scan: removed $removed cells left driving nothing"
}

# Join the flops into chains in location order, from the scan input to the
# scan output. On a stitched design the chains are taken apart and joined
# again in the new order; the buffers that this leaves driving nothing stay
# until sweep_dead_cells. SDFH has only QN, so every chain inverts at each stage.
proc scan_stitch {chains {order location} {arrivals {}}} {
  set block [ord::get_db_block]
  set groups [scan_order $chains]
  if {$order eq "leaf"} {
    set groups [scan_order_by_leaf $groups $arrivals]
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set previous [chain_head $chain]
    set tail [chain_tail $chain]
    foreach flop [lindex $groups $chain] {
      set si [$flop findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set qn [$flop findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        $qn connect [odb::dbNet_create $block "[$flop getName].scan_qn"]
      }
      set previous [$qn getNet]
    }
    # End the chain in an AND with scan_en, so that scan_out stays low in
    # functional mode rather than show a data flop that has no reset
    set gate [$block findInst "scan_out_gate_$chain"]
    if {$gate eq "NULL"} {
      set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$chain"]
      [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
      set gate_net [odb::dbNet_create $block "scan_out_gate_$chain.y"]
      [$gate findITerm Y] connect $gate_net
      $tail disconnect
      $tail connect $gate_net
    }
    set gate_input [$gate findITerm A]
    if {[$gate_input getNet] ne "NULL"} {
      $gate_input disconnect
    }
    $gate_input connect $previous
    puts "scan: chain $chain has [llength [lindex $groups $chain]] flops"
  }
}
