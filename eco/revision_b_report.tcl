# Revision B timing on its extracted routes
source [file join [file dirname [info script]] .. flow settings.tcl]
source $root/flow/corners.tcl
source $root/flow/routed.tcl
set eco_build [file normalize [expr {[info exists ::env(REVB_BUILD)] ? $::env(REVB_BUILD) : "$root/build/revb-eco"}]]

# Read revision B's database with its own extraction
read_routed $eco_build/6_final.odb $eco_build/6_final.spef
set cut_through u_reorder.cut_through_permit
if {[get_cells -quiet $cut_through] eq ""} {
  error "revb: $eco_build/6_final.odb has no $cut_through"
}

# Append to the report that the ECO began with revision A's timing
set report $eco_build/revb_timing.rpt
report_heading $report "revision B, extracted routes"
report_checks -through $cut_through/Y -path_delay max -corner slow -format end -group_path_count 5 >> $report
report_checks -through $cut_through/Y -path_delay min -corner fast -format end -group_path_count 5 >> $report
report_checks -through $cut_through/Y -path_delay max -corner slow -fields {slew cap fanout} -digits 1 >> $report
report_checks -through $cut_through/Y -path_delay min -corner fast -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
puts [exec cat $report]
