# Network partition scan

source [file join [file dirname [info script]] .. common scan.tcl]

# one chain on clk for each pair of scan ports
set scan_ports {}
foreach port [get_ports scan_in*] {
  set name [get_name $port]
  lappend scan_ports [list $name [string map {scan_in scan_out} $name]]
}
