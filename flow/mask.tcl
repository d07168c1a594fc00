source flow/corners.tcl
source flow/rvt.tcl
set start [expr {[info exists ::env(MASK_START)] ? $::env(MASK_START) : "build/flow/11_eco_fix.odb"}]
set patch [expr {[info exists ::env(MASK_PATCH)] ? $::env(MASK_PATCH) : "build/eco/flow/patch.tcl"}]
read_stage $start
# The base's hold swaps leave RVT cells in its database.
read_rvt
read_constraints_after_tree
set db [ord::get_db]
set block [ord::get_db_block]

# PARASITICS OF THE BASE WIRES
# The base's wires are extracted; the nets that the patch makes or changes are estimated before the repair (see
# REPAIR). A trial run can leave out the repair, and with it the extracted file.
#
# The extraction runs in a session of its own (flow/mask_spef.tcl), which writes no database. It rewrites every
# wire in memory as an ordered tree without the router's patches (see flow/eco_route.tcl), and this stage keeps the
# base's clock wires: extracted here, in run r25m, they went to the detailed route as ordered trees, whose paths
# climb and then fall through vias, and the router's reader, which takes a via's new layer from the layer that its
# path started on, put seven trunk nets' segments on the wrong layers and found them unconnected (DRT-0206).
set repair [expr {![info exists ::env(MASK_NO_REPAIR)]}]
file mkdir build/eco/flow/eco build/eco/flow/reports
if {$repair} {
    if {![file exists build/eco/flow/eco/start.spef]} {
        error "mask: build/eco/flow/eco/start.spef is missing (flow/mask_spef.tcl writes it)"
    }
    # The file is read into both corners (see flow/eco.tcl, PARASITICS OF THE ROUTED WIRES).
    foreach corner {slow fast} {
        read_spef -corner $corner build/eco/flow/eco/start.spef
    }
    puts "mask: before, [corner_summary mask_before]"
}

remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# PATCH COMMANDS
proc mask_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
        error "mask: no instance $name"
    }
    return $inst
}

proc mask_net {} {
    global mask_count mask_nets
    incr mask_count
    set net [odb::dbNet_create [ord::get_db_block] mask_net_$mask_count]
    dict set mask_nets [$net getName] 1
    return $net
}

proc mask_pin_net {inst pin} {
    global mask_nets
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [mask_net]
        $term connect $net
    }
    dict set mask_nets [$net getName] 1
    return $net
}

proc mask_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
    }
    return [$bterm getNet]
}

proc mask_new_inst {master name} {
    global mask_added
    set master [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} {
        error "mask: cannot make $name"
    }
    dict set mask_added [$inst getName] 1
    return $inst
}

proc mask_cell {master pins} {
    global mask_count
    incr mask_count
    set inst [mask_new_inst $master mask_cell_$mask_count]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
}

proc mask_tie {value} {
    global mask_count
    incr mask_count
    set inst [mask_new_inst [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}] mask_tie_$mask_count]
    set net [mask_net]
    [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
    return $net
}

proc mask_flop {master name clock} {
    global mask_flops
    set inst [mask_new_inst $master [string map {[ \\[ ] \\]} $name]]
    lappend mask_flops [list [$inst getName] $clock]
}

proc mask_connect {name pin net} {
    global mask_touched mask_old mask_added
    set inst [mask_inst $name]
    set term [$inst findITerm $pin]
    set old [$term getNet]
    if {$old ne "NULL"} {
        $term disconnect
        lappend mask_old [$old getName]
    }
    $term connect $net
    if {![dict exists $mask_added [$inst getName]]} {
        dict set mask_touched [$inst getName] 1
    }
}

proc mask_port {name net} {
    global mask_old
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
    }
    lappend mask_old [[$bterm getNet] getName]
    $bterm disconnect
    $bterm connect $net
}

