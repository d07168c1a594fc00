# SPECIAL COPIES FOR THE DETAILED ROUTE
# The detailed router takes a net with a wire and no guide as a net with an initial route: where such a net has a
# marker it rips it up and routes it again inside guides made around its pins, which broke 235 kept clock nets in run
# r25m (DRT-0206). Wires of type FIXED it does not rip up, but it does not keep clear of them either: in run r26m it
# laid two signal nets on kept M2 segments and left no marker (the sign-off's lvs found the shorts), and again when
# those nets alone were routed once more. Its pin access and its routing treat only the shapes of special nets
# (the power grid, the rails) as fixed obstructions. So for the detailed route each kept clock net becomes a special
# net: its wire is taken off the net and kept aside, and the net gets special wires with the same shapes (each
# segment's rectangle with its end extensions, each via at its place, each patch rectangle of the router's). After
# the route the special wires are destroyed, the net is made a signal net again, and the kept wire is put back,
# unchanged in every opcode (scripts/check_eco.tcl compares it with the base's).

# The decoded entries of a wire, for the patch rectangles and their origins.
proc wire_ops {wire} {
    # The decoder gives a patch rectangle's offsets only through reference arguments, which the Tcl interface cannot
    # pass, so they are read from the encoded stream: a RECT entry (opcode 14 under the mask 0x1f) holds the first
    # offset, and the next three entries the others.
    set rects {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 0x1f) == 14} {
            lappend rects [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                               [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
        }
    }
    set dec [odb::new_dbWireDecoder]
    $dec begin $wire
    set ops {}
    while {1} {
        set op [$dec next]
        switch $op {
            0 { lappend ops [list path [$dec getLayer]] }
            1 { lappend ops [list junction [$dec getJunctionValue] [$dec getLayer]] }
            2 { lappend ops [list short [$dec getJunctionValue] [$dec getLayer]] }
            3 { lappend ops [list vwire [$dec getJunctionValue] [$dec getLayer]] }
            4 { lappend ops [list point [$dec getJunctionId] {*}[$dec getPoint]] }
            5 { lappend ops [list pointx [$dec getJunctionId] {*}[$dec getPoint_ext]] }
            6 { lappend ops [list via [$dec getJunctionId] [$dec getVia]] }
            7 { lappend ops [list techvia [$dec getJunctionId] [$dec getTechVia]] }
            8 {
                if {![llength $rects]} {
                    odb::delete_dbWireDecoder $dec
                    error "clock_wires: the wire of [[$wire getNet] getName] has more patches than RECT entries"
                }
                set rects [lassign $rects rect]
                lappend ops [list rect {*}$rect]
            }
            9 { lappend ops [list iterm [$dec getITerm]] }
            10 { lappend ops [list bterm [$dec getBTerm]] }
            12 break
            default {
                odb::delete_dbWireDecoder $dec
                error "clock_wires: opcode $op in the wire of [[$wire getNet] getName] has no decoding here"
            }
        }
    }
    odb::delete_dbWireDecoder $dec
    if {[llength $rects]} {
        error "clock_wires: the wire of [[$wire getNet] getName] has [llength $rects] RECT entries left undecoded"
    }
    return $ops
}

# The shapes of a wire: {rect LAYER X1 Y1 X2 Y2} for each segment and patch, {via VIA X Y} for each via (a tech via or
# a block via object). Segments and vias come from the path iterator, which gives each segment's rectangle with its
# end extensions and each via's origin; it skips the patches, whose rectangles are the offsets of a RECT entry from
# the point before it, on the layer of its path.
proc wire_shapes {wire} {
    set shapes {}
    set pitr [odb::new_dbWirePathItr]
    set path [odb::dbWirePath]
    set pshape [odb::new_dbWirePathShape]
    $pitr begin $wire
    while {[$pitr getNextPath $path]} {
        while {[$pitr getNextShape $pshape]} {
            set shape [$pshape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                if {$via eq "NULL"} {
                    error "clock_wires: a via of [[$wire getNet] getName] has no via definition"
                }
                set point [$pshape cget -point]
                lappend shapes [list via $via [$point x] [$point y]]
            } else {
                set box [$shape getBox]
                lappend shapes [list rect [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    odb::delete_dbWirePathItr $pitr
    odb::delete_dbWirePathShape $pshape
    set layer ""
    set x ""
    set after_via 0
    foreach op [wire_ops $wire] {
        set args [lassign $op kind]
        switch $kind {
            path - junction - short - vwire { set layer [lindex $args end]; set after_via 0 }
            point - pointx { lassign $args id x y }
            via - techvia { set after_via 1 }
            rect {
                if {$layer eq "" || $x eq "" || $after_via} {
                    error "clock_wires: a patch of [[$wire getNet] getName] has no layer or origin of its own"
                }
                lassign $args x1 y1 x2 y2
                lappend shapes [list rect $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
            }
        }
    }
    return $shapes
}

# The router reads a special rectangle as a segment whose width is an even side of it, and stops (DRT-0102) on one
# whose sides are both odd: such a rectangle is given as two that overlap, each one unit narrower. Returns the count
# of rectangles and vias written.
proc add_special_shapes {net shapes} {
    set swire [odb::dbSWire_create $net ROUTED]
    set count 0
    foreach shape $shapes {
        set args [lassign $shape kind]
        if {$kind eq "via"} {
            lassign $args via x y
            odb::dbSBox_create $swire $via $x $y COREWIRE
            incr count
            continue
        }
        lassign $args layer x1 y1 x2 y2
        if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
            odb::dbSBox_create $swire $layer $x1 $y1 [expr {$x2 - 1}] $y2 COREWIRE
            odb::dbSBox_create $swire $layer [expr {$x1 + 1}] $y1 $x2 $y2 COREWIRE
            incr count 2
        } else {
            odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE
            incr count
        }
    }
    return $count
}

# Returns a dict from net name to the kept wire; the count of special shapes is in ::clock_special_shapes.
proc special_copies {kept} {
    set originals {}
    set ::clock_special_shapes 0
    dict for {name net} $kept {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            error "clock_wires: kept clock net $name has no wire"
        }
        if {[$net isSpecial] || [llength [$net getSWires]]} {
            error "clock_wires: kept clock net $name is special already"
        }
        set shapes [wire_shapes $wire]
        $wire detach
        dict set originals $name $wire
        incr ::clock_special_shapes [add_special_shapes $net $shapes]
        $net setSpecial
    }
    return $originals
}

proc restore_originals {kept originals} {
    dict for {name wire} $originals {
        set net [dict get $kept $name]
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        if {[$net getWire] ne "NULL"} {
            error "clock_wires: the router gave kept clock net $name a wire of its own"
        }
        $wire attach $net
    }
}
