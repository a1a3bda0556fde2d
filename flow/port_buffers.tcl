# Port buffers

# Keep the buffer that placement put on each port, beside its pin. Timing
# repair rebuilds logic around them and can otherwise take a few out. Placement
# draws each buffer towards the logic it serves, and the fences under the
# north, west and east pins keep other cells out, so a buffer could end a few
# hundred microns from its pin with the pin's wire left to it alone: in the
# first layout of the 4,100 um outline, APB and link outputs read up to 2.4 ns
# of slew at the slow corner. Each buffer now joins the fence of the logic
# that it serves and stands at its pin, and output buffers drive with buf_4.
set block [ord::get_db_block]
set core [$block getCoreArea]
set output_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set kept 0
set grouped 0

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} {
            continue
        }

        # Size output buffers for the pin's wire and load
        if {[$bterm getIoType] eq "OUTPUT" && [[$inst getMaster] getWidth] < [$output_master getWidth]} {
            $inst setDoNotTouch 0
            $inst swapMaster $output_master
        }

        # Place the buffer at its pin, inside the core
        set pin_box [$bterm getBBox]
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - $height / 2}]
        set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
        set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        incr kept

        # Join the fence of the logic on the buffer's other side, where that
        # fence holds the pin
        set inner "NULL"
        foreach pin [$inst getITerms] {
            if {[$pin getSigType] eq "SIGNAL" && [$pin getNet] ne "NULL" && [$pin getNet] ne $net} {
                set inner [$pin getNet]
            }
        }
        if {$inner eq "NULL" || [$inst getGroup] ne "NULL"} {
            continue
        }
        foreach other [$inner getITerms] {
            set group [[$other getInst] getGroup]
            if {[$other getInst] eq $inst || $group eq "NULL" || [$group getRegion] eq "NULL"} {
                continue
            }
            set holds 0
            foreach box [[$group getRegion] getBoundaries] {
                if {$x >= [$box xMin] && $x + $width <= [$box xMax] && $y >= [$box yMin] && $y + $height <= [$box yMax]} {
                    set holds 1
                }
            }
            if {$holds} {
                $group addInst $inst
                incr grouped
            }
            break
        }
    }
}
puts "port buffers: $kept placed at their pins and kept from repair, $grouped joined a fence"
