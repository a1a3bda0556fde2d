# Measurement: nets whose input pins end near the slew limit on an extraction
#
# Reads a routed database (SLEW_DB), the constraints (SLEW_SDC), the slow
# corner's views (SLEW_LIBS) and an extraction of that layout (SLEW_SPEF), and
# writes to SLEW_OUT one line for each signal net whose worst input pin slew is
# above SLEW_MIN ns (default 0.4, the 0.5 ns limit less the flow's 20% margin):
# net, driver master, worst slew (ns), pins, driver x and y (um), span of the
# pins (um, half perimeter) and driver instance. It judges nothing:
# runs/signoff_base_9.rst compares layouts 13 and 14 with it. Run it with the
# flow's router (OPENROAD_EXE of tools/tools.mk), which reads the flow's database.

foreach name {SLEW_DB SLEW_SDC SLEW_SPEF SLEW_OUT SLEW_LIBS} {
    if {![info exists ::env($name)]} {
        puts "FAIL: $name not given"
        exit 1
    }
}
set minimum [expr {[info exists ::env(SLEW_MIN)] ? $::env(SLEW_MIN) : 0.4}]
foreach lib $::env(SLEW_LIBS) {
    read_liberty $lib
}
read_db $::env(SLEW_DB)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SLEW_SPEF)

set out [open $::env(SLEW_OUT) w]
set count 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        continue
    }
    set worst 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
            if {$slew > $worst} {
                set worst $slew
            }
        }
    }
    if {$worst <= $minimum} {
        continue
    }
    set box [$net getTermBBox]
    lassign [$driver getAvgXY] found x y
    puts $out [format "%s %s %.3f %d %.0f %.0f %.0f %s" [$net getName] [[[$driver getInst] getMaster] getName] $worst \
        [llength [$net getITerms]] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
        [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / 1000.0}] [[$driver getInst] getName]]
    incr count
}
close $out
puts "slew: $count nets above $minimum ns, listed in $::env(SLEW_OUT)"
