set failures 0

proc result {ok item detail} {
    global failures
    if {$ok} {
        puts "check_eco: pass $item: $detail"
    } else {
        puts "check_eco: FAIL $item: $detail"
        incr failures
    }
}

proc examples {items {count 4}} {
    if {![llength $items]} {
        return ""
    }
    return ": [string map {\\ {}} [join [lrange $items 0 [expr {$count - 1}]] {; }]]"
}

proc shape_count {shapes} {
    set total 0
    dict for {key count} $shapes {
        incr total $count
    }
    return $total
}

# INPUTS
foreach name {CHECK_BASE CHECK_DB} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)] || [file size $::env($name)] == 0} {
        puts "check_eco: FAIL $name does not name a database"
        error "check_eco: missing input"
    }
}

# DATABASE FACTS
# Each database is read, summarised and closed before the next one, so that only one is held at a time.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

proc next_on_chain {net} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [list port [string map {\\ {}} [$bterm getName]]]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && ![string match *_sync* [$inst getName]]} {
            return [list flop $inst]
        }
        if {$pin eq "A" && [string match BUF* $master] || $pin eq "D" && [string match DLL* $master]} {
            set found [next_on_chain [[$inst findITerm [expr {[string match DLL* $master] ? "Q" : "Y"}]] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

# CLOCK NETS AND THEIR WIRES
# The clock network is found from its sinks back to the ports: the net on every flop's or latch's CLK pin and on
# every macro clock pin, then the input net of each buffer, inverter or clock gate (CLK pin) that drives a net found,
# up to a port. (The masking stage finds its kept clock nets from the ports forwards, flow/clock_wires.tcl.) Each
# net's wire is written out as its decoded sequence of paths, points, vias, patches and pin connections, with layer,
# via, rule and pin names in place of ids, and as its encoded stream, so that the two databases compare shape by
# shape.
proc clock_sink_pins {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return [lmap term [$inst getITerms] {
            set pin [[$term getMTerm] getName]
            if {![regexp {^[rw]?clk$} $pin]} continue
            set term
        }]
    }
    if {[$master isSequential]} {
        set term [$inst findITerm CLK]
        return [expr {$term eq "NULL" ? {} : [list $term]}]
    }
    return {}
}

proc clock_network {block} {
    set nets {}
    set work {}
    foreach inst [$block getInsts] {
        foreach term [clock_sink_pins $inst] {
            if {[$term getNet] ne "NULL"} {
                lappend work [$term getNet]
            }
        }
    }
    while {[llength $work]} {
        set work [lassign $work net]
        if {[dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set input ""
        if {[regexp {^(BUF|HB|INV)} $master]} {
            set input A
        } elseif {[string match ICG* $master]} {
            set input CLK
        }
        if {$input ne "" && [[$inst findITerm $input] getNet] ne "NULL"} {
            lappend work [[$inst findITerm $input] getNet]
        }
    }
    return $nets
}

proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set shapes {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_SHORT ||
            $op == $odb::dbWireDecoder_VWIRE} {
            lappend shapes "path [[$decoder getLayer] getName] [$decoder getWireType]"
        } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
            lappend shapes "junction [[$decoder getLayer] getName] [$decoder getJunctionValue]"
        } elseif {$op == $odb::dbWireDecoder_POINT} {
            lappend shapes "point [$decoder getPoint]"
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            lappend shapes "point_ext [$decoder getPoint_ext]"
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            lappend shapes "via [[$decoder getVia] getName]"
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            lappend shapes "via [[$decoder getTechVia] getName]"
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            lappend shapes rect
        } elseif {$op == $odb::dbWireDecoder_ITERM} {
            set term [$decoder getITerm]
            lappend shapes "pin [[$term getInst] getName]/[[$term getMTerm] getName]"
        } elseif {$op == $odb::dbWireDecoder_BTERM} {
            lappend shapes "port [[$decoder getBTerm] getName]"
        } elseif {$op == $odb::dbWireDecoder_RULE} {
            lappend shapes "rule [[$decoder getRule] getName]"
        } else {
            error "check_eco: wire of [$net getName] has opcode $op, which the check does not read"
        }
    }

    # The decoder gives a patch's offsets only through reference arguments, so the encoded stream is compared too.
    # Layer, via and rule ids are the technology's, the same in both databases.
    set encoded {}
    # length is the number of entries; count, the number of shapes, would stop part of the way.
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend encoded "[$wire getOpcode $index]:[$wire getData $index]"
    }
    lappend shapes "encoded [join $encoded { }]"
    return $shapes
}

