# Global routing stops the flow when it ends with overflow. The router accepts gcells over their adjusted capacity
# while tracks are left, and lists each of them in the congestion report, so the report decides.
proc stop_on_overflow {report when} {
    if {![file exists $report]} {
        puts "route: global route $when ends without overflow"
        return
    }
    set channel [open $report r]
    set gcells [regexp -all -line {^violation type: } [read $channel]]
    close $channel
    if {$gcells > 0} {
        error "route: global route $when ends with overflow in $gcells gcells, listed in $report"
    }
    puts "route: global route $when ends without overflow"
}
