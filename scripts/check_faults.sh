#!/usr/bin/env bash
# Bad inputs for the layout checks
set -u

layout_dir=$1
def=$2
sdc=$3
settings=$4
check_exe=${5:-openroad}
faults=$layout_dir/faults
mkdir -p "$faults"
rm -f "$faults"/*

# Make the bad inputs from the good ones
echo "set_input_delay 1.0 -clock clk [get_ports no_such_port]" | cat "$sdc" - > "$faults/unmatched.sdc"
grep -E '^(source|create_clock)' "$sdc" > "$faults/clocks_only.sdc"
awk '/g_page\\\[2\\\]\.u_page_ram\.u_sram sky130_sram/ { sub(/\( [0-9]+ [0-9]+ \)/, "( 10120 564060 )") } { print }' "$def" > "$faults/overlap.def"
sed -e '/^SPECIALNETS/,/^END SPECIALNETS/ s/ ( \* VPWR )//' "$def" > "$faults/open_supply.def"
awk '/g_page\\\[0\\\]\.u_page_ram\.u_sram sky130_sram/ { sub(/ FN ;/, " N ;") } { print }' "$def" > "$faults/orientation.def"
awk '/^SPECIALNETS/ { special = 1 } /^END SPECIALNETS/ { special = 0 } !(special && /met5 /) { print }' "$def" > "$faults/no_straps.def"
sed -e 's/^set ::env(MAX_ROUTING_LAYER) .*/set ::env(MAX_ROUTING_LAYER) {met6}/' "$settings" > "$faults/layers.tcl"
sed -e 's/^set ::env(EVB_READ_FACING) .*/set ::env(EVB_READ_FACING) {middle}/' "$settings" > "$faults/read_facing.tcl"
sed -e 's/^set ::env(EVB_UTILIZATION_HIGH) .*/set ::env(EVB_UTILIZATION_HIGH) {10}/' "$settings" > "$faults/utilization.tcl"
sed -e 's/^set ::env(EVB_DENSITY_MAX) .*/set ::env(EVB_DENSITY_MAX) {0.10}/' "$settings" > "$faults/density.tcl"
printf 'set_global_routing_layer_adjustment met1-met5 0.97\nset_routing_layers -signal met1-met5\n' > "$faults/crowded_routes.tcl"
sed -e "s|^set ::env(FASTROUTE_TCL) .*|set ::env(FASTROUTE_TCL) {$faults/crowded_routes.tcl}|" -e "s|^set ::env(EVB_CONGESTION_ITERATIONS) .*|set ::env(EVB_CONGESTION_ITERATIONS) {1}|" "$settings" > "$faults/congestion.tcl"

# Run a check on one bad input; it passes here only if the check fails
total=0
caught=0
expect_fail() {
    local name=$1 script=$2 layout=$3 setting=$4 constraints=$5
    total=$((total + 1))
    echo "check-faults: $name ($script)"
    if LAYOUT_DEF=$layout LAYOUT_SETTINGS=$setting LAYOUT_SDC_CHECK=$constraints LAYOUT_STAGE=global \
        PDN_SOURCES_OUT=$faults/$name.toml \
        "$check_exe" -exit -no_init -threads 4 "scripts/$script.tcl" > "$faults/$name.log" 2>&1; then
        echo "FAIL: $script passed on $name"
    else
        grep -m 3 '^FAIL' "$faults/$name.log" | sed 's/^/    /'
        echo "PASS: $script failed on $name"
        caught=$((caught + 1))
    fi
}
expect_fail unmatched_constraint check_place "$def" "$settings" "$faults/unmatched.sdc"
expect_fail unconstrained_endpoints check_place "$def" "$settings" "$faults/clocks_only.sdc"
expect_fail overlapping_memories check_place "$faults/overlap.def" "$settings" "$sdc"
expect_fail open_supply check_place "$faults/open_supply.def" "$settings" "$sdc"
expect_fail missing_layout check_place "$faults/missing.def" "$settings" "$sdc"
expect_fail wrong_orientation check_floorplan "$faults/orientation.def" "$settings" "$sdc"
expect_fail routing_layers check_floorplan "$def" "$faults/layers.tcl" "$sdc"
expect_fail read_ports_turned check_floorplan "$def" "$faults/read_facing.tcl" "$sdc"
expect_fail utilization_band utilization "$def" "$faults/utilization.tcl" "$sdc"
expect_fail density_limit density "$def" "$faults/density.tcl" "$sdc"
expect_fail crowded_routes congestion "$def" "$faults/congestion.tcl" "$sdc"
expect_fail no_met5_straps pdn_sources "$faults/no_straps.def" "$settings" "$sdc"

echo "check-faults: $caught of $total bad inputs caught"
[ "$caught" -eq "$total" ]
