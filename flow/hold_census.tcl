# Hold buffer census

# Count the hold buffers by what they feed: a buffer whose path ends only on
# scan inputs serves shift alone, any other one a functional path
proc hold_buffer_census {stage} {
  set shift 0
  set functional 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set endpoints {}
    set nets [list [[$inst getFirstOutput] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[string match hold* [$load getName]] && [$load getFirstOutput] ne "NULL"} {
          lappend nets [[$load getFirstOutput] getNet]
        } else {
          lappend endpoints [[$iterm getMTerm] getName]
        }
      }
      if {[$net getBTerms] ne ""} { lappend endpoints port }
    }
    if {[llength $endpoints] && [lsort -unique $endpoints] eq "SI"} {
      incr shift
    } else {
      incr functional
    }
  }
  puts "$stage: [expr {$shift + $functional}] hold buffers, $shift on shift-only paths and $functional on functional paths"
}
