# Parasitics of a routed level, extracted as sign-off extracts them
#
# The router's own extraction gave 4 to 6% more capacitance than sign-off's at the median net, up to 44% on single
# nets, and leaves the vias at 0 ohm, so the views and the delivered parasitics come from this extraction of the
# final DEF, with the kit's via resistance.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

source [file dirname [info script]]/cut_resistance.tcl
cut_resistance_set

# one RC set in the kit
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)

set block [ord::get_db_block]
puts "extract: [$block getName], [llength [$block getNets]] nets, written to $::env(SPEF_FILE)"