# A gate whose every load was moved to a new cone is removed, then the gates that fed only it, and so on. Repair
# buffers in front of a changed pin go the same way.
proc mask_remove_dead {} {
    global mask_old mask_removed mask_added
    set block [ord::get_db_block]
    set work $mask_old
    while {[llength $work]} {
        set work [lassign $work name]
        set net [$block findNet $name]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set driver NULL
        set loads 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            } else {
                incr loads
            }
        }
        if {$loads} continue
        if {$driver ne "NULL"} {
            set master [$driver getMaster]
            if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]] ||
                [dict exists $mask_added [$driver getName]]} continue
            foreach term [$driver getITerms] {
                set input [$term getNet]
                if {[$term isInputSignal] && $input ne "NULL" && $input ne $net} {
                    lappend work [$input getName]
                }
            }
            odb::dbInst_destroy $driver
            incr mask_removed
        }
        odb::dbNet_destroy $net
    }
}

proc mask_rename {from to} {
    set block [ord::get_db_block]
    set escaped [string map {[ \\[ ] \\]} $to]
    if {[$block findInst $escaped] ne "NULL"} {
        puts "mask: $to is taken, so $from keeps its name"
        return
    }
    [mask_inst $from] rename $escaped
}

# PATCH
set mask_count 0
set mask_nets {}
set mask_added {}
set mask_flops {}
set mask_touched {}
set mask_old {}
set mask_removed 0
source $patch
puts "mask: [dict size $mask_added] cells added, [llength $mask_flops] of them flops,\
      [llength $mask_old] pins patched, $mask_removed cells removed"

# SCAN FLOP SWAP
set scan_enable [[$block findBTerm scan_en] getNet]
foreach entry $mask_flops {
    lassign $entry name clock
    set inst [$block findInst $name]
    regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> drive flavour
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SI] connect [dict get $nets D]
    [$scan_flop findITerm SE] connect $scan_enable
}

# PLACEMENT OF THE NEW CELLS
# Each new cell goes to the centroid of the placed cells that it connects to, in rounds, so that a cell between
# new cells follows them. Clock, scan and wide nets say nothing about where the logic is.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set unplaced [lmap name [dict keys $mask_added] {$block findInst $name}]
for {set round 0} {$round < 20 && [llength $unplaced]} {incr round} {
    set places {}
    set waiting {}
    foreach inst $unplaced {
        set xs {}
        set ys {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [[$term getMTerm] getName] in {CLK SE SI} || [$net getSigType] in {POWER GROUND} ||
                [llength [$net getITerms]] > 24} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
                if {[[$neighbour getMaster] isBlock]} {
                    set box [$other getBBox]
                    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                } else {
                    set point [centre $neighbour]
                }
                lappend xs [lindex $point 0]
                lappend ys [lindex $point 1]
            }
        }
        if {[llength $xs]} {
            lappend places $inst [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        } else {
            lappend waiting $inst
        }
    }
    foreach {inst x y} $places {
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
    set unplaced $waiting
    if {![llength $places]} break
}
if {[llength $unplaced]} {
    error "mask: [llength $unplaced] new cells connect to nothing placed"
}

# CLOCK DOMAINS
# A leaf is a net from a tree buffer to flop clock pins. Its domain is the port or clock gate found above it
# through buffers; a clock gate's clones are the gate itself.
proc clock_source {net} {
    global clock_sources
    set name [$net getName]
    if {[dict exists $clock_sources $name]} {
        return [dict get $clock_sources $name]
    }
    set source ""
    foreach bterm [$net getBTerms] {
        set source "port [$bterm getName]"
    }
    set driver [$net getFirstOutput]
    if {$source eq "" && $driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            regsub {_clone_[0-9]+$} [string map {\\ ""} [$inst getName]] {} gate
            set source "gate $gate"
        } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CLK* $master]} {
            set input [[$inst findITerm A] getNet]
            if {$input ne "NULL"} {
                set source [clock_source $input]
            }
        }
    }
    dict set clock_sources $name $source
    return $source
}

set clock_sources {}
set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $mask_added [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    lassign [centre $inst] x y
    dict lappend leaves [$net getName] $x $y
}

# SCAN CHAINS
# Each chain is followed from its scan_in port through SI pins, buffers and the lockup latch. Synchroniser stages
# are off the chains, with SI on their own D net. A new flop goes
# into the shortest chain, ahead of that chain's nearest flop on the same clock, so that chain lengths stay within
# one flop.
proc chain_source {net} {
    while 1 {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [$inst getName]
        }
    }
}

