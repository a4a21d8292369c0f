# Routing procedures

source [file join [file dirname [info script]] clock.tcl]

# Print the count of the router's violations from its report.
proc route_report_violations {report} {
  set count 0
  if {[file exists $report]} {
    set handle [open $report]
    while {[gets $handle line] >= 0} {
      if {[string match "violation type:*" [string trim $line]]} {
        incr count
      }
    }
    close $handle
  }
  puts "route: $count violations left by the router"
  return $count
}

# Extract the routed wires, write them as SPEF and time with them.
proc route_extract {spef rules} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
}
