# Global routing setup

source [file join [file dirname [info script]] padding.tcl]

source [file join [file dirname [info script]] route_adjust.tcl]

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
