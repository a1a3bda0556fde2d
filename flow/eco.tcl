# Routed ECO on sign-off's parasitics

source $::env(LAYOUT_SETTINGS)

# Read both corners, the routed database and the constraints against the built tree
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_INPUT)
source $::env(EVB_HOLE_RULES_TCL)
set ::clock_tree_built 1
source $::env(EVB_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(EVB_STAGE_SETUP)]} {
    source $::env(EVB_STAGE_SETUP)
}

# Annotate the extracted wires of the sign-off run, one file a corner
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Take out the fill cells
set block [ord::get_db_block]
set fill_masters $::env(FILL_CELLS)
foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
        odb::dbInst_destroy $inst
    }
}
set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]

# One repair round: every other cell stays where it stands, so that only new
# and resized cells move, then the changed nets are routed and their antennas
# repaired
proc eco_round {route_args hold {antenna_report {}}} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    global_route -start_incremental
    if {$antenna_report ne {}} {
        memory_pin_buffers $antenna_report
    }
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    if {$hold} {
        repair_timing -hold -hold_margin $::env(EVB_ECO_HOLD_MARGIN)
    }
    source [file join $::eco_dir padding.tcl]
    detailed_placement
    foreach inst $held {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    global_route -end_incremental
    detailed_route {*}$route_args
    set rounds 0
    while {[check_antennas] && $rounds < $::env(EVB_ANTENNA_ITERATIONS)} {
        repair_antennas -ratio_margin $::env(EVB_ANTENNA_MARGIN)
        detailed_route {*}$route_args
        incr rounds
    }
    puts "eco: $rounds antenna rounds"
}
set ::eco_dir [file dirname [info script]]
source [file join $::eco_dir memory_pins.tcl]

# Repair slew, capacitance and hold on sign-off's wires, and buffer the memory
# pins that sign-off's antenna reading of the routed layout names
eco_round $route_args 1 $::env(ECO_ANTENNA_REPORT)

# The changed nets were estimates in that round, and some of the new buffers'
# nets routed over the slew limit (8 pins, up to 0.73 ns, in layout 11).
# Extract with sign-off's slow-corner rules and repair again while any remain.
for {set round 1} {$round <= $::env(EVB_ECO_ROUNDS)} {incr round} {
    extract_parasitics -ext_model_file $::env(EVB_EXTRACTION_RULES)
    set spef [file rootname $::env(ECO_OUTPUT)]_round$round.spef
    write_spef $spef
    read_spef -corner slow $spef
    set slews [sta::max_slew_violation_count]
    set caps [sta::max_capacitance_violation_count]
    puts "eco: extracted round $round, $slews slew and $caps capacitance violations"
    if {$slews == 0 && $caps == 0} {
        break
    }
    report_check_types -max_slew -max_capacitance -violators
    eco_round $route_args 0
}

# Fill the rows again and connect the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

puts "eco: after repair"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(ECO_OUTPUT)
