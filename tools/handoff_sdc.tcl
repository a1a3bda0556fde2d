# Constraints of one mode, written out whole

foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }
read_db $::env(HANDOFF_DB)
set_signoff_aim -off
read_spef $::env(HANDOFF_SPEF)

# Read the project's constraints against the built tree, which resolves the
# port budgets' reference pins and the scan chains' clocks
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_sdc -digits 4 $::env(HANDOFF_SDC_OUT)
puts "handoff: constraints $::env(HANDOFF_SDC_OUT)"
