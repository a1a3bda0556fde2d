# Global routing setup

source [file join [file dirname [info script]] padding.tcl]

# Reserve less of each layer than the platform does. The bands between the
# memory rows carry all horizontal wiring across the block, and met1 and met2
# keep the larger share for pin access.
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3-met5 0.1

# Drop the fences. They have placed their units, and the antenna repair and
# the routed repair must be able to put diodes and buffers beside any pin:
# inside the APB fence, and beside memory pins that face it, no new cell could
# stand, and 7 of 9 nets over an antenna ratio were left unrepaired.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
