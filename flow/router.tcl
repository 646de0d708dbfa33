# Detailed routing with a count of the router's markers, shared by the routing and the repair stages
# Route in detail and return the router's markers as written to its report. A missing report means none.
proc route_in_detail {drc_report} {
  detailed_route -output_drc $drc_report -droute_end_iter $::drt_end_iteration -verbose 1
  set violations 0
  if {[file exists $drc_report]} {
    set source [open $drc_report]
    foreach line [split [read $source] \n] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr violations
      }
    }
    close $source
  }
  puts "Router violations: $violations"
  return $violations
}
