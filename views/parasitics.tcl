# Extraction of the loaded layout, one SPEF per corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $spef_stem.spef

# The kit's reference rules are nominal. Slow and fast take the capacitance spread of its max
# and min rule sets, 12% either way, by scaling the SPEF's capacitance unit.
set nominal [open $spef_stem.spef]
set text [read $nominal]
close $nominal
set unit [string first "*C_UNIT 1 PF" $text]
if {$unit < 0} {
    error "no *C_UNIT 1 PF line in $spef_stem.spef"
}
foreach {corner scale} {slow 1.12 typ 1.0 fast 0.88} {
    set scaled [open ${spef_stem}_$corner.spef w]
    puts -nonewline $scaled [string replace $text $unit [expr {$unit + 11}] "*C_UNIT $scale PF"]
    close $scaled
}
file delete $spef_stem.spef
