# Timing model and parasitics of one corner

set corner $::env(HANDOFF_CORNER)
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_db $::env(HANDOFF_DB)

# Time by the libraries, derates and extracted wires alone. The database keeps
# the router's sign-off aim, whose extra factors belong in no model.
set_signoff_aim -off

# Extract with the corner's rules and time on the written file
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
read_spef $::env(HANDOFF_SPEF)

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_tns

# Write the model
write_timing_model -library_name evb_$corner -cell_name evb $::env(HANDOFF_LIBERTY).new

# Name the typical-only memory view in the header
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { dict set memories [$master getName] 1 }
}
set memories [dict keys $memories]
set note "Arcs through the page memories ([join $memories {, }]) rest on a typical-only memory view and are estimates."
set stream [open $::env(HANDOFF_LIBERTY).new]
set text [read $stream]
close $stream
if {[regsub -line {^(\s*)comment : "";$} $text "\\1comment : \"$note\";" text] != 1} {
    error "handoff: no empty comment attribute in the written model"
}
set origin "/* evb at $corner from the routed netlist, with parasitics extracted by [file tail $::env(HANDOFF_RULES)]\n   and the functional constraints without set_driving_cell */"
set stream [open $::env(HANDOFF_LIBERTY) w]
puts $stream $origin
puts -nonewline $stream $text
close $stream
file delete $::env(HANDOFF_LIBERTY).new
puts "handoff: model $::env(HANDOFF_LIBERTY)"
