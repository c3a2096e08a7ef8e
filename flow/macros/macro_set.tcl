#!/usr/bin/env tclsh
# Macro set: the kit's register files, less the withdrawn shape, written to one folder
#
#   tclsh flow/macros/macro_set.tcl -kit PLATFORM_DIR -out build/macros [-models DIR]
#
# The folder holds lef/, lib/ (every corner that the kit ships) and verilog/
# (our own behavioural models), and manifest.txt with the source of each file.

set kit ""
set out ""
set models ""
foreach {option value} $argv {
    switch -- $option {
        -kit    { set kit $value }
        -out    { set out $value }
        -models { set models $value }
        default { puts stderr "macro_set: unknown option $option"; exit 2 }
    }
}
if {$kit eq "" || $out eq ""} {
    puts stderr "macro_set: -kit and -out are required"
    exit 2
}

# withdrawn shapes
set withdrawn {*64x64*}

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    file mkdir [file dirname $path]
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

# Bus widths by pin name, from the LEF's PIN statements
proc lef_pins {text} {
    set widths [dict create]
    set order {}
    foreach {- name index} [regexp -all -inline -line {^\s*PIN\s+([A-Za-z_]\w*)(?:\[(\d+)\])?\s*$} $text] {
        if {![dict exists $widths $name]} {
            dict set widths $name 0
            lappend order $name
        }
        if {$index ne ""} {
            dict set widths $name [expr {max([dict get $widths $name], $index + 1)}]
        } else {
            dict set widths $name 1
        }
    }
    return [list $order $widths]
}

# Behavioural model from the LEF's pins. The kit's own model ORs each write into
# the old word and does not parse, so every memory gets one of ours.
proc register_file_model {shape text} {
    lassign [lef_pins $text] order widths
    set expected {rdata_out raddr_in ren_in wdata_in waddr_in wen_in wmask_in rclk wclk}
    foreach pin $expected {
        if {![dict exists $widths $pin]} {
            error "$shape: the LEF has no pin $pin"
        }
    }
    set bits [dict get $widths rdata_out]
    set address_bits [dict get $widths raddr_in]
    if {![regexp {_(\d+)x(\d+)$} $shape - words name_bits] || $name_bits != $bits || $words > (1 << $address_bits)} {
        error "$shape: LEF pins do not match the shape's name"
    }
    set ports {}
    foreach pin $order {
        if {$pin in {VDD VSS}} {
            continue
        }
        if {$pin ni $expected} {
            error "$shape: unexpected LEF pin $pin"
        }
        set width [dict get $widths $pin]
        set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
        set direction [expr {$pin eq "rdata_out" ? "output reg" : "input"}]
        lappend ports "    $direction ${range}$pin"
    }
    set top [expr {$bits - 1}]
    return "// $shape behavioural model, written by flow/macros/macro_set.tcl from the kit's LEF pins
// Writes replace the bits that the mask selects. A read without ren_in, and every
// access with an unknown enable or address, gives x.

`timescale 1ns/1ps

module $shape (
[join $ports ",\n"]
);

    reg \[$top:0\] mem \[0:[expr {$words - 1}]\];

    integer word;

    always @(posedge wclk) begin
        if (wen_in !== 1'b0 && (wen_in !== 1'b1 || ^waddr_in === 1'bx)) begin
            for (word = 0; word < $words; word = word + 1) begin
                mem\[word\] <= {$bits{1'bx}};
            end
        end else if (wen_in) begin
            mem\[waddr_in\] <= (mem\[waddr_in\] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    always @(posedge rclk) begin
        if (ren_in === 1'b1 && ^raddr_in !== 1'bx) begin
            rdata_out <= mem\[raddr_in\];
        end else begin
            rdata_out <= {$bits{1'bx}};
        end
    end

endmodule
"
}

set manifest {}
set shapes {}
foreach lef [lsort [glob -nocomplain -directory $kit/lef fakeregfile_*.lef]] {
    set shape [file rootname [file tail $lef]]
    if {[string match $withdrawn $shape]} {
        lappend manifest "withdrawn $shape"
        continue
    }
    lappend shapes $shape
}
if {$shapes eq {}} {
    puts stderr "macro_set: no register file LEF under $kit/lef"
    exit 1
}

# Written to a folder of its own and moved into place at the end, so that a
# reader never sees a part of the set.
set final $out
set out $final.[pid]
file delete -force $out
foreach shape $shapes {
    set lef_text [read_file $kit/lef/$shape.lef]
    write_file $out/lef/$shape.lef $lef_text
    lappend manifest "lef $shape lef/$shape.lef [file normalize $kit/lef/$shape.lef]"

    # One Liberty a corner, as the kit ships them; the corner name comes from the
    # library's nominal conditions.
    set libs [lsort [glob -nocomplain -directory $kit/lib/NLDM $shape.lib $shape\_*.lib]]
    if {$libs eq {}} {
        puts stderr "macro_set: $shape has no Liberty"
        exit 1
    }
    foreach lib $libs {
        set lib_text [read_file $lib]
        if {![regexp {nom_voltage\s*:\s*([\d.]+)} $lib_text - voltage] ||
            ![regexp {nom_temperature\s*:\s*([-\d.]+)} $lib_text - temperature]} {
            puts stderr "macro_set: $lib names no nominal conditions"
            exit 1
        }
        set corner [format "%gv_%gc" $voltage $temperature]
        write_file $out/lib/${shape}_$corner.lib $lib_text
        lappend manifest "lib $shape lib/${shape}_$corner.lib [file normalize $lib]"
    }

    set model [register_file_model $shape $lef_text]
    write_file $out/verilog/$shape.v $model
    lappend manifest "model $shape verilog/$shape.v"
    if {$models ne ""} {
        write_file $models/$shape.v $model
    }
}

write_file $out/manifest.txt "[join $manifest \n]\n"
file delete -force $final
file rename $out $final
puts "macro_set: [llength $shapes] shapes in $final ([join $shapes {, }])"