set next {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && ![dict exists $mask_added [$inst getName]]} {
        set input [[$inst findITerm SI] getNet]
        if {$input eq [[$inst findITerm D] getNet]} continue
    } elseif {[string match DLL* $master]} {
        set input [[$inst findITerm D] getNet]
    } else {
        continue
    }
    if {$input ne "NULL"} {
        dict set next [chain_source $input] $inst
    }
}
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
    set members {}
    foreach name [list "scan_in\[$chain\]" "scan_in\\\[$chain\\\]"] {
        if {![dict exists $next $name]} continue
        set inst [dict get $next $name]
        while 1 {
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                lappend members $inst
            }
            if {![dict exists $next [$inst getName]]} break
            set inst [dict get $next [$inst getName]]
        }
    }
    lappend chains $members
}
puts "mask: chains before, [lmap members $chains {llength $members}]"

set per_leaf {}
foreach entry $mask_flops {
    lassign $entry name clock
    set flop [$block findInst $name]
    lassign [centre $flop] fx fy

    # Clock from the nearest leaf of its own domain, with at most two new flops on one leaf.
    set best ""
    set least 1e12
    dict for {leaf points} $leaves {
        if {[clock_source [$block findNet $leaf]] ne $clock} continue
        if {[dict exists $per_leaf $leaf] && [dict get $per_leaf $leaf] >= 2} continue
        set sx 0.0
        set sy 0.0
        foreach {x y} $points {
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set count [expr {[llength $points] / 2}]
        set distance [expr {abs($sx / $count - $fx) + abs($sy / $count - $fy)}]
        if {$distance < $least} {
            set least $distance
            set best $leaf
        }
    }
    if {$best eq ""} {
        error "mask: no clock leaf of $clock for $name"
    }
    [$flop findITerm CLK] connect [$block findNet $best]
    dict incr per_leaf $best
    set leaf_driver [[[$block findNet $best] getFirstOutput] getInst]
    puts [format "mask: %s clocked from leaf %s (%s, %d sinks), %.1f um away" $name $best [$leaf_driver getName] \
              [expr {[llength [dict get $leaves $best]] / 2}] [ord::dbu_to_microns [expr {int($least)}]]]

    # Scan position
    set lengths [lmap members $chains {llength $members}]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set best_chain -1
    set least 1e12
    for {set chain 0} {$chain < 8} {incr chain} {
        if {[lindex $lengths $chain] != $shortest} continue
        foreach member [lindex $chains $chain] {
            if {[clock_source [[$member findITerm CLK] getNet]] ne $clock} continue
            lassign [centre $member] x y
            set distance [expr {abs($x - $fx) + abs($y - $fy)}]
            if {$distance < $least} {
                set least $distance
                set best_chain $chain
                set follower $member
            }
        }
    }
    if {$best_chain < 0} {
        error "mask: no chain for $name"
    }
    set shift_in [[$follower findITerm SI] getNet]
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $shift_in
    [$follower findITerm SI] disconnect
    [$follower findITerm SI] connect [[$flop findITerm QN] getNet]
    dict set mask_touched [$follower getName] 1
    dict set mask_nets [$shift_in getName] 1

    # The scan enable port is buffered since the repair at global route, so the new flop takes its follower's
    # branch of the enable tree.
    [$flop findITerm SE] disconnect
    [$flop findITerm SE] connect [[$follower findITerm SE] getNet]

    set members [lindex $chains $best_chain]
    set index [lsearch -exact $members $follower]
    lset chains $best_chain [linsert $members $index $flop]
    puts [format "mask: %s in chain %d ahead of %s, %.1f um away" $name $best_chain [$follower getName] \
              [ord::dbu_to_microns [expr {int($least)}]]]
}
set lengths [lmap members $chains {llength $members}]
puts "mask: chains after, $lengths"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "mask: chain lengths $lengths differ by more than one"
}

