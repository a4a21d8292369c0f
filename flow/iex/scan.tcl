# Top scan

source [file join [file dirname [info script]] .. common scan.tcl]

# The top's own chains take the scan ports that no partition uses: the lower two on clk, the last
# on ahb_hclk.
set block [ord::get_db_block]
set free_bits {}
foreach port [get_ports scan_in*] {
  set net [[$block findBTerm [get_name $port]] getNet]
  set used 0
  if {$net != "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set used 1
      }
    }
  }
  if {!$used} {
    regexp {\[(\d+)\]} [get_name $port] -> bit
    lappend free_bits $bit
  }
}
set free_bits [lsort -integer $free_bits]
set scan_ports_core {}
foreach bit [lrange $free_bits 0 1] {
  lappend scan_ports_core [list "scan_in\[$bit\]" "scan_out\[$bit\]"]
}
set scan_ports_ahb [list [list "scan_in\[[lindex $free_bits 2]\]" "scan_out\[[lindex $free_bits 2]\]"]]

# no chain may end on the first stage of a synchronizer
set sync_first_stages {}
foreach inst [$block getInsts] {
  if {[string match {*sync.first_stage*} [$inst getName]]} {
    lappend sync_first_stages [$inst getName]
  }
}
