# ROUTER PATCHES IN THE WIRES
# The detailed router writes each net's wire as paths and vias with small patch rectangles (on M2 chiefly, where a
# via's pad alone would break an enclosure or minimum-area rule). OpenRCX rewrites every wire in memory as an
# ordered tree without them, so a database written after an extraction loses them (runs r10 to r12). A session
# that writes a routed database counts them when it reads it and again before it writes it.

# The count of patch rectangles over every net's wire.
proc count_patches {block} {
    set patches 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {1} {
            set op [$decoder next]
            if {$op == $odb::dbWireDecoder_END_DECODE} break
            if {$op == $odb::dbWireDecoder_RECT} {
                incr patches
            }
        }
    }
    return $patches
}
