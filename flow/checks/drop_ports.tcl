# Copy of a netlist whose top module keeps the named outputs as inner nets
#
#   tclsh drop_ports.tcl NETLIST_IN NETLIST_OUT TOP PORT...

set ports [lassign $argv netlist_in netlist_out top]

set channel [open $netlist_in r]
set text [read $channel]
close $channel

if {![regexp -indices "(?:^|\n)module\\s+[string map {\\ \\\\} $top]\\s*\\(" $text header]} {
    error "no module $top in $netlist_in"
}
set start [lindex $header 0]
set end [string first "\nendmodule" $text $start]
set body [string range $text $start $end]

foreach port $ports {
    set before $body
    # out of the port list, then declared as a wire
    set split [string first ";" $body]
    set port_list [string range $body 0 $split]
    regsub "\\(\\s*$port\\s*,\\s*" $port_list "(" port_list
    regsub ",\\s*$port\\s*\\)" $port_list ")" port_list
    regsub ",\\s*$port\\s*," $port_list "," port_list
    set body "$port_list[string range $body [expr {$split + 1}] end]"
    regsub "\n(\\s*)output(\\s+(?:\\\[\[^\]\]+\\\]\\s*)?)$port\\s*;" $body "\n\\1wire\\2$port;" body
    if {$body eq $before || [regexp "\n\\s*output\\s\[^;(\]*\\m$port\\s*;" $body]} {
        error "$port is not an output of $top"
    }
}

set channel [open $netlist_out w]
puts -nonewline $channel "[string range $text 0 [expr {$start - 1}]]$body[string range $text [expr {$end + 1}] end]"
close $channel
puts "netlist: $netlist_out, [llength $ports] outputs of $top kept as nets"
