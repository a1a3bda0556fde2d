# Detailed routing setup

source [file join [file dirname [info script]] pin_contacts.tcl]

# Read the hole-area rules of met3 to met5, which the technology LEF lacks.
# Without them the router can close a hole under the deck's limit with one
# net's own jog and via pad.
source $::env(EVB_HOLE_RULES_TCL)
