# Port buffers

# Buffer the ports here and keep the buffers from later repair, which
# otherwise rebuilds logic around a few of them and takes them out. Every
# port needs a buffer of its own.
buffer_ports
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
