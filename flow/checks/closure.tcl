# Router violations and slack of a level's last routed stage, against signoff/pending
#
#   tclsh flow/checks/closure.tcl LEVEL STAGE_REPORT DRC_REPORT PENDING
#
# Fails on a router violation, or on negative setup or hold slack at either corner, that the pending list does not
# name under LEVEL:routing or LEVEL:slack. A missing report or figure fails too.

lassign $argv level stage_report drc_report pending

proc read_file {path} {
    if {![file readable $path]} {
        puts "FAIL closure: cannot read $path"
        exit 1
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

set figures [dict create]
foreach line [split [read_file $stage_report] \n] {
    if {[regexp {^(\w+)\s+(-?[0-9.]+)\s*$} $line -> name value]} {
        dict set figures $name $value
    }
}

set markers 0
foreach line [split [read_file $drc_report] \n] {
    if {[string match "violation type*" [string trim $line]]} {
        incr markers
    }
}

set listed {}
foreach line [split [read_file $pending] \n] {
    set key [lindex [split [string trim $line]] 0]
    if {$key ne "" && ![string match #* $key]} {
        lappend listed $key
    }
}

proc listed {key} {
    global listed
    foreach pattern $listed {
        if {[string match $pattern $key] || [string match "$key:*" $pattern]} {
            return 1
        }
    }
    return 0
}

set failures 0
proc judge {name value good key} {
    global failures
    if {$good} {
        puts "PASS $name: $value"
    } elseif {[listed $key]} {
        puts "OPEN $name: $value (listed as $key in signoff/pending)"
    } else {
        puts "FAIL $name: $value (not listed in signoff/pending)"
        incr failures
    }
}

judge router_violations $markers [expr {$markers == 0}] "$level:routing"
foreach figure {setup_wns_ps_slow setup_wns_ps_fast hold_wns_ps_slow hold_wns_ps_fast} {
    if {![dict exists $figures $figure]} {
        puts "FAIL $figure: missing from $stage_report"
        incr failures
        continue
    }
    set value [dict get $figures $figure]
    judge $figure "$value ps" [expr {$value >= 0}] "$level:slack"
}

puts "closure: $failures failed"
exit [expr {$failures ? 1 : 0}]
