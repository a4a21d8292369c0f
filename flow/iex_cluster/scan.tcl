# Cluster partition scan

source [file join [file dirname [info script]] .. common scan.tcl]

# four chains on clk, one per pair of scan ports
set scan_ports {}
for {set chain 0} {$chain < 4} {incr chain} {
  lappend scan_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
