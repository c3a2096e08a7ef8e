# A copy of the ECO'd netlist whose used spare flops carry the names of the registers they became, as the synthesis of
# the patched RTL names them, so that equivalence can pair every register by name. The copy is renamed back and must
# give the netlist again to the byte, so it differs in those instance names alone.
#
#   tclsh flow/eco1/rename_registers.tcl NETLIST REGISTERS SYNTHESIZED OUT

lassign $argv netlist_file registers_file synthesized_file out_file

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

set netlist [read_file $netlist_file]
set synthesized [read_file $synthesized_file]
set renamed $netlist

set pairs {}
foreach line [split [string trim [read_file $registers_file]] \n] {
    lassign $line spare register
    # the register's instance in the synthesized netlist: an escaped name with synthesis's suffix
    set key "\\$register\$"
    set names {}
    for {set at [string first $key $synthesized]} {$at >= 0} {set at [string first $key $synthesized [incr at]]} {
        regexp -start $at {\S+} $synthesized name
        lappend names $name
    }
    set names [lsort -unique $names]
    if {[llength $names] != 1} {
        puts "rename: $register stands [llength $names] times in $synthesized_file"
        exit 1
    }
    set name [lindex $names 0]
    set count [regsub -all -- " $spare \\(" $renamed " $name (" renamed]
    if {$count != 1} {
        puts "rename: $spare stands $count times in $netlist_file"
        exit 1
    }
    lappend pairs $spare $name
    puts "rename: $spare is $name"
}

set back $renamed
foreach {spare name} $pairs {
    set back [string map [list " $name (" " $spare ("] $back]
}
if {$back ne $netlist} {
    puts "rename: the renamed netlist does not give $netlist_file back"
    exit 1
}
set channel [open $out_file w]
puts -nonewline $channel $renamed
close $channel
puts "rename: [expr {[llength $pairs] / 2}] flops renamed into $out_file"
