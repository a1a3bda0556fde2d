# Port buffers

# Keep the buffer that placement put on each port. Timing repair rebuilds
# logic around them and can otherwise take a few out.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
}
puts "port buffers: $kept kept from repair"
