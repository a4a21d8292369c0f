# Worst setup slack from and to each port of a level

foreach lib $::env(PORT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PORT_NETLIST)
link_design $::env(PORT_TOP)
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(PORT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# group the ports by name without the bit
set groups [dict create]
foreach port [get_ports *] {
  set name [regsub {\[\d+\]$} [get_full_name $port] {}]
  dict lappend groups "[get_property $port direction] $name" $port
}

# report each group's worst path
dict for {key ports} $groups {
  lassign $key direction name
  if {$direction eq "input"} {
    set path [find_timing_paths -from $ports -path_delay max -sort_by_slack]
  } else {
    set path [find_timing_paths -to $ports -path_delay max -sort_by_slack]
  }
  if {[llength $path] == 0} {
    puts "port_slack: $direction $name untimed"
    continue
  }
  puts [format "port_slack: %s %s %.1f" $direction $name [get_property [lindex $path 0] slack]]
}
