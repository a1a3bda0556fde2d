# Feed points of the power grid, as signoff power sources

source [file join [file dirname [info script]] read_layout.tcl]
set block [ord::get_db_block]
set dbu [plan_dbu]
lassign [plan_box [$block getDieArea]] die_lx die_ly die_ux die_uy
set layer met5

# Each met5 strap that spans the die is fed at both ends
set lines {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set found($name) 0
        continue
    }
    set points {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                continue
            }
            lassign [plan_box $box] lx ly ux uy
            if {$lx > $die_lx + 1.0 || $ux < $die_ux - 1.0} {
                continue
            }
            set half [expr {($uy - $ly) / 2}]
            set y [expr {($ly + $uy) / 2}]
            lappend points [format {["%s", %.3f, %.3f]} $layer [expr {$lx + $half}] $y]
            lappend points [format {["%s", %.3f, %.3f]} $layer [expr {$ux - $half}] $y]
        }
    }
    set found($name) [llength $points]
    lappend lines "sources.$name = \[" "    [join $points ",\n    "]," "\]"
}

# Write them for the power table of the sign-off configuration. A file, since
# the tool's log splits very long lines.
set out [open $::env(PDN_SOURCES_OUT) w]
puts $out "# Power grid feed points of the base outline: $layer strap ends on the west and east edges of [file tail $::env(LAYOUT_DEF)]"
puts $out "# Written by scripts/pdn_sources.tcl (make pdn-sources)"
puts $out "\[power\]"
puts $out [join $lines \n]
close $out
puts "pdn_sources: wrote $::env(PDN_SOURCES_OUT)"
foreach name {VDD VSS} {
    check [expr {$found($name) >= 4}] "$name fed at $found($name) strap ends on the west and east edges"
}
check_end pdn_sources
