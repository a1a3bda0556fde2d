# Read path fences beside the page memories

# Span of a memory pin bus in microns, from the placed pin shapes
proc read_pin_span {macro pattern} {
    set dbu [plan_dbu]
    set lx 1e12
    set ly 1e12
    set ux -1e12
    set uy -1e12
    foreach iterm [$macro getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} {
            continue
        }
        set box [$iterm getBBox]
        set lx [expr {min($lx, [$box xMin] / double($dbu))}]
        set ly [expr {min($ly, [$box yMin] / double($dbu))}]
        set ux [expr {max($ux, [$box xMax] / double($dbu))}]
        set uy [expr {max($uy, [$box yMax] / double($dbu))}]
    }
    if {$lx > $ux} {
        error "no pin $pattern on [plan_name $macro]"
    }
    return [list $lx $ly $ux $uy]
}

# Collect the logic in front of the registers' data inputs, back to the
# memory, a port or another register
proc read_input_cone {registers} {
    set cone [dict create]
    set front {}
    foreach register $registers {
        set pin [$register findITerm D]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
            lappend front [$pin getNet]
        }
    }
    for {set level 0} {$level < 16 && [llength $front] > 0} {incr level} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set driver [$iterm getInst]
                set master [$driver getMaster]
                if {[$master getType] ne "CORE" || [$master isSequential] || [dict exists $cone $driver]} {
                    continue
                }
                dict set cone $driver 1
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set front $next
    }
    return [dict keys $cone]
}

set read_density $::env(EVB_PORT_FENCE_DENSITY)

# Claim each memory's capture and check registers and the logic in front of
# the capture. A gate shared by two memories stays free.
set read_owner [dict create]
for {set index 0} {$index < 8} {incr index} {
    set prefix "g_page\[$index\].u_page_ram"
    set captures [plan_insts [list $prefix.capture]]
    set registers [concat $captures [plan_insts [list $prefix.check]]]
    if {[llength $registers] != 32} {
        error "memory $index has [llength $registers] capture and check registers, 32 expected"
    }
    dict set read_members $index $registers
    foreach inst [read_input_cone $captures] {
        dict lappend read_owner $inst $index
    }
}
dict for {inst owners} $read_owner {
    if {[llength [lsort -unique $owners]] == 1} {
        dict lappend read_members [lindex $owners 0] $inst
    }
}

# Fence each memory's capture in a strip along the half of its read data pins
# nearer the center column, on the band side of the halo, a whole number of
# rows deep. Strips over the whole span sent the checked words farther to the
# column, and global routing overflowed more at every placement density tried.
lassign [dict get $plan column] column_lx column_ly column_ux column_uy
set column_x [expr {($column_lx + $column_ux) / 2}]
for {set index 0} {$index < 8} {incr index} {
    set macro [plan_macro $index]
    set insts [dict get $read_members $index]
    lassign [plan_box [$macro getBBox]] macro_lx macro_ly macro_ux macro_uy
    lassign [read_pin_span $macro dout1*] lx ly ux uy
    if {($lx + $ux) / 2 < $column_x} {
        set lx [expr {($lx + $ux) / 2}]
    } else {
        set ux [expr {($lx + $ux) / 2}]
    }
    set depth [expr {$row_height * ceil([plan_area $insts] / ($read_density * ($ux - $lx) * $row_height))}]
    if {$index % 2 == 0} {
        set bottom [expr {$core_ly + $row_height * ceil(($macro_uy + $halo - $core_ly) / $row_height)}]
        set box [list $lx $bottom $ux [expr {$bottom + $depth}]]
    } else {
        set top [expr {$core_ly + $row_height * floor(($macro_ly - $halo - $core_ly) / $row_height)}]
        set box [list $lx [expr {$top - $depth}] $ux $top]
    }
    make_fence capture$index [list $box] $insts
}

# Fence each stack's read address copy in the middle band, beside the
# addr1[8:7] pins of both memories and near the side that holds the rest, so
# that every copy drives only the pins beside it. The fence starts at those
# pins and not at the side, so that the copies of the two inner stacks stay out
# of the middle band's mouths beside the column, where overflow gathers first.
# Sized at 0.40, such fences read 0.61 to 0.68 after repair while they also held
# copies of the tag and the word masks, so these take 0.25.
set read_density 0.25
lassign [dict get $plan middle_band] band_lx band_ly band_ux band_uy
for {set stack 0} {$stack < 4} {incr stack} {
    set insts [plan_insts [list "g_read\[$stack\].u_read_address."]]
    if {[llength $insts] < 9} {
        error "read address copy of stack $stack has [llength $insts] cells, at least 9 expected"
    }
    set north [plan_macro [expr {2 * $stack}]]
    lassign [plan_box [$north getBBox]] macro_lx macro_ly macro_ux macro_uy
    lassign [read_pin_span $north {addr1\[[78]\]}] pin_lx pin_ly pin_ux pin_uy
    set side [expr {abs($pin_lx - $macro_lx) < abs($macro_ux - $pin_ux) ? $macro_lx : $macro_ux}]
    set rows [expr {ceil(sqrt([plan_area $insts] / $read_density) / $row_height)}]
    set height [expr {$rows * $row_height}]
    set width [expr {[plan_area $insts] / ($read_density * $height)}]
    set bottom [expr {$core_ly + $row_height * round((($band_ly + $band_uy - $height) / 2 - $core_ly) / $row_height)}]
    if {$side == $macro_lx} {
        set box [list $pin_lx $bottom [expr {$pin_lx + $width}] [expr {$bottom + $height}]]
    } else {
        set box [list [expr {$pin_ux - $width}] $bottom $pin_ux [expr {$bottom + $height}]]
    }
    make_fence read$stack [list $box] $insts
}