proc collect {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    if {$block eq "NULL"} {
        error "check_eco: $path holds no block"
    }

    # Cells, with fill, decap and taps left out
    set units [$block getDbUnitsPerMicron]
    set cells {}
    set macros {}
    set clocks {}
    set scan_flops {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        if {[regexp {^(FILLER|DECAP|TAPCELL)} $master_name]} {
            continue
        }
        set name [$inst getName]
        set sequential [expr {[$master isSequential] && ![$master isBlock]}]
        dict set cells $name [list $master_name {*}[$inst getLocation] [$inst getOrient] $sequential]
        if {[$master isBlock]} {
            lassign [$inst getLocation] x y
            dict set macros $name [format "%s at (%.3f, %.3f) %s" $master_name [expr {double($x) / $units}] \
                                       [expr {double($y) / $units}] [$inst getOrient]]
        }
        if {$sequential} {
            set clock_pin [$inst findITerm CLK]
            if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
                dict set clocks $name [driver_of [$clock_pin getNet]]
            }
        }
        if {[string match SDFH* $master_name] && ![string match *_sync* $name]} {
            dict set scan_flops $name 1
        }
    }

    # Supply shapes on M8 and M9, vias that land on them included
    set supply {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                    if {"M8" in $layers || "M9" in $layers} {
                        dict incr supply "[$net getName] via [$via getName] $corners"
                    }
                } elseif {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in {M8 M9}} {
                    dict incr supply "[$net getName] [[$box getTechLayer] getName] $corners"
                }
            }
        }
    }

    # Scan chains from each scan_in
    set lengths {}
    set chained {}
    set breaks {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        if {$bterm eq "NULL"} {
            set bterm [$block findBTerm "scan_in\\\[$chain\\\]"]
        }
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            lappend breaks "scan_in\[$chain\] drives nothing"
            lappend lengths 0
            continue
        }
        set net [$bterm getNet]
        set length 0
        while {[set step [next_on_chain $net]] ne "" && [lindex $step 0] eq "flop" && $length <= [dict size $scan_flops]} {
            set flop [lindex $step 1]
            dict set chained [$flop getName] 1
            incr length
            set net [[$flop findITerm QN] getNet]
        }
        if {$step eq "" || [lindex $step 1] ne "scan_out\[$chain\]"} {
            lappend breaks "chain $chain stops after $length flops"
        }
        lappend lengths $length
    }
    set unchained [llength [lmap name [dict keys $scan_flops] {
        if {[dict exists $chained $name]} continue
        set name
    }]]

    # Clock nets: each one's sinks and wire
    set clock_wires {}
    dict for {name net} [clock_network $block] {
        set sinks [lmap term [$net getITerms] {[$term getInst] getName}]
        dict set clock_wires $name [list $sinks [wire_shapes $net]]
    }

    odb::dbDatabase_destroy $db
    return [dict create cells $cells macros $macros clocks $clocks supply $supply lengths $lengths breaks $breaks \
                unchained $unchained clock_wires $clock_wires]
}

set base [collect $::env(CHECK_BASE)]
puts "check_eco: base $::env(CHECK_BASE), [dict size [dict get $base cells]] cells"
set revision [collect $::env(CHECK_DB)]
puts "check_eco: revision $::env(CHECK_DB), [dict size [dict get $revision cells]] cells"

# MACROS
set base_macros [dict get $base macros]
set macro_changes {}
dict for {name place} $base_macros {
    if {![dict exists $revision macros $name]} {
        lappend macro_changes "$name removed"
    } elseif {[dict get $revision macros $name] ne $place} {
        lappend macro_changes "$name was $place, is [dict get $revision macros $name]"
    }
}
foreach name [dict keys [dict get $revision macros]] {
    if {![dict exists $base_macros $name]} {
        lappend macro_changes "$name added"
    }
}
result [expr {[dict size $base_macros] > 0 && ![llength $macro_changes]}] macros \
    "[dict size $base_macros] in the base, [llength $macro_changes] changed[examples $macro_changes]"

