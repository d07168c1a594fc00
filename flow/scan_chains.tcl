# SCAN CHAINS
# Eight chains within one flop of each other, stitched by location on the globally placed design. The hclk flops
# lead chain 7 and pass to its core flops through a lockup latch. Synchroniser stages stay out of the chains.
set block [ord::get_db_block]
set db [ord::get_db]

proc clock_port {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            set input [$driver findITerm CLK]
            if {$input eq "NULL"} {
                set input [$driver findITerm A]
            }
            return [clock_port [$input getNet]]
        }
    }
    return ""
}

set core_flops {}
set bus_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match *_sync* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    switch [clock_port [[$inst findITerm CLK] getNet]] {
        core_clk { lappend core_flops $entry }
        hclk { lappend bus_flops $entry }
        default { error "scan: [$inst getName] has no clock from a port" }
    }
}

# Flops in 2 um bands, alternately west to east and east to west, so each hop is short.
proc snake {flops} {
    set band 2000
    set keyed {}
    foreach entry $flops {
        lassign $entry inst x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $entry]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Within a strip the flops are taken one clock net at a time, the nets in a snake over their centroids in 10 um
# bands. Neighbours on one chain then mostly share a clock gate, since a shift path between two gated branches
# carried their whole skew (about 18,850 hold buffers after the tree of run r06 with flops in plain location order).
proc snake_by_clock {flops} {
    set groups {}
    foreach entry $flops {
        dict lappend groups [[[lindex $entry 0] findITerm CLK] getNet] $entry
    }
    set band [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed {}
    dict for {net members} $groups {
        set x 0.0
        set y 0.0
        foreach entry $members {
            set x [expr {$x + [lindex $entry 1]}]
            set y [expr {$y + [lindex $entry 2]}]
        }
        set row [expr {int($y / [llength $members] / $band)}]
        set column [expr {$x / [llength $members]}]
        lappend keyed [list $row [expr {$row % 2 ? -$column : $column}] $members]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered {*}[snake [lindex $item 2]]
    }
    return $ordered
}

# Core flops are cut into vertical strips by x, one for each chain.
set total [expr {[llength $core_flops] + [llength $bus_flops]}]
set core_flops [lsort -integer -index 1 $core_flops]
set start 0
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
    set length [expr {$total / 8 + ($chain < $total % 8)}]
    if {$chain == 7} {
        set length [expr {$length - [llength $bus_flops]}]
    }
    lappend chains [snake_by_clock [lrange $core_flops $start [expr {$start + $length - 1}]]]
    incr start $length
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [[ord::get_db_block] findBTerm [string map {[ \\[ ] \\]} $name]]
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc link {net inst} {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
}

for {set chain 0} {$chain < 8} {incr chain} {
    set previous [port_net "scan_in\[$chain\]"]
    if {$chain == 7} {
        foreach entry [snake $bus_flops] {
            link $previous [lindex $entry 0]
            set previous [output_net [lindex $entry 0] QN]
        }
        set lockup [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] scan_lockup_7]
        [$lockup findITerm D] connect $previous
        [$lockup findITerm CLK] connect [port_net hclk]
        set last [lindex $bus_flops end 0]
        set box [$last getBBox]
        $lockup setLocation [$box xMin] [$box yMin]
        $lockup setPlacementStatus PLACED
        set previous [output_net $lockup Q]
    }
    foreach entry [lindex $chains $chain] {
        link $previous [lindex $entry 0]
        set previous [output_net [lindex $entry 0] QN]
    }

    # The scan output leaves its tie cell for the chain's last flop.
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL"} {
        set bterm [$block findBTerm "scan_out\\\[$chain\\\]"]
    }
    set tie [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    if {$tie ne "NULL" && ![llength [$tie getBTerms]] && [llength [$tie getITerms]] == 1} {
        set driver [[lindex [$tie getITerms] 0] getInst]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tie
    }
    puts "scan: chain $chain has [expr {[llength [lindex $chains $chain]] + ($chain == 7 ? [llength $bus_flops] : 0)}] flops"
}
