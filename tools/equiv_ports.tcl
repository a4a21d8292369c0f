# Netlist copy without some output ports

# usage: tclsh equiv_ports.tcl NETLIST COPY TOP PORT..
if {[llength $argv] < 4} {
    puts stderr "usage: tclsh equiv_ports.tcl NETLIST COPY TOP PORT.."
    exit 2
}
lassign $argv source target top
set ports [lrange $argv 3 end]

set file [open $source]
set text [read $file]
close $file

# find the top module's header
if {![regexp -indices "(?:^|\n)\\s*module\\s+$top\\s*\\(" $text open]} {
    puts stderr "equiv_ports: no module $top in $source"
    exit 1
}
set list_start [expr {[lindex $open 1] + 1}]
set list_end [expr {[string first ")" $text $list_start] - 1}]
set body_end [string first "endmodule" $text $list_end]
if {$list_end < 0 || $body_end < 0} {
    puts stderr "equiv_ports: module $top in $source has no end"
    exit 1
}
set header [string range $text $list_start $list_end]
set body [string range $text [expr {$list_end + 1}] [expr {$body_end - 1}]]
if {[regexp {\m(input|output|inout)\M} $header]} {
    puts stderr "equiv_ports: $top declares its ports in the header, which this script does not edit"
    exit 1
}

# drop each port from the header and declare it as a wire
set names [lmap name [split $header ","] { string trim $name }]
foreach port $ports {
    set at [lsearch -exact $names $port]
    if {$at < 0} {
        puts stderr "equiv_ports: $top has no port $port"
        exit 1
    }
    set names [lreplace $names $at $at]
    set pattern "(\\n\\s*)output(\\s*\\\[\[^\\\]\]*\\\])?\\s+$port\\s*;"
    if {[regsub $pattern $body "\\1wire\\2 $port;" body] != 1} {
        puts stderr "equiv_ports: no output declaration of $port in $top"
        exit 1
    }
    puts "equiv_ports: $port of $top is now a wire"
}

# write the copy
set copy [string range $text 0 [expr {$list_start - 1}]]
append copy [join $names ", "] $body [string range $text $body_end end]
set file [open $target w]
puts -nonewline $file $copy
close $file
