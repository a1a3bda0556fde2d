# Pin contact obstructions

# Add each cell contact under a met1 pin to its master as an mcon obstruction.
# The kit's abstracts leave these contacts out, so the router dropped li1-met1
# vias 0.125 um beside them, and the two cuts merged into one mcon of 0.295 um.
set db [ord::get_db]
set mcon [[$db getTech] findLayer mcon]
set scale [expr {[[$db getTech] getDbUnitsPerMicron] / 1000.0}]
set added 0
set listed 0
set contacts [open $::env(EVB_PIN_CONTACTS)]
while {[gets $contacts line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    if {[llength $line] != 5} {
        error "pin contacts: line not read: $line"
    }
    lassign $line name xmin ymin xmax ymax
    incr listed
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        continue
    }
    set box [lmap value [list $xmin $ymin $xmax $ymax] {expr {round($value * $scale)}}]

    # Skip contacts that an earlier stage has already added
    set present 0
    foreach obstruction [$master getObstructions] {
        if {[[$obstruction getTechLayer] getName] eq "mcon" &&
            [list [$obstruction xMin] [$obstruction yMin] [$obstruction xMax] [$obstruction yMax]] eq $box} {
            set present 1
            break
        }
    }
    if {!$present} {
        odb::dbBox_create $master $mcon {*}$box
        incr added
    }
}
close $contacts
if {$listed == 0} {
    error "pin contacts: $::env(EVB_PIN_CONTACTS) lists no contacts"
}
puts "pin contacts: $added mcon obstructions added"
