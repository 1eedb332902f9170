# Slow and fast corners

# Read the kit's Liberty at both corners. The macros have a typical view only,
# which serves in both.
proc read_corners {} {
  global platform
  define_corners slow fast
  source $platform/liberty_suppressions.tcl
  foreach lib [kit_libs SS] {
    read_liberty -corner slow $lib
  }

  # Take the fast files that pair with the slow ones: the kit also ships a
  # later SIMPLE_RVT release at FF alone, whose arcs differ from the SS view
  set slow [kit_libs SS]
  foreach lib [kit_libs FF] {
    if {[string map {_FF_ _SS_} $lib] in $slow || ![string match *_FF_* $lib]} {
      read_liberty -corner fast $lib
    }
  }
}

# Registers clocked from a port through buffers alone, and the nets that reach
# them, found by walking the clock net as the tree builder left it
proc clock_leaf_nets {port} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port] getNet]]
  set seen {}
  set leaves {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm SI] ne "NULL"} {
        if {$net ni $leaves} { lappend leaves $net }
      } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      }
    }
  }
  return $leaves
}
