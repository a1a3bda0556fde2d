# Measurement: metal 4 on the nets into the memories' metal 4 input pins
#
# Prints, for each memory input pin drawn on metal 4, the perimeter of metal 4
# on its net where it is over EVB_MET4_REPORT_MIN um (default 21, what 400:1 of
# side area allows on the pin's 0.06 um2 of gate, less the flow's 30% antenna
# margin, at the technology's 0.8 um of metal 4). It judges nothing: runs/outline_3.rst
# used it to show that no length separates the net that sign-off's antenna
# reading broke from those that it passed.
# Run it with the flow's router (OPENROAD_EXE of tools/tools.mk): the Tcl of
# the older build that the checks read with has no wire shape iterator.

source [file join [file dirname [info script]] read_layout.tcl]

set minimum [expr {[info exists ::env(EVB_MET4_REPORT_MIN)] ? $::env(EVB_MET4_REPORT_MIN) : 21.0}]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

proc met4_perimeter {net dbu} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    set total 0.0
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "met4"} {
            continue
        }
        set total [expr {$total + 2.0 * (([$shape xMax] - [$shape xMin]) + ([$shape yMax] - [$shape yMin])) / $dbu}]
    }
    return $total
}

set pins 0
set over 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set on_met4 0
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "met4"} {
                    set on_met4 1
                }
            }
        }
        if {!$on_met4} {
            continue
        }
        incr pins
        set perimeter [met4_perimeter [$iterm getNet] $dbu]
        if {$perimeter > $minimum} {
            incr over
            puts [format "met4: %s/%s net %s %.1f um" [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName] $perimeter]
        }
    }
}
puts [format "met4: %d memory input pins on metal 4, %d with more than %.1f um of metal 4 perimeter on their net" $pins $over $minimum]
if {$pins == 0} {
    puts "FAIL: no memory input pin on metal 4 found"
    exit 1
}
