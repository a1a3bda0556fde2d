# Placement regions and channel blockages

source [file join [file dirname [info script]] plan.tcl]
set plan [evb_plan]
set block [ord::get_db_block]
set dbu [plan_dbu]
lassign [dict get $plan core] core_lx core_ly core_ux core_uy
set halo $::env(EVB_MACRO_HALO)
set density $::env(EVB_REGION_DENSITY)
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# Macro boxes with their halo
set macro_boxes {}
foreach index {0 1 2 3 4 5 6 7} {
    lassign [plan_box [[plan_macro $index] getBBox]] lx ly ux uy
    lappend macro_boxes [list [expr {$lx - $halo}] [expr {$ly - $halo}] [expr {$ux + $halo}] [expr {$uy + $halo}]]
}

# Drop the macro placer's own keep-offs, which cover whole bands
foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] ne "NULL"} {
        puts "removing the macro placer's blockage at [plan_box [$blockage getBBox]]"
        odb::dbBlockage_destroy $blockage
    }
}

# Keep the placer out of the gaps between neighbouring memories
foreach {west east} [dict get $plan gap_pairs] {
    lassign [plan_box [[plan_macro $west] getBBox]] wlx wly wux wuy
    lassign [plan_box [[plan_macro $east] getBBox]] elx ely eux euy
    create_blockage -region [list $wux $wly $elx $wuy] -soft
    puts [format "soft blockage in the gap of memories %d and %d, %.2f um wide" $west $east [expr {$elx - $wux}]]
}

