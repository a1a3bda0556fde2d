# Picture of a layout

source [file join [file dirname [info script]] read_layout.tcl]

# Show cells, memories, pins and the grid; hide signal wires, and the clock unless asked
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible [expr {[info exists ::env(LAYOUT_PICTURE_CLOCK)] && $::env(LAYOUT_PICTURE_CLOCK)}]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::fit

# Save it 2400 pixels wide, or as wide as asked
set width 2400
if {[info exists ::env(LAYOUT_PICTURE_WIDTH)]} {
    set width $::env(LAYOUT_PICTURE_WIDTH)
}
lassign [plan_box [[ord::get_db_block] getDieArea]] lx ly ux uy
save_image -area [list $lx $ly $ux $uy] -width $width $::env(LAYOUT_PICTURE)
puts "picture: $::env(LAYOUT_PICTURE)"
exit