# FROZEN CLOCK TREE
# Every core_clk and hclk net keeps the base's wire (flow/clock_wires.tcl), except the leaves that gain a new flop,
# which are routed again. The cells on the kept nets must not move or change size under those wires, so they are
# locked in each legalisation and the repairs may not resize a flop or latch (scan flops and clock gates are out of
# use already, flow/corners.tcl). The stage fails if one of them has changed before the route. A do-not-touch mark
# on those cells would also stop the repairs from buffering their inputs (RSZ-3006 on a clock gate's enable).
source flow/clock_wires.tcl
set clock_keep [kept_clock_nets $block $mask_added]
set kept_clocks [dict get $clock_keep kept]
set kept_clock_cells [clock_net_cells $kept_clocks]
set_dont_use {DFFHQN* DLL*}
dict for {leaf flops} [dict get $clock_keep rerouted] {
    puts "mask: clock leaf $leaf routed again for [llength $flops] new flops ([string map {\\ {}} $flops])"
}
puts "mask: [dict size $kept_clocks] clock nets keep the base's wires, [dict size $kept_clock_cells] cells on them\
      locked, [dict size [dict get $clock_keep rerouted]] leaves routed again"

# SCAN ENABLE LEAVES
# The revision routes the whole block again (see REROUTE), which moves each leaf of the scan enable tree's slew by
# tens of picoseconds: run r20m went from the base's 17 SE pins over the slew limit at FF to 122. So every leaf with
# more pins than flow/se_split.tcl allows is cut into strips first, each on a buffer of its own; the new flops'
# SE pins are on their leaves already. The new buffers and every net that the split changes are the patch's, for
# the estimates and the legalisation below.
source flow/se_split.tcl
set split [se_split mask]
foreach name [dict get $split insts] {
    dict set mask_added $name 1
}
foreach name [dict get $split nets] {
    dict set mask_nets $name 1
}
puts "mask: [llength [dict get $split insts]] scan enable buffers added, leaves over $se_split_pins SE pins split;\
      [llength [dict get $split skipped]] such leaves have no buffer driver ([lrange [dict get $split skipped] 0 4])"

# LEGALISATION
# Every instance that the patch did not touch is locked, and so is every cell on a kept clock net, so that only new
# cells and changed cells off the kept clock wires move.
proc lock_untouched {} {
    global before mask_touched
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
            ([dict exists $::kept_clock_cells $name] || (![dict exists $mask_touched $name] &&
             [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]))} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc count_moved {step} {
    global before
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [$inst getLocation]} {
            incr moved
        }
    }
    puts "mask: $moved existing instances moved after $step"
    if {$moved > 300} {
        error "mask: $moved existing instances moved, more than 300"
    }
}

set locked [lock_untouched]
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
count_moved placement

# REPAIR
# As in the base's post-route stage: slew and capacitance with scan_en free, then setup and hold at both corners
# with the same margins. The base's useful skew is not repeated here, since the clock tree is frozen.
set before_repair {}
foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
if {$repair} {
    # Every net gets its placement estimate, the base's extracted file is read again over them, and every net on a new
    # or patched cell then gets its estimate back in place of the base's wire. So the repair sees the patch's nets with
    # their wires, and estimates each net that it makes or changes itself. Run r13m's repair read the extracted file
    # alone and saw net reg_addr[0] with the patch's new loads and no wire, and the routed revision failed slew and
    # capacitance there. The estimator marks every net edited after its first estimate and stops the repair on them
    # (EST-0104), so the estimates come after the patch.
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner build/eco/flow/eco/start.spef
    }
    set estimated {}
    foreach name [concat [dict keys $mask_added] [dict keys $mask_touched]] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set estimated [$net getName] 1
            }
        }
    }
    foreach name [concat [dict keys $mask_nets] $mask_old] {
        if {[$block findNet $name] ne "NULL"} {
            dict set estimated $name 1
        }
    }
    foreach name [dict keys $estimated] {
        set net [sta::find_net $name]
        if {$net eq "NULL" || $net eq ""} {
            error "mask: net $name is not in the timing graph"
        }
        est::estimate_parasitic_net $net
    }
    unset_case_analysis [get_ports scan_en]
    report_check_types -max_slew -max_capacitance -violators > build/eco/flow/reports/mask_electrical_before.txt
    set report [open build/eco/flow/reports/mask_electrical_before.txt]
    set violated [regexp -all {VIOLATED} [read $report]]
    close $report
    puts "mask: [dict size $estimated] nets of the patch estimated as placed; $violated slew and capacitance pins\
          over before the repair"
    repair_design -slew_margin 20 -cap_margin 20
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin 20 -repair_tns 100
    repair_timing -hold -hold_margin 8
}