# SUPPLY MESH
# Shapes are compared as a multiset, so a strap that is cut in two or doubled shows up too.
set base_supply [dict get $base supply]
set revision_supply [dict get $revision supply]
set supply_changes {}
foreach key [lsort -unique [concat [dict keys $base_supply] [dict keys $revision_supply]]] {
    set was [expr {[dict exists $base_supply $key] ? [dict get $base_supply $key] : 0}]
    set now [expr {[dict exists $revision_supply $key] ? [dict get $revision_supply $key] : 0}]
    if {$was != $now} {
        lappend supply_changes "$key ($was, now $now)"
    }
}
result [expr {[dict size $base_supply] > 0 && ![llength $supply_changes]}] supply \
    "M8/M9 shapes [shape_count $base_supply] in the base, [shape_count $revision_supply] in the revision,\
     [llength $supply_changes] differ[examples $supply_changes]"

# SCAN CHAINS
set lengths [dict get $revision lengths]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
set breaks [dict get $revision breaks]
result [expr {$spread <= 1 && ![llength $breaks] && [dict get $revision unchained] == 0}] chains \
    "lengths $lengths (base [dict get $base lengths]), [dict get $revision unchained] scan flops off the chains[examples $breaks]"

# CELLS MOVED, ADDED AND REMOVED
set base_cells [dict get $base cells]
set revision_cells [dict get $revision cells]
set moved {}
set removed 0
dict for {name cell} $base_cells {
    if {![dict exists $revision_cells $name]} {
        incr removed
    } elseif {[lrange [dict get $revision_cells $name] 1 3] ne [lrange $cell 1 3]} {
        lappend moved $name
    }
}
set added {}
set added_flops {}
dict for {name cell} $revision_cells {
    if {![dict exists $base_cells $name]} {
        lappend added $name
        if {[lindex $cell 4]} {
            lappend added_flops $name
        }
    }
}
result [expr {[llength $moved] <= 300}] moved "[llength $moved] existing cells moved, at most 300[examples $moved]"
puts "check_eco: added [expr {[llength $added] - [llength $added_flops]}] cells and [llength $added_flops] flops\
      (planned about 130 gates and 7 flops), removed $removed"
if {[llength $added_flops]} {
    puts "check_eco: new flops[examples $added_flops 8]"
}

# NEW FLOPS ON EXISTING CLOCK LEAVES
set off_leaves {}
foreach name $added_flops {
    set leaf [expr {[dict exists $revision clocks $name] ? [dict get $revision clocks $name] : ""}]
    if {$leaf eq "" || ![dict exists $base_cells $leaf]} {
        lappend off_leaves "$name on [expr {$leaf eq "" ? "no driver" : $leaf}]"
    }
}
result [expr {![llength $off_leaves]}] leaves \
    "[llength $added_flops] new flops, [llength $off_leaves] not on a clock driver of the base[examples $off_leaves]"

# CLOCK WIRES
# Every clock net of the base keeps its wire in the revision, shape for shape, but for the leaves that gain a new
# flop and have another wire, which are listed. A clock net that the revision adds, loses or leaves without a wire fails.
set base_clock_wires [dict get $base clock_wires]
set revision_clock_wires [dict get $revision clock_wires]
set same 0
set gaining {}
set clock_changes {}
dict for {name entry} $base_clock_wires {
    lassign $entry base_sinks base_shapes
    if {![dict exists $revision_clock_wires $name]} {
        lappend clock_changes "$name is no clock net of the revision"
        continue
    }
    lassign [dict get $revision_clock_wires $name] sinks shapes
    set new_flops {}
    foreach sink $sinks {
        if {$sink in $added_flops} {
            lappend new_flops $sink
        }
    }
    # Every net is compared, so that a leaf whose registers were only renamed (new to the check by name) counts as
    # kept when its wire is the base's; only a leaf whose wire differs may claim its new flops.
    if {![llength $shapes]} {
        lappend clock_changes "$name has no wire"
    } elseif {$shapes eq $base_shapes} {
        incr same
    } elseif {[llength $new_flops]} {
        lappend gaining "$name ([llength $new_flops] new: [join $new_flops {, }])"
    } else {
        lappend clock_changes "$name changed ([llength $base_shapes] shapes in the base, [llength $shapes] now)"
    }
}
foreach name [dict keys $revision_clock_wires] {
    if {![dict exists $base_clock_wires $name]} {
        lappend clock_changes "$name is a new clock net"
    }
}
result [expr {$same > 0 && ![llength $clock_changes]}] clock_wires \
    "[dict size $base_clock_wires] clock nets in the base, $same with the same wire, [llength $gaining] leaves routed\
     again for new flops, [llength $clock_changes] changed[examples $clock_changes]"
foreach leaf $gaining {
    puts "check_eco: clock leaf routed again: [string map {\\ {}} $leaf]"
}

if {$failures} {
    error "check_eco: $failures checks failed"
}
puts "check_eco: pass"