# Make a fence from boxes in microns
proc make_fence {name boxes insts} {
    set block [ord::get_db_block]
    set dbu [plan_dbu]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    foreach box $boxes {
        lassign $box lx ly ux uy
        odb::dbBox_create $region [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
            [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    set capacity 0.0
    foreach box $boxes {
        lassign $box lx ly ux uy
        set capacity [expr {$capacity + ($ux - $lx) * ($uy - $ly)}]
    }
    puts [format "fence %-10s %5d cells %8.0f um2 in %8.0f um2, %.0f%%" $name [llength $insts] \
        [plan_area $insts] $capacity [expr {100.0 * [plan_area $insts] / $capacity}]]
}

# Find the cells of each unit
set units [dict create apb {u_apb_regs. u_apb_reset_sync.}]
for {set g 0} {$g < 8} {incr g} {
    dict set units fifo$g [list "g_group\[$g\].u_ingress."]
}
set members [plan_units $units $::env(EVB_UNIT_GROW_PASSES)]

# Fence each input FIFO in the north band under its pins. A FIFO wider than
# its group's share of the band grows downwards instead. Fences under pins are
# sized at a lower density, because the port buffers join them after placement
# and repair grows their cells (0.64 to 0.76 at 0.50 in layout 9).
set port_density $::env(EVB_PORT_FENCE_DENSITY)
set fifo_height [expr {$row_height * round($::env(EVB_FIFO_HEIGHT) / $row_height)}]
set widest [expr {[dict get $plan group_pitch] - 2 * $halo}]
lassign [dict get $plan north_band] band_lx band_ly band_ux band_uy
set deepest [expr {$band_uy - $band_ly - 2 * $halo - $::env(EVB_FIFO_BAND_RESERVE)}]
set fifo_boxes {}
for {set g 0} {$g < 8} {incr g} {
    set insts [dict get $members fifo$g]
    set area [plan_area $insts]
    set height $fifo_height
    set width [expr {$area / ($port_density * $height)}]
    if {$width > $widest} {
        set width $widest
        set height [expr {min($deepest, $row_height * ceil($area / ($port_density * $width * $row_height)))}]
    }
    set center [lindex [dict get $plan group_x] $g]
    set box [list [expr {$center - $width / 2}] [expr {$core_uy - $height}] [expr {$center + $width / 2}] $core_uy]
    lappend fifo_boxes $box
    make_fence fifo$g [list $box] $insts
}

# Fence the arbiter head buffers at the top of the cluster's column, which lies
# between the FIFOs of groups 3 and 4 unless the column is the west end. Left
# free, they follow their FIFOs along the north band, and the grant loop then
# crosses the die twice in a cycle.
# Only their registers: with the logic around them the fence grows into a block
# on which all FIFO wiring converges.
set heads [dict get [plan_units [dict create heads {u_arbiter.g_head}] 0] heads]
lassign [dict get $plan column] column_lx column_ly column_ux column_uy
set left [expr {$column_lx + $halo}]
set right [expr {$column_ux - $halo}]
set height [expr {$row_height * ceil([plan_area $heads] / ($density * ($right - $left) * $row_height))}]
set heads_top [expr {$core_uy - $row_height * round($::env(EVB_HEADS_DROP) / $row_height)}]
make_fence heads [list [list $left [expr {$heads_top - $height}] $right $heads_top]] $heads

# Fence the output register at the west edge of the middle band
set output [plan_port_registers frame_*]
lassign [dict get $plan middle_band] band_lx band_ly band_ux band_uy
set rows [expr {floor(($band_uy - $band_ly - 2 * $halo) / $row_height) - 2}]
set height [expr {$rows * $row_height}]
set bottom [expr {$core_ly + $row_height * ceil((($band_ly + $band_uy - $height) / 2 - $core_ly) / $row_height)}]
set width [expr {max(10.0, [plan_area $output] / ($port_density * $height))}]
make_fence output [list [list $core_lx $bottom [expr {$core_lx + $width}] [expr {$bottom + $height}]]] $output

set middle [expr {($core_ly + $core_uy) / 2}]

# Fence the APB block in the east keep-out, over the span of its pins. Spread
# over the whole strip, its wires grow long; packed at the strip's edge, its
# logic crowds the corner of the middle band.
set apb_ports 0
foreach bterm [$block getBTerms] {
    if {[regexp {^(paddr|pwdata|prdata|psel|penable|pwrite|pready|pslverr|pclk|presetn)} [$bterm getName]]} {
        incr apb_ports
    }
}
set half [expr {$apb_ports * $::env(EVB_EAST_PIN_PITCH) / 2 + $::env(EVB_APB_MARGIN)}]
set strip [list [expr {$core_ux - $::env(EVB_EAST_KEEPOUT)}] [expr {$middle - $half}] $core_ux [expr {$middle + $half}]]
set apb_boxes [plan_subtract $strip [concat $macro_boxes $fifo_boxes]]
make_fence apb $apb_boxes [dict get $members apb]

# Keep all other logic out of the rest of the east keep-out. The blockages are
# soft, because the tap cells in them are fixed.
set keepout [list [expr {$core_ux - $::env(EVB_EAST_KEEPOUT)}] $core_ly $core_ux $core_uy]
foreach box [plan_subtract $keepout [concat $macro_boxes $fifo_boxes $apb_boxes]] {
    create_blockage -region $box -soft
    puts [format "soft blockage in the east keep-out at %.2f %.2f %.2f %.2f" {*}$box]
}

# Keep the placer out of the mouths of the bands beside the column, where the
# cluster's wiring turns into the bands
set mouth $::env(EVB_MOUTH_WIDTH)
if {$mouth > 0} {
    foreach band $::env(EVB_MOUTH_BANDS) {
        lassign [dict get $plan $band] band_lx band_ly band_ux band_uy
        set sides [list [list [expr {$column_lx - $mouth}] $band_ly $column_lx $band_uy] \
                       [list $column_ux $band_ly [expr {$column_ux + $mouth}] $band_uy]]
        foreach side $sides {
            foreach box [plan_subtract $side [concat $macro_boxes $fifo_boxes]] {
                create_blockage -region $box -soft
                puts [format "soft blockage in the mouth of the %s at %.2f %.2f %.2f %.2f" $band {*}$box]
            }
        }
    }
}
