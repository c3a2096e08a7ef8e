#!/usr/bin/env tclsh
# Fails on any instance of a withdrawn memory shape in gate netlists and DEF files,
# and on any view of one in a macro set folder
#
#   tclsh flow/macros/check_shapes.tcl FILE|FOLDER...      (.v, .v.gz, .def, .def.gz)

set withdrawn {*64x64*}

source [file join [file dirname [info script]] .. common netlist.tcl]

if {$argc == 0} {
    puts stderr "check_shapes: no file given"
    exit 2
}

set failed 0
foreach path $argv {
    if {[file isdirectory $path]} {
        set views [glob -nocomplain -directory $path -tails */* *]
        set bad [lsearch -all -inline $views $withdrawn]
        if {$views eq {}} {
            puts "FAIL $path: empty macro set"
            set failed 1
        } elseif {$bad ne {}} {
            puts "FAIL $path: views of a withdrawn shape: [join $bad {, }]"
            set failed 1
        } else {
            puts "PASS $path: [llength $views] files, none of a withdrawn shape"
        }
        continue
    }
    if {[catch {file_instances $path} instances]} {
        puts "FAIL $path: $instances"
        set failed 1
        continue
    }
    if {$instances eq {}} {
        puts "FAIL $path: no instance found"
        set failed 1
        continue
    }
    set bad 0
    foreach pair $instances {
        lassign $pair name master
        if {[string match $withdrawn $master]} {
            puts "FAIL $path: $name is a $master, a withdrawn shape"
            incr bad
        }
    }
    if {$bad} {
        set failed 1
    } else {
        puts "PASS $path: [llength $instances] instances, none of a withdrawn shape"
    }
}
exit $failed
