# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set library sky130_fd_sc_hd

# Find the scan enable and make the shift data tie
set scan_en [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster ${library}__conb_1]
set tie [odb::dbInst_create $block $tie_master scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_lo]
[$tie findITerm LO] connect $tie_net

# Swap each flop for its scan twin of the same drive
set swapped [dict create]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp "^${library}__((?:df|edf)\[a-z\]+)_(\[0-9\]+)\$" $name -> kind drive]} {
        continue
    }
    set twin [$db findMaster ${library}__s${kind}_$drive]
    if {$twin eq "NULL"} {
        set twin [$db findMaster ${library}__s${kind}_1]
    }
    if {$twin eq "NULL"} {
        error "no scan twin for $name"
    }

    # Rebuild the instance on the scan master, since the pin lists differ
    set inst_name [$inst getName]
    $inst rename "${inst_name}__plain"
    set scan [odb::dbInst_create $block $twin $inst_name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$scan findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst

    [$scan findITerm SCE] connect $scan_en
    [$scan findITerm SCD] connect $tie_net
    dict incr swapped "$name -> [$twin getName]"
}

# Report the swap
set total 0
dict for {pair count} $swapped {
    puts [format "scan swap %-60s %6d" $pair $count]
    incr total $count
}
puts "scan swap: $total flops on scan_en, shift data tied low until stitching"
if {$total == 0} {
    error "scan swap found no flops"
}