# Cells that the repair added or resized join the touched ones for the legalisation.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_repair $name] ||
        [lindex [dict get $before_repair $name] 0] ne [[$inst getMaster] getName]} {
        dict set mask_touched $name 1
    }
}
set locked [lock_untouched]
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
count_moved repair

# REROUTE
# Every signal net and the clock leaves that gain a new flop are routed again, globally and in detail, for the
# reasons given in the base's post-route stage. The other clock nets keep their wires (FROZEN CLOCK TREE). For the
# global route those wires are taken off their nets, so that the router routes the clock nets too and counts their
# demand, and put back afterwards; the detailed route sees them as special nets (flow/clock_special.tcl).
proc add_nets {inst} {
    global touched
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}

set touched {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        && ![dict exists $mask_touched $name]} {
        continue
    }
    add_nets $inst
    incr changed
}
foreach name [concat [dict keys $mask_nets] $mask_old] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
check_clock_net_cells $block $kept_clock_cells "before the route"
set destroyed [unroute_all_but $block $kept_clocks]
set kept_wires [detach_kept_wires $kept_clocks]
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 50 -verbose
puts "mask: $changed cells changed, [dict size $touched] nets changed"

# The scan enable tree's slew on the new guides, for the record only: on r20m's guides the worst leaf read up to
# 40% below its routed figure (flow/se_split.tcl).
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
set se_worst 0.0
set se_over 0
set se_pins 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SE] eq "NULL"} continue
    set pin [sta::find_pin [$inst getName]/SE]
    if {$pin eq "" || $pin eq "NULL"} {
        error "mask: SE pin of [$inst getName] is not in the timing graph"
    }
    set slew [get_property $pin slew_max]
    incr se_pins
    set se_worst [expr {max($se_worst, $slew)}]
    if {$slew > 224.0} {
        incr se_over
    }
}
set_case_analysis 0 [get_ports scan_en]
puts [format "mask: scan enable on the guides: %d SE pins, worst %.1f ps, %d over 224 ps (70%% of the limit)" \
          $se_pins $se_worst $se_over]

# SETUP ON THE NEW GUIDES
# The repair above times the patch's nets on placement estimates, which the route outgrows. In run r21m the input path
# from sym_data[12] through the patched CDF cone to u_cdf/g_context[15].u_context/upward[0] read +0.9 ps at SS on the
# new guides and -19.7 ps on the routed wires (r20m: +7.4 ps at sign-off), after the repair had taken it over its
# 20 ps margin on the estimates. So setup is repaired once more on the global route's parasitics, with 30 ps of
# margin: the 20.6 ps that the route took from that path, and the 10 ps that the post-route Vt swaps aim for. Hold is
# left to the post-route swaps, since the guides read FF hold 8 ps below the routed wires (r21m: -4.8 ps against
# +3.4 ps). Cells that the repair resizes or adds are legalised with every other cell locked, and their nets get an
# incremental global route.
puts "mask: [corner_summary mask_guides_before_repair]"
global_route -start_incremental
repair_timing -setup -setup_margin 30 -repair_tns 100
set locked [lock_untouched]
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental
count_moved "the setup repair on the guides"
estimate_parasitics -global_routing
puts "mask: [corner_summary mask_guides]"

check_clock_net_cells $block $kept_clock_cells "after the setup repair on the guides"
attach_kept_wires $kept_clocks $kept_wires
clear_kept_guides $kept_clocks

# A trial run stops here, with the database and netlist of the patched block.
if {[info exists ::env(MASK_STOP)]} {
    write_db $::env(MASK_STOP)/mask_groute.odb
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(MASK_STOP)/mask_groute.v
    puts "mask: stopped after the global route"
    exit
}

puts "mask: $destroyed nets unrouted and routed again globally; [dict size $kept_clocks] clock nets keep their wires\
      and have no guide"

# The detailed route runs in a session of its own (flow/eco_route.tcl), from the guides in this database, as in the
# base's post-route stage.
write_db build/eco/flow/11_eco_groute.odb
