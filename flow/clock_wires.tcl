# CLOCK NETS OF THE FROZEN TREE
# After netlist freeze the clock tree stays frozen (requirements, change after netlist freeze), so the masking
# revision keeps the base's wire on every core_clk and hclk net and routes again only the leaves that gain one of
# its new flops. The clock nets are found from the two clock ports forwards: a net is a clock net if a port drives
# it, or if it is the output of a buffer or inverter whose input is a clock net, or the gated output (GCLK) of a
# clock gate whose CLK pin is on one. Flop and macro clock pins end the walk.
#
# scripts/check_eco.tcl finds the same nets from the other end (from every flop and macro clock pin back to a port)
# and compares their wires with the base's, so that a net missed here shows up there.

# Returns a dict from net name to net, for every clock net of the block.
proc clock_nets {block} {
    set found {}
    set work {}
    foreach port {core_clk hclk} {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "clock_wires: port $port drives no net"
        }
        lappend work [$bterm getNet]
    }
    while {[llength $work]} {
        set work [lassign $work net]
        if {[dict exists $found [$net getName]]} continue
        dict set found [$net getName] $net
        foreach term [$net getITerms] {
            if {[[$term getMTerm] getIoType] ne "INPUT"} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            set pin [[$term getMTerm] getName]
            set output ""
            if {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
                set output Y
            } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                set output GCLK
            }
            if {$output eq ""} continue
            set out_term [$inst findITerm $output]
            if {$out_term eq "NULL"} {
                error "clock_wires: $master [$inst getName] has no pin $output"
            }
            if {[$out_term getNet] ne "NULL"} {
                lappend work [$out_term getNet]
            }
        }
    }
    return $found
}

# The clock nets that keep their wires: every clock net with a wire, less those with a pin on an instance named in
# the dict `new` (the revision's new cells), which are routed again. Returns a dict with the keys kept (net name to
# net) and rerouted (net name to the new instances on it).
proc kept_clock_nets {block new} {
    set kept {}
    set rerouted {}
    dict for {name net} [clock_nets $block] {
        set gains {}
        foreach term [$net getITerms] {
            set inst_name [[$term getInst] getName]
            if {[dict exists $new $inst_name]} {
                lappend gains $inst_name
            }
        }
        if {[llength $gains]} {
            dict set rerouted $name $gains
        } elseif {[$net getWire] ne "NULL"} {
            dict set kept $name $net
        }
    }
    return [dict create kept $kept rerouted $rerouted]
}

# Every signal net loses its wire except the kept clock nets; returns the count of wires destroyed.
proc unroute_all_but {block kept} {
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[dict exists $kept [$net getName]]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    return $destroyed
}

# The global router routes only nets without a wire and counts no demand from the kept wires, so the signal guides
# would take room that the clock wires hold. Each kept wire is therefore taken off its net for the global route, so
# that the router routes the clock nets too and counts their demand, and put back afterwards. Returns a dict from
# net name to wire.
proc detach_kept_wires {kept} {
    set wires {}
    dict for {name net} $kept {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            error "clock_wires: kept clock net $name has no wire"
        }
        $wire detach
        dict set wires $name $wire
    }
    return $wires
}

proc attach_kept_wires {kept wires} {
    dict for {name wire} $wires {
        set net [dict get $kept $name]
        if {[$net getWire] ne "NULL"} {
            error "clock_wires: kept clock net $name has a wire of its own before its kept wire is put back"
        }
        $wire attach $net
    }
}

# After the global route the kept clock nets lose their guides, so that the detailed router routes every other net
# among their wires and leaves them as they are (flow/eco_route.tcl checks both).
proc clear_kept_guides {kept} {
    dict for {name net} $kept {
        $net clearGuides
    }
}

# Each instance on a kept clock net, with its cell and place, so that a stage can show that none of them changed
# under the kept wires. A threshold swap keeps the cell's layout and pins, so the cell is named without its flavour.
proc clock_cell_place {inst} {
    regsub {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] {} cell
    return [list $cell {*}[$inst getLocation] [$inst getOrient]]
}

proc clock_net_cells {kept} {
    set cells {}
    dict for {name net} $kept {
        foreach term [$net getITerms] {
            set inst [$term getInst]
            dict set cells [$inst getName] [clock_cell_place $inst]
        }
    }
    return $cells
}

proc check_clock_net_cells {block cells stage} {
    set changed {}
    dict for {name place} $cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend changed "$name removed"
        } elseif {[clock_cell_place $inst] ne $place} {
            lappend changed "$name was $place, is [clock_cell_place $inst]"
        }
    }
    if {[llength $changed]} {
        error "clock_wires: [llength $changed] cells under kept clock wires changed $stage: [lrange $changed 0 4]"
    }
}
